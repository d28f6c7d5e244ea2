source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MFP_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# constraints
# Any message while the SDC is read counts, a name that matches nothing first.
utl::redirectStringBegin
read_sdc $::env(MFP_SDC_FILE)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR)} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

# unconstrained endpoints
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [utl::redirectStringEnd]]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
# Cells that repair added are joined to the rails only by global_connect, and
# before legalization no cell sits on a rail, so only the grid is traced then.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
    }
  }
}
set grid_options {}
if {$::env(MFP_STAGE) < "3_5"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "supply: $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "checks: [llength $failures] failures in $::env(DESIGN_NAME) at $::env(MFP_STAGE)"
  exit 1
}
puts "checks: $::env(DESIGN_NAME) at $::env(MFP_STAGE) passed constraints, macros and supplies"
