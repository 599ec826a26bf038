# Release 1.8, the 850 MHz product changed in metal alone: the routed
# low-power revision ale_top_lp with a write of LMS_CFG discarding the LMS
# window that is settling or being counted, made by rewiring spare gates. The
# design file is the 1.8 copy; the reference netlist is its synthesis.
include = "signoff/ale_top_lp.limits.toml"
name = "ale_top_lp_metal"
design = "$design"

# The layout folder can be pointed at a saved copy with -D layout=FOLDER.
[vars]
design = "build/lpm/design.json"
layout = "build/lpm/850/layout"
netlist = "build/lpm/synth_850"

[files]
synth = "$netlist/ale_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN START
# The routed revision, rebuilt by make. Cells, fill, taps and places stay as
# they are and the tree keeps its cells, places and sinks; only signal wiring
# changes. M1 is left out of the layers, because every V1 via that the change
# adds or removes lands on it; the cells that own M1 are held by placement and
# base_layers. V7 and above carry power only.
[frozen]
start = "build/lp/rev/pnr/ale_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# METAL GOALS
# No cell is added, removed, moved or resized. At most the nets that the
# change script lists are rerouted: start nets rerouted and emptied, and new
# nets (6 + 0 + 5 in the script's report of this layout).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
workload = "test=workload"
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
