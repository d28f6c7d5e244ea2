# shift clock sources
# The Johnson counter and the partitions' clock muxes are moved to the point
# in the centre channel that lies the same Manhattan distance from all four
# partition clock pins, so that the four shift clocks travel equal wires and
# arrive 1.25 ns apart. Detailed placement legalizes them there.
set block [ord::get_db_block]
set planes {}
foreach plane {0 1 2} {
  set inst [$block findInst u_plane$plane]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "global_place: no u_plane$plane"
  }
  set pin [[$inst findITerm clk] getBBox]
  lappend planes [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}
lassign $planes south_west north_west south_east
set x [expr {([lindex $south_west 0] + [lindex $south_east 0]) / 2}]
set y [expr {([lindex $south_west 1] + [lindex $north_west 1]) / 2}]

# The inverters between the counter and the muxes' B1 inputs go with them;
# left where the placer put them, they drew the phases out to long detours.
proc shift_clock_cone {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [string match u_test_ctrl/johnson_q* [$driver getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

set moved 0
set cone {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_test_ctrl/u_*_clock_mux/u_mux $name]} {
    lappend cone {*}[shift_clock_cone [$inst findITerm B1]]
  }
  if {[string match u_test_ctrl/johnson_q* $name] || [string match u_test_ctrl/u_*_clock_mux/u_mux $name]} {
    lappend cone $inst
    incr moved
  }
}
if {$moved != 8} {
  utl::error FLW 942 "global_place: found $moved counter and clock mux cells, expected 8"
}
foreach inst [lsort -unique $cone] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 944 "global_place: [llength [lsort -unique $cone]] shift clock cells moved"
utl::info FLW 943 "global_place: shift clock sources at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"

source [file join [file dirname [info script]] .. scan_stitch.tcl]
