source [file dirname [info script]]/libraries.tcl
set level $::env(MFP_LEVEL)
set out $::env(MFP_HANDOFF)

read_level_libraries $level SS shift
read_db $::env(MFP_ODB)
need_file $out/${level}_shift.sdc
read_sdc $out/${level}_shift.sdc

# chain order, from scripts/write_chains.tcl
need_file $::env(MFP_CHAINS_RAW)
set input [open $::env(MFP_CHAINS_RAW)]
set chains {}
while {[gets $input line] >= 0} {
  if {[regexp {^#} $line] || [regexp {^(level|inverting) } $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) \S+ (\d+) ([01])$} $line -> index scan_in scan_out length inverted]} {
    dict set chains $index [dict create scan_in $scan_in scan_out $scan_out length $length \
      inverted $inverted cells {}]
  } elseif {[regexp {^cell (\d+) ([01]) (\S+)$} $line -> position held name]} {
    dict with chains $index {
      lappend cells [list $position $held $name]
    }
  } else {
    error "unparsed line in $::env(MFP_CHAINS_RAW): $line"
  }
}
close $input
if {![dict size $chains]} {
  error "no chain in $::env(MFP_CHAINS_RAW)"
}

# shift clocks
# The shift clock of a chain is the clock that the timer sees at its cells'
# clock pins in shift mode.
set used {}
dict for {index chain} $chains {
  set names {}
  foreach cell [dict get $chain cells] {
    set instance [string map {\\ {}} [lindex $cell 2]]
    set pin [get_pins -quiet "$instance/CLK"]
    if {[llength $pin] != 1} {
      error "chain $index: no clock pin on $instance"
    }
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    error "chain $index: shift clocks '$names'"
  }
  dict set chains $index clock [lindex $names 0]
  lappend used [lindex $names 0]
}

# partition chains
# At the top, the chains of each partition run from a top scan_in port,
# through buffers, to the partition's scan_in pin, and from its scan_out pin
# to a top scan_out port. Their order is in the partition's own definition.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[string match BUF* [[$instance getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$instance findITerm Y] getNet]]
    } else {
      lappend loads [list pin [$instance getName] [[$iterm getMTerm] getName] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName] "" $bterm]
  }
  return $loads
}

set blocks {}
if {$level eq "mfp_top"} {
  set partition_chains [dict create]
  need_file $::env(MFP_PARTITION_CHAINS_RAW)
  set input [open $::env(MFP_PARTITION_CHAINS_RAW)]
  while {[gets $input line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ \S+ (\d+) ([01])$} $line -> index length inverted]} {
      dict set partition_chains $index [list $length $inverted]
    }
  }
  close $input

  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [dict exists $chains $index]} {
      continue
    }
    set entries [lmap load [buffered_loads [$bterm getNet]] {
      expr {[lindex $load 0] eq "pin" && [string match {scan_in\[*} [lindex $load 2]] ? $load : [continue]}
    }]
    if {[llength $entries] != 1} {
      error "[$bterm getName] reaches [llength $entries] partition scan inputs"
    }
    lassign [lindex $entries 0] kind instance pin iterm
    if {[[[$iterm getInst] getMaster] getName] ne "mfp_plane" || ![regexp {\[(\d+)\]$} $pin -> inner]} {
      error "[$bterm getName] ends on $instance/$pin"
    }
    set exit [[$iterm getInst] findITerm "scan_out\[$inner\]"]
    set exits [lmap load [buffered_loads [$exit getNet]] {
      expr {[lindex $load 0] eq "port" && [string match {scan_out\[*} [lindex $load 1]] ? $load : [continue]}
    }]
    if {[llength $exits] != 1} {
      error "$instance/scan_out\[$inner\] reaches [llength $exits] scan_out ports"
    }
    if {![dict exists $partition_chains $inner]} {
      error "$instance/$pin: no chain $inner in $::env(MFP_PARTITION_CHAINS_RAW)"
    }
    set names [lsort -unique [lmap clock [get_property [get_pins $instance/clk] clocks] {get_name $clock}]]
    if {[llength $names] != 1} {
      error "$instance/clk: shift clocks '$names'"
    }
    lassign [dict get $partition_chains $inner] length inverted
    dict set blocks $index [list [$bterm getName] [lindex $exits 0 1] [lindex $names 0] $length $inverted \
      $instance $inner]
    lappend used [lindex $names 0]
  }
}

# held test controls
set held {}
foreach port {test_mode scan_en bist_mode} {
  lappend held $port [sta::pin_sim_logic_value [sta::find_pin $port]]
}

set output [open $out/$level.scan_chains.txt w]
puts $output "# Scan chains of $level in the final layout."
puts $output "#"
puts $output "# Every scan cell is an SDFH, whose only output QN drives the next cell's SI,"
puts $output "# so every cell inverts. The cell at position k (1 at scan_in) holds the bit"
puts $output "# shifted in k shift clocks earlier, inverted when k - 1 is odd, and scan_out"
puts $output "# gives the bit shifted in LENGTH clocks earlier, inverted when LENGTH is odd."
puts $output "# Times are in ps."
puts $output "#"
puts $output "# hold PORT VALUE (shift mode)"
puts $output "# clock NAME PERIOD RISE FALL"
puts $output "# chain INDEX SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH OUTPUT_INVERTED"
puts $output "# cell POSITION HELD_INVERTED INSTANCE"
if {$level eq "mfp_top"} {
  puts $output "# block INDEX SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH OUTPUT_INVERTED INSTANCE CHAIN"
  puts $output "#   (chain CHAIN of the partition INSTANCE, defined in the partition's file)"
}
puts $output "level $level"
foreach {port value} $held {
  puts $output "hold $port $value"
}
foreach name [lsort -unique $used] {
  set clock [sta::find_clock $name]
  puts $output [format "clock %s %.1f %.1f %.1f" $name [sta::time_sta_ui [$clock period]] \
    [sta::time_sta_ui [$clock time rise]] [sta::time_sta_ui [$clock time fall]]]
}
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  puts $output "chain $index [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain clock]\
    [dict get $chain length] [dict get $chain inverted]"
  foreach cell [dict get $chain cells] {
    puts $output "cell [join $cell]"
  }
}
foreach index [lsort -integer [dict keys $blocks]] {
  puts $output "block $index [join [dict get $blocks $index]]"
}
close $output
puts "chains: [dict size $chains] chains of $level and [dict size $blocks] of its partitions on [lsort -unique $used]"
