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

# broadcast in from the west, pixels and credits out to the east
set west [port_names {bc_data* bc_valid bc_cfg bc_sof bc_eol}]
set east [concat [port_names {px_data* px_valid px_sof}] [port_names {cr_return bc_ready}]]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $west -group -order
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $east -group -order

# Clock, reset and test pins sit between the two southern SRAM pairs, since
# M5 over the SRAMs belongs to the power grid.
set south [port_names {clk rst_n scan_* test_mode bist_*}]
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$centre - 10}]-[expr {$centre + 10}]

place_pins -hor_layers M4 -ver_layers M5 \
  -min_distance 4 -min_distance_in_tracks
