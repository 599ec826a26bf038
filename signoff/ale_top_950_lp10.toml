# Release 1.10, the 950 MHz product laid out again: the LMS takes the tone's
# fundamental out of each sample before its mixers, and the tone rule refuses
# the bins on which a harmonic folds next to the tone or DC. The design file
# describes the 1.10 copy with the grade's clock; the reference netlist is its
# synthesis at the grade's settings.
include = "signoff/ale_top_950_lp.limits.toml"
name = "ale_top_950_lp10"
design = "$design"

# The layout folder can be pointed at a saved copy with -D layout=FOLDER.
[vars]
design = "build/lp10_950/design.json"
layout = "build/lp10_950/rev/pnr/ale_top"
netlist = "build/lp10_950/rev/synth"

[files]
synth = "$netlist/ale_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# SAME SLOT
# The grade's routed 1.2 layout, rebuilt by make. The revision keeps its
# ports, pin shapes and places, pin order, die and core, and the upper grid
# on M8, M9 and V8. Placement and the clock tree are new.
[frozen]
start = "build/g950/pnr/ale_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_950_lp10.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_950.sdc"]

# MACROS
# The Liberty views are run-time copies without power groups, so that power
# counts each macro at the specification's estimate alone.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "build/macros/fakeram_256x64.lib"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "build/macros/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each sampled by a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so shift keeps the functional reset path"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.hs_req*"]
reason = "APB request of the four-phase handshake, a level synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.hs_ack*"]
reason = "core acknowledge of the four-phase handshake, a level synchronized into apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.stage2_n*"]
reason = "core-in-reset flag, the synchronized core reset passed as a level into apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level*"]
reason = "interrupt level of the core register file, synchronized into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hs_write*", "u_apb.hs_addr*", "u_apb.hs_wdata*"]
reason = "APB command held without reset while the request is high, read by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_rdata*", "u_regs.hs_err*"]
reason = "core answer held while the acknowledge is high, read by the APB side after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, and the interface ignores the two lowest address bits"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer on PSEL in the setup phase and completes it with PREADY in the access phase, so PENABLE carries nothing it needs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between core_clk and apb_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
workload = "+test=workload +period_ns=1.05263"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Supply enters only at the flip-chip bumps. Each 16 um landing feeds the three
# M9 straps under it at three points along them. The array is centred on the
# 218.7 x 109.35 um outline: columns at x = 9.35 + 50 n (VDD from the west)
# and rows at y = 29.675 and 79.675.
sources.VDD = [
  ["M9", 2.35, 23.675], ["M9", 2.35, 29.675], ["M9", 2.35, 35.675],
  ["M9", 8.35, 23.675], ["M9", 8.35, 29.675], ["M9", 8.35, 35.675],
  ["M9", 14.35, 23.675], ["M9", 14.35, 29.675], ["M9", 14.35, 35.675],
  ["M9", 2.35, 73.675], ["M9", 2.35, 79.675], ["M9", 2.35, 85.675],
  ["M9", 8.35, 73.675], ["M9", 8.35, 79.675], ["M9", 8.35, 85.675],
  ["M9", 14.35, 73.675], ["M9", 14.35, 79.675], ["M9", 14.35, 85.675],
  ["M9", 102.35, 23.675], ["M9", 102.35, 29.675], ["M9", 102.35, 35.675],
  ["M9", 108.35, 23.675], ["M9", 108.35, 29.675], ["M9", 108.35, 35.675],
  ["M9", 114.35, 23.675], ["M9", 114.35, 29.675], ["M9", 114.35, 35.675],
  ["M9", 102.35, 73.675], ["M9", 102.35, 79.675], ["M9", 102.35, 85.675],
  ["M9", 108.35, 73.675], ["M9", 108.35, 79.675], ["M9", 108.35, 85.675],
  ["M9", 114.35, 73.675], ["M9", 114.35, 79.675], ["M9", 114.35, 85.675],
  ["M9", 202.35, 23.675], ["M9", 202.35, 29.675], ["M9", 202.35, 35.675],
  ["M9", 208.35, 23.675], ["M9", 208.35, 29.675], ["M9", 208.35, 35.675],
  ["M9", 214.35, 23.675], ["M9", 214.35, 29.675], ["M9", 214.35, 35.675],
  ["M9", 202.35, 73.675], ["M9", 202.35, 79.675], ["M9", 202.35, 85.675],
  ["M9", 208.35, 73.675], ["M9", 208.35, 79.675], ["M9", 208.35, 85.675],
  ["M9", 214.35, 73.675], ["M9", 214.35, 79.675], ["M9", 214.35, 85.675],
]
sources.VSS = [
  ["M9", 52.35, 23.675], ["M9", 52.35, 29.675], ["M9", 52.35, 35.675],
  ["M9", 58.35, 23.675], ["M9", 58.35, 29.675], ["M9", 58.35, 35.675],
  ["M9", 64.35, 23.675], ["M9", 64.35, 29.675], ["M9", 64.35, 35.675],
  ["M9", 52.35, 73.675], ["M9", 52.35, 79.675], ["M9", 52.35, 85.675],
  ["M9", 58.35, 73.675], ["M9", 58.35, 79.675], ["M9", 58.35, 85.675],
  ["M9", 64.35, 73.675], ["M9", 64.35, 79.675], ["M9", 64.35, 85.675],
  ["M9", 152.35, 23.675], ["M9", 152.35, 29.675], ["M9", 152.35, 35.675],
  ["M9", 158.35, 23.675], ["M9", 158.35, 29.675], ["M9", 158.35, 35.675],
  ["M9", 164.35, 23.675], ["M9", 164.35, 29.675], ["M9", 164.35, 35.675],
  ["M9", 152.35, 73.675], ["M9", 152.35, 79.675], ["M9", 152.35, 85.675],
  ["M9", 158.35, 73.675], ["M9", 158.35, 79.675], ["M9", 158.35, 85.675],
  ["M9", 164.35, 73.675], ["M9", 164.35, 79.675], ["M9", 164.35, 85.675],
]
