# expect: func +SS +boundary .*no setup path in u_plane2/in
# modes: func
# corners: SS
# Bad input: every path into partition 2 is false. A row whose paths are
# gone must fail, not pass on the others.
set pins {}
foreach pin [get_pins -filter "direction==input" u_plane2/*] {
  if {[get_full_name $pin] ne "u_plane2/clk"} {
    lappend pins $pin
  }
}
set_false_path -through $pins
