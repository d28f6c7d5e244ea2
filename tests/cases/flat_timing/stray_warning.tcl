# expect: func +SS +warnings .*FAIL
# modes: func
# corners: SS
# Bad input: a constraint file that names a pin which does not exist. sta
# only warns and goes on, so the run must fail on the warning.
get_pins u_plane9/clk
