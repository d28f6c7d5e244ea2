# usage: scripts/clock_skew_map.sh, which runs this in openroad once a corner
#
# The arrival of clk at every register of the top, and at each stage of
# the tree that leads to it, at one corner in func mode. One row a register:
# its place, its arrival, the root it hangs from and the tree cells from the
# root to its clock pin, each with the arrival at its output. Parasitics come
# from a SPEF (the routed top), from placement estimates with the clock
# wires at M5's figures (as the flow builds the tree), or from a global
# route made in this session.
set corner $::env(SKEW_MAP_CORNER)
set out $::env(SKEW_MAP_OUT)
set parasitics $::env(SKEW_MAP_PARASITICS)
if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}
if {$parasitics ni {spef placement global_route}} {
  error "unknown parasitics $parasitics"
}
set view [dict get {SS slow FF fast} $corner]

set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_folder/asap7sc7p5t_$library
  }
}
read_liberty $lib_folder/fakeregfile_64x64.lib
read_liberty $::env(SKEW_MAP_VIEWS)/mfp_plane_$view.lib
set channel [open $::env(SKEW_MAP_VIEWS)/mfp_plane_$view.insertion]
set insertion [string trim [read $channel]]
close $channel

read_db $::env(SKEW_MAP_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SKEW_MAP_SDC)
set_propagated_clock [all_clocks]
switch $parasitics {
  spef {
    read_spef $::env(SKEW_MAP_SPEF)
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# arrival of clk at a pin in ps, rise at the pin from a rise at the port;
# empty where clk does not arrive upright
set arrival_cache [dict create]
proc arrival_at {name} {
  upvar #0 arrival_cache cache
  if {[dict exists $cache $name]} {
    return [dict get $cache $name]
  }
  set value ""
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found clk]} {
      set value [format %.2f [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]]
    }
  }
  dict set cache $name $value
  return $value
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [format %.1f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
               [format %.1f [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

# tree cells from the root (a clock mux or the port) to the pin, each as
# name:master:x:y:arrival at its output
proc stages_of {iterm} {
  set stages {}
  set net [$iterm getNet]
  set root port
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [centre $inst] x y
    set stage [string map {\\ {}} [$inst getName]]:[[$inst getMaster] getName]:$x:$y:[arrival_at [pin_name $driver]]
    set stages [linsert $stages 0 $stage]
    if {[string match *_clock_mux/u_mux [$inst getName]]} {
      set root [$inst getName]
      break
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return [list $root $stages]
}

set rows 0
set channel [open $out/arrivals_$corner.tsv w]
puts $channel "# clock_skew_map: clk arrivals at $corner, func mode, parasitics from $parasitics"
puts $channel "# $::env(SKEW_MAP_ODB)"
puts $channel "# partition rows add the partition's own insertion, $insertion ps"
puts $channel "register\tkind\tx\ty\tarrival_ps\troot\tstages\tbox"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind ""
  if {[$master isBlock]} {
    if {[$master getName] eq "mfp_plane"} {
      set iterm [$inst findITerm clk]
      set kind partition
    } else {
      set iterm [$inst findITerm wclk]
      set kind macro
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    set kind register
  }
  if {$kind eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [arrival_at [pin_name $iterm]]
  if {$arrival eq ""} {
    continue
  }
  if {$kind eq "partition"} {
    set arrival [format %.2f [expr {$arrival + $insertion}]]
  }
  lassign [centre $inst] x y
  lassign [stages_of $iterm] root stages
  set box [$inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.1f [ord::dbu_to_microns $value]}]
  puts $channel [join [list [string map {\\ {}} [$inst getName]] $kind $x $y $arrival $root [join $stages " "] [join $corners ,]] \t]
  incr rows
}
close $channel
puts "clock_skew_map: $rows clock pins at $corner"
if {$rows == 0} {
  exit 1
}
