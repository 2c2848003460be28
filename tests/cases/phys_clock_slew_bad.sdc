source constraints/jtf_sector.sdc

# a clock-path slew limit that no tree of this kit meets
set_max_transition 0.02 -clock_path [get_clocks core_clk]
