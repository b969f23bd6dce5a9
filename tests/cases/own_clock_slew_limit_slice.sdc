# A clock-path slew limit for scripts/clock_slew.py that no clock tree meets, read after the slice's SDC
# fails: slew

set_max_transition -clock_path 5 [all_clocks]
