# SPARE CELLS
# Settings of the spare clusters that flow/spare_cells.tcl adds to a product
# layout and that the spare check holds it to. Both grades take the same.

# Content of a cluster, as cell:role in the order of placement. The flop is
# LVT in every cluster; gates take the threshold of their cluster.
export SPARE_FULL = SDFHx1:flop TIELOx1:tie NAND2x1:nand NAND2x1:nand NOR2x1:nor NOR2x1:nor \
  AOI22x1:aoi OAI22x1:oai XNOR2x1:xnor INVx1:inv INVx1:inv BUFx4:buf
export SPARE_CHANNEL = SDFHx1:flop TIELOx1:tie NAND2x1:nand NAND2x1:nand NOR2x1:nor INVx1:inv \
  BUFx2:buf BUFx2:buf

# Reach: every logic cell within SPARE_REACH um (Manhattan) of a cluster's
# centre. The script aims at SPARE_COVER from the anchor, so that the spread
# of a cluster's cells around it stays inside the reach.
export SPARE_REACH = 20
export SPARE_COVER = 18
# A cluster that serves more logic cells than this is split, so that clusters
# stand denser where the logic is.
export SPARE_MAX_LOAD = 900
# Candidate anchors on this grid, and cells placed within this distance of
# their anchor (um).
export SPARE_GRID = 2
export SPARE_SEARCH = 3

# Channels: gaps of at most SPARE_CHANNEL_MAX um between facing macros. Sites
# about every SPARE_CHANNEL_PITCH um along each, in boxes SPARE_SITE_MARGIN um
# clear of each macro's pin edge and SPARE_SITE_HALF_HEIGHT um above and below
# the site's centre.
export SPARE_CHANNEL_MAX = 20
export SPARE_CHANNEL_PITCH = 21
export SPARE_SITE_MARGIN = 1
export SPARE_SITE_HALF_HEIGHT = 4

# Closed to spares: the rows of the port registers across their edge's span
# and this margin (um), and the clock trunk's wires with this margin.
export SPARE_WEST_PORTS = smp_valid smp_data[*] smp_trig
export SPARE_EAST_PORTS = cor_valid cor_data[*]
export SPARE_PORT_MARGIN = 5
export SPARE_TRUNK_CELLS = clock_trunk_*
export SPARE_TRUNK_MARGIN = 1

# Gates are LVT where most registers within SPARE_UNIT_RADIUS um belong to
# these units (the corrector with the east strip's output registers, and the
# PLL with its oscillator loop).
export SPARE_UNIT_RADIUS = 15
export SPARE_LVT_UNITS = u_corrector u_npll

export SPARE_POWER_NET = VDD
export SPARE_GROUND_NET = VSS

# On a routed design a spare goes only where at least SPARE_MIN_TRACKS of the
# SPARE_ROW_TRACKS M2 tracks inside its row (clear of the rails by
# SPARE_RAIL_BAND um) carry no released wire over the cell and SPARE_TRACK_PAD
# um beside it, so that the tie net can reach its pins without touching
# released wiring.
export SPARE_ROW_TRACKS = 6
export SPARE_MIN_TRACKS = 3
export SPARE_RAIL_BAND = 0.04
export SPARE_TRACK_PAD = 0.1
# Each signal pin of a spare needs this many such tracks across it, and
# released wire and vias on M1 and V1 keep SPARE_VIA_PAD um clear of a spare.
export SPARE_PIN_TRACKS = 2
export SPARE_VIA_PAD = 0.072
