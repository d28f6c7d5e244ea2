# Every DFFHQN becomes the SDFH of the same drive and flavour, apart from the
# synchronizer and shift-clock counter flops named in MFP_SCAN_EXCLUDE. odb
# swaps masters only between equal pin lists, so each flop is built anew
# under its old name. Until the chains are stitched, SI takes the flop's own
# QN, which is the shortest hop a chain can have.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_replace: no scan_en net"
}

set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $::env(MFP_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
    continue
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 902 "scan_replace: $swapped flops swapped, [llength $excluded] kept"
foreach name [lsort $excluded] {
  utl::info FLW 903 "scan_replace: kept $name"
}
