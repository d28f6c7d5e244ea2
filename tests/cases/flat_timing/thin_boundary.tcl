# expect: func +SS +boundary .*FAIL
# modes: func
# corners: SS
# Bad input: the clk setup uncertainty is raised until the worst boundary
# path keeps at most 25 ps. The slack can stay positive, and the check must
# still fail on the 50 ps that boundary paths keep in func mode.
set pins {}
foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
  foreach pin [get_pins $plane/*] {
    if {[get_full_name $pin] ne "$plane/clk"} {
      lappend pins $pin
    }
  }
}
set path [lindex [find_timing_paths -through $pins -path_delay max] 0]
set_clock_uncertainty -setup [expr {30 + max(0, [get_property $path slack] - 25)}] [get_clocks clk]
