# usage: MFP_ODB=FILE openroad -no_init -exit scripts/check_cell_shares.tcl
# Hold buffers under 8% of the standard cell area and SLVT at most 32% of
# the cells. Hold buffers are the resizer's, named holdNNN, and the buffer
# ECO's, named eco_holdNNN; fill, taps and macros are not counted.
read_db $::env(MFP_ODB)
set area 0.0
set hold_area 0.0
set cells 0
set hold_cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {(^|/)(eco_)?hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
    incr hold_cells
  }
}
if {!$cells} {
  puts "FAIL no standard cells in $::env(MFP_ODB)"
  exit 1
}
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d, cell area %.1f um2" $cells $area]
puts [format "hold buffers %d, %.1f um2, %.2f%% of the cell area" $hold_cells $hold_area $hold_share]
puts [format "SLVT %d cells, %.2f%%" $slvt $slvt_share]
set failed 0
if {$hold_share >= 8.0} {
  puts "FAIL hold buffers take 8% or more of the cell area"
  set failed 1
}
if {$slvt_share > 32.0} {
  puts "FAIL SLVT over 32% of the cells"
  set failed 1
}
exit $failed
