set out $::env(MFP_HANDOFF)

# The bump sites are those of the drop analysis, so the committed script
# finds them (and writes its feed points to MFP_SOURCES_FILE).
source $::env(MFP_ROOT)/scripts/bump_sources.tcl

set output [open $out/mfp_top.bumps.txt w]
puts $output "# Supply pins and bumps of mfp_top. Lengths are in um, from the die's lower"
puts $output "# left corner. A bump is a $pad um pad centred on the crossing of an M9 strap"
puts $output "# group and an M8 strap group, which it feeds directly. The keep-out holds"
puts $output "# no bump."
puts $output "#"
puts $output "# die WIDTH HEIGHT"
puts $output "# keepout XMIN YMIN XMAX YMAX"
puts $output "# supply NET USE LAYER SHAPES"
puts $output "# bump NAME NET X Y"
puts $output [format "die %.3f %.3f" $die_width $die_height]
puts $output [format "keepout %.3f %.3f %.3f %.3f" [expr {$die_width - $keepout}] \
  [expr {$die_height - $keepout}] $die_width $die_height]

# supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
  }
  if {![dict size $shapes]} {
    error "no pin shape on $net_name"
  }
  dict for {layer count} $shapes {
    puts $output "supply $net_name [$net getSigType] $layer $count"
  }
}

# bumps
set count 0
for {set column 0} {$column < [llength $columns]} {incr column} {
  set x [lindex $columns $column 0]
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set y [lindex $rows $row 0]
    if {$x + $pad / 2 > $die_width - $keepout && $y + $pad / 2 > $die_height - $keepout} {
      continue
    }
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    puts $output [format "bump C%dR%d %s %.3f %.3f" $column $row $net $x $y]
    incr count
  }
}
close $output
puts "bumps: $count"
