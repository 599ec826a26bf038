source constraints/func.sdc

# No clock tree reaches 5 ps at any pin
set_max_transition 5 -clock_path [all_clocks]
