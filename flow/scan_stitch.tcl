# Scan flops are stitched by clock net and global placement: the flops of
# each clock net (largest first, which is the free clock) in a serpentine over the core in bands of MFP_SCAN_BAND um, all cut into
# MFP_SCAN_CHAINS chains whose lengths differ by at most one flop. Chain k
# runs from scan_in[k] to scan_out[k]. SDFH has only QN, so every hop
# inverts. A hop between two clock nets meets the skew between the free and
# the gated branches of the tree, which costs hold buffers, so such hops are
# kept to about one for each clock gate.
set block [ord::get_db_block]
set chain_count $::env(MFP_SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(MFP_SCAN_BAND)]

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set clock [[$inst findITerm CLK] getNet]
  dict lappend domains [$clock getName] [list $row $key [$inst getName] $inst]
}
set order {}
dict for {clock members} $domains {
  lappend order [list [llength $members] $clock]
}
set flops {}
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $order]] {
  set members [dict get $domains [lindex $entry 1]]
  lappend flops {*}[lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 911 "scan_stitch: $total scan flops for $chain_count chains"
}

# ports
# The RTL ties every scan_out low, so each port is moved from its tie cell
# to the last flop's QN net.
proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "scan_stitch: no port $name"
  }
  return $bterm
}

proc drop_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set others 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          incr others
        }
      }
      if {!$others} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

set db [ord::get_db]
set port_buffer BUFx4_ASAP7_75t_R
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set scan_in [scan_port "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach member $members {
    set inst [lindex $member 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [scan_port "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    drop_tie $old
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  # A buffer beside the last flop drives the port, so that the port has a
  # net of its own and the functional fanout of QN sees no port load.
  set last [lindex $members end 3]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  utl::info FLW 913 "scan_stitch: chain $chain, $length flops"
}
utl::info FLW 914 "scan_stitch: $total flops in $chain_count chains"
global_connect
