set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set centre [expr {$die_width / 2}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

# broadcast in from the west, pixels, credits and ready out to the east
# Each bus is spread at a fixed pitch over the lower part of its edge, so
# that the top's wires reach it along 40 um of channel instead of at one
# point. At the low end they face the top's south and centre channels,
# which carry the buses of the partitions on the far side of the top.
proc spread_pins {names x first_y pitch_tracks} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pitch [expr {$pitch_tracks * $step}]
  set track [expr {int(ceil(([ord::microns_to_dbu $first_y] - $origin) / double($step)))}]
  set y [expr {$origin + $track * $step}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [ord::dbu_to_microns $y]] \
      -pin_size {0.084 0.024} -force_to_die_boundary
    incr y $pitch
  }
}

set west [concat [port_names {bc_valid bc_cfg bc_sof bc_eol}] [lsort -dictionary [port_names {bc_data*}]]]
set east [concat [port_names {bc_ready cr_return px_valid px_sof}] [lsort -dictionary [port_names {px_data*}]]]
spread_pins $west 0 18 12
spread_pins $east $die_width 18 24

# Clock, reset and test pins sit between the two southern SRAM pairs, since
# M5 over the SRAMs belongs to the power grid.
set south [port_names {clk rst_n scan_* test_mode bist_*}]
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$centre - 10}]-[expr {$centre + 10}]

place_pins -hor_layers M4 -ver_layers M5 \
  -min_distance 4 -min_distance_in_tracks
