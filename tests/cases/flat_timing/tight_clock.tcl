# expect: func +SS +all .*FAIL
# modes: func
# corners: SS
# Bad input: the clk setup uncertainty is raised until the worst clk path
# misses by at least 20 ps. The check must fail on the negative slack.
set path [lindex [find_timing_paths -path_group clk -path_delay max] 0]
set_clock_uncertainty -setup [expr {30 + max(0, [get_property $path slack]) + 20}] [get_clocks clk]
