set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

# video in on the west, out on the east below the keep-out
set video_in [port_names {s_axis_*}]
set video_out [port_names {m_axis_*}]
set_io_pin_constraint -pin_names $video_in -region left:*
set_io_pin_constraint -pin_names $video_out -region right:0-[expr {$die_height - 75}]

# South edge. The partitions cover most of it, so the pins use the gaps:
# ring and reset under the ring node in the west column, clocks and test
# controls at the south end of the centre channel, scan ports in the east
# column.
set west_column 42.0
set south_west [[$block findInst u_plane0] getBBox]
set south_east [[$block findInst u_plane2] getBBox]
set centre [ord::dbu_to_microns [expr {([$south_west xMax] + [$south_east xMin]) / 2}]]
set_io_pin_constraint -pin_names [port_names {ring_* rst_n}] -region bottom:2-$west_column
set_io_pin_constraint -pin_names [port_names {clk test_* scan_en bist_*}] \
  -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] \
  -region bottom:[expr {$die_width - 80}]-[expr {$die_width - 2}]

place_pins -hor_layers M4 -ver_layers M5
