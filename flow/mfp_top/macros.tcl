set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# keep-out
# The display PHY's PLL takes the 70 um square in the north-east corner. It
# gets a placement blockage and a routing blockage on every metal, so no
# cell, wire or strap enters it.
set keepout [list [expr {$die_width - 70}] [expr {$die_height - 70}] $die_width $die_height]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keep_left keep_bottom keep_right keep_top
odb::dbBlockage_create $block $keep_left $keep_bottom $keep_right $keep_top
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keep_left $keep_bottom $keep_right $keep_top
}

# Rows end at the keep-out, so that no tap or endcap lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_bottom || [$box xMax] <= $keep_left} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  odb::dbRow_destroy $row
  set sites [expr {($keep_left - $row_x) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# partitions
# A 2 x 2 grid in R0 with 12 um channels, east of the 40 um west column and
# 10.8 um above the core's south edge, where the south row's clock, reset,
# scan, test and BIST pins are reached. Plane 0 is south-west, 1 north-west,
# 2 south-east and 3 north-east.
set planes [instances_of mfp_plane]
if {[llength $planes] != 4} {
  error "macros.tcl: expected 4 mfp_plane, found [llength $planes]"
}
set master [[$block findInst [lindex $planes 0]] getMaster]
set plane_width [ord::dbu_to_microns [$master getWidth]]
set plane_height [ord::dbu_to_microns [$master getHeight]]
# place_macro moves a block by up to one track to put its pins on track, so
# the channels aim a little under the 12 um they may not exceed.
set channel 11.9
set west_column 40.0
set left [snap [expr {$core_left + $west_column}] 0.054]
set south_channel 10.8
set bottom [snap [expr {$core_bottom + $south_channel}] 0.27]
set columns [list $left [snap [expr {$left + $plane_width + $channel}] 0.054]]
set rows [list $bottom [snap [expr {$bottom + $plane_height + $channel}] 0.27]]
foreach plane $planes position {{0 0} {0 1} {1 0} {1 1}} {
  lassign $position column row
  place_macro -macro_name $plane -location [list [lindex $columns $column] [lindex $rows $row]] -orientation R0
}
set east_column [expr {[lindex $columns 1] + $plane_width}]

# channels
# The channels carry the buses between the columns and the partitions: the
# broadcast to the east partitions, the west partitions' pixel outputs and
# the south pins' nets. Soft blockages keep the placer's logic out of all
# three, so that only repeaters and the clock muxes stand there. With the
# column channel open, the placer filled it with broadcast, ring node and
# commit logic, and global routing overflowed where it meets the row
# channel (run 010).
set grid_left [ord::microns_to_dbu [lindex $columns 0]]
set grid_right [ord::microns_to_dbu $east_column]
set row_gap_bottom [ord::microns_to_dbu [expr {[lindex $rows 0] + $plane_height}]]
set row_gap_top [ord::microns_to_dbu [lindex $rows 1]]
set column_gap_left [ord::microns_to_dbu [expr {[lindex $columns 0] + $plane_width}]]
set column_gap_right [ord::microns_to_dbu [lindex $columns 1]]
set grid_bottom [ord::microns_to_dbu [lindex $rows 0]]
set grid_top [ord::microns_to_dbu [expr {[lindex $rows 1] + $plane_height}]]
set core_floor [ord::microns_to_dbu $core_bottom]
foreach box [list [list $grid_left $row_gap_bottom $grid_right $row_gap_top] \
                  [list $grid_left $core_floor $grid_right $grid_bottom] \
                  [list $column_gap_left $grid_bottom $column_gap_right $row_gap_bottom] \
                  [list $column_gap_left $row_gap_top $column_gap_right $grid_top]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# register files
# Eight fakeregfile_64x64 in facing pairs (MY beside R0, pins towards a 10 um
# channel), two columns of four in the east column below the keep-out.
set files [instances_of fakeregfile_64x64]
if {[llength $files] != 8} {
  error "macros.tcl: expected 8 fakeregfile_64x64, found [llength $files]"
}
set file_width 8.36
set file_height 28.0
set file_channel 10.0
set file_gap 6.0
set pair_width [expr {2 * $file_width + $file_channel}]
set pair_left [snap [expr {($east_column + $core_right - $pair_width) / 2}] 0.054]
set file_bottom [expr {$core_bottom + 10.0}]
set index 0
for {set row 0} {$row < 4} {incr row} {
  set y [expr {ceil(($file_bottom + $row * ($file_height + $file_gap)) / 0.048) * 0.048}]
  place_macro -macro_name [lindex $files $index] -location [list $pair_left $y] -orientation MY
  place_macro -macro_name [lindex $files [expr {$index + 1}]] \
    -location [list [expr {$pair_left + $file_width + $file_channel}] $y] -orientation R0
  incr index 2
}

# Pins come last: the clock and test pins face the column channel, which
# exists only once the partitions are placed.
source [file join [file dirname [info script]] pins.tcl]
