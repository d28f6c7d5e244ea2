# The tree builder puts macros on a tree of their own and balances it late
# against the registers. The SRAM clock pins are taken off before the tree is
# built and hung back on the register tree afterwards (post_cts.tcl), so that
# they are clocked early and their inputs need little hold padding.
set ::mfp_early_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach entry $::env(MFP_EARLY_CLOCK_PINS) {
    lassign [split $entry /] pattern pin
    if {![string match $pattern $master]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 921 "pre_cts: [$inst getName]/$pin has no net"
    }
    lappend ::mfp_early_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 922 "pre_cts: [llength $::mfp_early_pins] macro clock pins taken off the tree"
