set level $::env(MFP_LEVEL)
set out $::env(MFP_HANDOFF)
read_db $::env(MFP_ODB)
set block [ord::get_db_block]

# netlists
# Fill, taps and decaps are the masters with a physical-only LEF class or
# without a signal pin.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set type [$master getType]
    if {!$signal_pins || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH}
        || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
puts "physical-only masters: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $out/$level.v
write_verilog -include_pwr_gnd $out/$level.physical.v

# abstract
# The partition's abstract matches the one that the top was built with. The
# top's must leave the keep-out free for the PLL, which a whole-die
# abstract would cover. Its routing obstructions over the keep-out (every
# metal) only kept the top's own router out, so they come off, and the rest
# of the die is obstructed on every metal and implant layer, as the
# whole-die abstract does. The database is not written back.
if {$level eq "mfp_plane"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
} else {
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  set keepout [lsort -unique $keepout]
  if {[llength $keepout] != 1} {
    error "[llength $keepout] keep-out boxes in the database"
  }
  lassign [lindex $keepout 0] keep_left keep_bottom keep_right keep_top
  set die [$block getDieArea]
  if {$keep_right != [$die xMax] || $keep_top != [$die yMax]} {
    error "the keep-out is not at the die's north-east corner"
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT" || ([$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]])} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $keep_left [$die yMax]
      odb::dbObstruction_create $block $layer $keep_left [$die yMin] [$die xMax] $keep_bottom
    }
  }
  write_abstract_lef $out/$level.lef
}
