# expect: func +SS +session .*scan_en.* is X in func mode
# modes: func
# corners: SS
# Bad input: scan_en left free. The partition pins that it feeds are then
# not held as the partition's own constraints hold them.
unset_case_analysis [get_ports scan_en]
