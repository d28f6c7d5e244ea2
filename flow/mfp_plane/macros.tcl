# Eight fakeram_256x64 stand in facing pairs, four along the north edge and
# four along the south edge. The left macro of a pair is mirrored, so that
# both rows of pins face a shared channel in the middle of the pair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_top [ord::dbu_to_microns [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "macros.tcl: expected 8 fakeram_256x64, found [llength $srams]"
}

set sram_width 16.72
set sram_height 42.0
set channel 10.0
set pair_width [expr {2 * $sram_width + $channel}]

# the two pairs of a row split the free width one quarter, half, one quarter
set side [expr {($core_width - 2 * $pair_width) / 4}]
set lefts [list [expr {$core_left + $side}] [expr {$core_left + 3 * $side + $pair_width}]]

# Rows are flush with the core edge. M4 tracks lie on a 48 nm pitch, so the
# macro origin stays on that grid to keep the pins on track.
set grid 0.048
set north [expr {floor(($core_top - $sram_height) / $grid) * $grid}]
set south [expr {ceil($core_bottom / $grid) * $grid}]

set index 0
foreach row [list $south $north] {
  foreach pair_left $lefts {
    set left [expr {round($pair_left / 0.054) * 0.054}]
    set right [expr {$left + $sram_width + $channel}]
    place_macro -macro_name [lindex $srams $index] -location [list $left $row] -orientation MY
    place_macro -macro_name [lindex $srams [expr {$index + 1}]] -location [list $right $row] -orientation R0
    incr index 2
  }
}
