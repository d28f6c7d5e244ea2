# Bad input for scripts/check_floorplan.tcl: the placed partition with
# chain 0 cut after its hundredth flop, which then drives scan_out[0]. The
# check must fail on the chains' balance.
read_db $::env(MFP_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set kept 0
while {$kept < 100} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "NULL"} {
    error "short_chain: chain 0 ends after $kept flops"
  }
  incr kept
  set net [[$next findITerm QN] getNet]
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
set scan_out [$block findBTerm "scan_out\[0\]"]
$scan_out disconnect
$scan_out connect $net
puts "chain 0 cut after $kept flops"
write_db $::env(MFP_BAD_ODB)
