# usage: tclsh scripts/hold_buffer_table.tcl FOLDER CORNER MODE...
# Reads the tables that scripts/hold_buffer_breakdown.tcl wrote into FOLDER
# and prints the hold buffers by group and by cause.
lassign $argv folder corner
set modes [lrange $argv 2 end]

proc read_rows {path} {
  set channel [open $path]
  set rows [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lmap row $rows {split $row \t}]
}

set cell_area {}
if {[file exists $folder/cell_area.txt]} {
  set channel [open $folder/cell_area.txt]
  set cell_area [string trim [read $channel]]
  close $channel
}

# The resizer repaired hold to this margin (HOLD_SLACK_MARGIN in
# flow/mfp_top/config.mk); a path over it without its buffers needs none at
# this corner.
set hold_margin 10.0

# binding path
# Of the modes, the one where the path is shortest without its hold buffers.
set binding [dict create]
foreach mode $modes {
  foreach row [read_rows $folder/paths_$mode.tsv] {
    lassign $row buffer end group row_mode start start_clock capture_clock from_port \
      launch capture pessimism uncertainty margin data buffer_delay buffer_count slack inside note
    set bare [expr {$slack - $buffer_delay}]
    if {![dict exists $binding $buffer] || $bare < [lindex [dict get $binding $buffer] 0]} {
      dict set binding $buffer [list $bare $row]
    }
  }
}

proc tree_name {root} {
  switch -regexp -matchvar match -- $root {
    {^u_core_clock_mux$} { return "top clk tree" }
    {^u_ring_clock_mux$} { return "ring tree" }
    {^u_plane([0-3])_clock_mux$} { return "partition [lindex $match 1] pin and insertion" }
    default { return $root }
  }
}

proc cause_of {row} {
  lassign $row buffer end group mode start start_clock capture_clock from_port \
    launch capture pessimism uncertainty margin data buffer_delay buffer_count slack inside note
  set bare [expr {$slack - $buffer_delay}]
  if {$bare >= $::hold_margin} {
    return "none at $::corner"
  }
  set skew [expr {$capture - $pessimism - $launch}]
  set short [expr {$margin + $uncertainty - ($data - $buffer_delay)}]
  if {$skew <= 0 || $skew < $short} {
    return "short path"
  }
  if {$from_port} {
    regexp {^port, (\S+)} $note -> root
    return "port reference, [tree_name $root] at capture"
  }
  if {[regexp {^(\S+)>(\S+)$} $note -> launch_root capture_root]} {
    return "skew, [tree_name $launch_root] to [tree_name $capture_root]"
  }
  set root [lindex [split $note ,] 0]
  if {[string match "*capture through*clone*" $note]} {
    return "skew, [tree_name $root] branches, clone on capture"
  }
  return "skew, [tree_name $root] branches"
}

# buffers
set groups [dict create]
set causes [dict create]
set examples [dict create]
set total_count 0
set total_area 0.0
foreach row [read_rows $folder/buffers.tsv] {
  lassign $row buffer area start start_kind ends netlist_groups
  set netlist_groups [split $netlist_groups ,]
  if {[dict exists $binding $buffer]} {
    lassign [dict get $binding $buffer] bare path
    set cause [cause_of $path]
    set path_group [lindex $path 2]
  } else {
    set path {}
    set cause "untimed in every mode"
    set path_group other
  }
  # The netlist decides unless it names no group, or several, or only
  # other, where the binding path's endpoint and start decide.
  if {[llength $netlist_groups] == 1 && $netlist_groups ne "other"} {
    set group [lindex $netlist_groups 0]
  } elseif {[llength $netlist_groups] > 1 && $path_group ni $netlist_groups} {
    set group [lindex [lsearch -all -inline -not $netlist_groups other] 0]
  } else {
    set group $path_group
  }
  if {$group eq "other" && [llength $path]} {
    set group "other [lindex [split [lindex $path 1] /] 0]"
  }
  dict set groups $group count [expr {[dict exists $groups $group count] ? [dict get $groups $group count] + 1 : 1}]
  dict set groups $group area [expr {[dict exists $groups $group area] ? [dict get $groups $group area] + $area : $area}]
  set key [list $group $cause]
  dict set causes $key count [expr {[dict exists $causes $key count] ? [dict get $causes $key count] + 1 : 1}]
  dict set causes $key area [expr {[dict exists $causes $key area] ? [dict get $causes $key area] + $area : $area}]
  if {[llength $path]} {
    dict lappend examples $key $path
  }
  incr total_count
  set total_area [expr {$total_area + $area}]
}

proc share {area} {
  if {$::cell_area eq ""} {
    return "-"
  }
  return [format %.2f%% [expr {100.0 * $area / $::cell_area}]]
}

puts "hold buffers at $corner in modes $modes: $total_count, [format %.1f $total_area] um2, [share $total_area] of the cell area"
puts ""
puts [format "%-22s %6s %9s %8s" group buffers "um2" share]
foreach group [lsort [dict keys $groups]] {
  set area [dict get $groups $group area]
  puts [format "%-22s %6d %9.1f %8s" $group [dict get $groups $group count] $area [share $area]]
}

puts ""
puts [format "%-22s %-58s %6s %8s" group cause buffers share]
foreach key [lsort [dict keys $causes]] {
  lassign $key group cause
  set area [dict get $causes $key area]
  puts [format "%-22s %-58s %6d %8s" $group $cause [dict get $causes $key count] [share $area]]
}

# evidence
# One line a timed chain: the worst chain and the median of each group and
# cause, all in ps. skew is capture less launch less the reconvergence
# credit, need is the library hold time plus uncertainty, bare is the slack
# without the hold buffers' cell delays.
puts ""
set format "%-22s %-32s %-7s %4s %7s %7s %6s %7s %6s %7s %7s  %s"
puts [format $format group cause mode bufs launch capture skew data need slack bare "start > end"]
foreach key [lsort [dict keys $examples]] {
  lassign $key group cause
  set chains [dict create]
  foreach path [dict get $examples $key] {
    dict set chains [lrange $path 1 end] $path
  }
  set ranked [lsort -real -index 0 [lmap path [dict values $chains] {
    lassign $path buffer end path_group mode start start_clock capture_clock from_port \
      launch capture pessimism uncertainty margin data buffer_delay buffer_count slack
    list [expr {$slack - $buffer_delay}] $path
  }]]
  set picks [list [lindex $ranked 0] [lindex $ranked [expr {[llength $ranked] / 2}]]]
  foreach pick [lsort -unique $picks] {
    lassign $pick bare path
    lassign $path buffer end path_group mode start start_clock capture_clock from_port \
      launch capture pessimism uncertainty margin data buffer_delay buffer_count slack inside note
    puts [format $format $group [string range $cause 0 31] $mode $buffer_count $launch $capture \
      [format %.1f [expr {$capture - $pessimism - $launch}]] [format %.1f [expr {$data - $buffer_delay}]] \
      [format %.1f [expr {$margin + $uncertainty}]] $slack [format %.1f $bare] "$start > $end ($note)"]
  }
}
