# OUTLINE OF THE 950 MHZ GRADE
# Fixed figures, not sized from the grade's netlist: the die, core, west strip
# and corridor of the released 850 MHz block, so that the grade takes the same
# channel slot, with its macros, pins, bumps and grid in the same places. The
# outline script would size a larger die from the grade's larger netlist.
export DIE_AREA = 0 0 218.700 109.350
export CORE_AREA = 0.540 0.540 218.160 108.810
export OUTLINE_WEST = 9.234
export OUTLINE_CORRIDOR = 30.006
