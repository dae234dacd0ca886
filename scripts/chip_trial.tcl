# Chip-level trial of the abstract

set platform $::env(PLATFORM_DIR)
set out $::env(TRIAL_DIR)
file mkdir $out
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(TRIAL_ABSTRACT)

# Read the cells' timing and the wire values
# Global routing stops when timing is missing, even with no critical nets.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $platform/setRC.tcl

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# Find the block in the abstract
set macros {}
foreach master [[lindex [$db getLibs] end] getMasters] {
  if {[$master isBlock]} {
    lappend macros $master
  }
}
if {[llength $macros] != 1} {
  error "chip_trial: expected one block in the abstract, found [llength $macros]"
}
set macro [lindex $macros 0]
set block_name [$macro getName]

# Read the outline of the L from its OVERLAP shapes
set outline {}
foreach shape [$macro getObstructions] {
  if {[[$shape getTechLayer] getName] eq "OVERLAP"} {
    lappend outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
if {$outline eq {}} {
  error "chip_trial: the abstract of $block_name has no OVERLAP shape"
}
puts "chip_trial: $block_name is [microns [$macro getWidth]] x [microns [$macro getHeight]] um,\
  outline of [llength $outline] rectangles"

# Distance from a point of the L to its edge along one axis
# The OVERLAP polygon reaches the database as rectangles that share edges, so
# the walk goes on through every rectangle that holds the point.
proc edge_distance {x y dx dy} {
  set start_x $x
  set start_y $y
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::outline {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      set next_x [expr {$dx > 0 ? $x1 : ($dx < 0 ? $x0 : $x)}]
      set next_y [expr {$dy > 0 ? $y1 : ($dy < 0 ? $y0 : $y)}]
      if {$next_x != $x || $next_y != $y} {
        set x $next_x
        set y $next_y
        set moved 1
      }
    }
  }
  expr {abs($x - $start_x) + abs($y - $start_y)}
}

# Make the chip with a margin around the block
# The block's offset is a multiple of the row height and of both track
# pitches (30.24 um), so that its pins keep their place on the tracks.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip_trial]
ord::design_created
set margin [expr {round(60.48 * $dbu)}]
set die [list 0 0 [microns [expr {[$macro getWidth] + 2 * $margin}]] \
  [microns [expr {[$macro getHeight] + 2 * $margin}]]]
initialize_floorplan -site CoreSite -die_area $die -core_area $die
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set instance [odb::dbInst_create $block $macro u_$block_name]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM
puts "chip_trial: die [lindex $die 2] x [lindex $die 3] um, block at ([microns $margin], [microns $margin])"

# Far ends on the rows
set far_master [$db findMaster sg13g2_buf_1]
set cell_width [$far_master getWidth]
set row_height [$far_master getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step [expr {$cell_width + $site_width}]
set standoff [expr {round(10.0 * $dbu)}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set taken {}

# Place a cell on the first free spot from a start, moving away from the block
proc place_far_end {cell x y dx dy} {
  global taken row_orient row_height step
  while 1 {
    set free 1
    foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $step} {
        set free 0
        break
      }
    }
    if {$free} break
    incr x [expr {$dx * $step}]
    incr y [expr {$dy * $row_height}]
  }
  dict lappend taken $y [list $x [expr {$x + $step}]]
  $cell setOrient [dict get $row_orient $y]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Connect every signal pin to a cell beyond its own edge
# The side is the edge nearest the pin, which sends the tap pins into the
# notch whether they touch its edges or stop short of them.
set directions {west {-1 0} east {1 0} south {0 -1} north {0 1}}
set sides {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set name [$mterm getName]
  set shape [$mterm getBBox]
  set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set side ""
  foreach {candidate direction} $directions {
    set distance [edge_distance $pin_x $pin_y {*}$direction]
    if {$side eq "" || $distance < $nearest} {
      set side $candidate
      set nearest $distance
    }
  }
  lassign [dict get $directions $side] dx dy
  dict incr sides $side

  set net [odb::dbNet_create $block $name]
  [$instance findITerm $name] connect $net
  set cell [odb::dbInst_create $block $far_master far_[regsub -all {[][]} $name _]]
  [$cell findITerm [expr {[$mterm getIoType] eq "OUTPUT" ? "A" : "X"}]] connect $net

  # Start the standoff beyond the edge, on the rows and sites
  set edge_x [expr {$margin + $pin_x + $dx * $nearest}]
  set edge_y [expr {$margin + $pin_y + $dy * $nearest}]
  if {$dx > 0} {
    set x [expr {($edge_x + $standoff + $site_width - 1) / $site_width * $site_width}]
    set y [expr {$edge_y / $row_height * $row_height}]
  } elseif {$dx < 0} {
    set x [expr {($edge_x - $standoff - $cell_width) / $site_width * $site_width}]
    set y [expr {$edge_y / $row_height * $row_height}]
  } elseif {$dy > 0} {
    set x [expr {($edge_x - $cell_width / 2) / $site_width * $site_width}]
    set y [expr {($edge_y + $standoff + $row_height - 1) / $row_height * $row_height}]
  } else {
    set x [expr {($edge_x - $cell_width / 2) / $site_width * $site_width}]
    set y [expr {($edge_y - $standoff - $row_height) / $row_height * $row_height}]
  }
  place_far_end $cell $x $y $dx $dy
}
puts "chip_trial: [llength [$block getNets]] signal nets, by side: $sides"

# Make the supply nets
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Group the feed squares in columns
# TopMetal2 runs north and south here, against its preferred direction,
# because a VDD and a VSS square share each height on both edges and
# stripes along the rows would short the rails. The squares of one column
# must therefore belong to one rail.
set column_rail {}
set column_squares {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
      set column [list [expr {$margin + [$shape xMin]}] [expr {$margin + [$shape xMax]}]]
      if {[dict exists $column_rail $column] && [dict get $column_rail $column] ne [$mterm getName]} {
        error "chip_trial: feed squares of both rails share the column at [microns [lindex $column 0]] um"
      }
      dict set column_rail $column [$mterm getName]
      dict lappend column_squares $column [list [expr {$margin + [$shape yMin]}] [expr {$margin + [$shape yMax]}]]
    }
  }
}
set feeds [llength [concat {*}[dict values $column_squares]]]
puts "chip_trial: $feeds feed squares in [dict size $column_rail] columns"

# Plan the stripes
# Each column gets a stripe of its rail. Between two columns, and between
# the outer columns and the L's edges, stripes of alternating rails follow
# at about the pitch, no closer than the kit's 5 um for wide TopMetal2
# lines side by side (TM2.bR).
set stripe_width [expr {round(10.0 * $dbu)}]
set least_space [expr {round(5.0 * $dbu)}]
set stripe_pitch [expr {round(100.0 * $dbu)}]
set grid [expr {round([$tech getManufacturingGrid])}]
set left [expr {$margin + [lindex [lsort -integer [lmap box $outline {lindex $box 0}]] 0]}]
set right [expr {$margin + [lindex [lsort -integer [lmap box $outline {lindex $box 2}]] end]}]
set anchors {}
foreach column [lsort -integer -index 0 [dict keys $column_rail]] {
  lappend anchors [list [expr {([lindex $column 0] + [lindex $column 1]) / 2}] [dict get $column_rail $column]]
}
lappend anchors [list [expr {$right + $stripe_width / 2 + $least_space}] ""]
set stripes {}
set from [expr {$left - $stripe_width / 2 - $least_space}]
set from_rail ""
foreach anchor $anchors {
  lassign $anchor to to_rail
  set room [expr {$to - $from}]
  set count [expr {max(0, round(double($room) / $stripe_pitch) - 1)}]
  while {$count > 0 && $room / ($count + 1) - $stripe_width < $least_space} {
    incr count -1
  }
  set rail [expr {$from_rail ne "" ? $from_rail : ($to_rail eq "VDD" ? "VDD" : "VSS")}]
  for {set index 1} {$index <= $count} {incr index} {
    set rail [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
    lappend stripes [list [expr {($from + $room * $index / ($count + 1)) / $grid * $grid}] $rail]
  }
  if {$to_rail ne ""} {
    lappend stripes $anchor
  }
  set from $to
  set from_rail $to_rail
}

# Place the bars below the block that join each rail's stripes
set bars [dict create \
  VSS [list [expr {$margin - $standoff - $stripe_width}] [expr {$margin - $standoff}]] \
  VDD [list [expr {$margin - $standoff - 2 * $stripe_width - $least_space}] \
    [expr {$margin - $standoff - $stripe_width - $least_space}]]]

# Draw an array of vias that fits a rectangle
proc via_array {wire via x0 y0 x1 y1} {
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set pitch [expr {[$shape xMax] - [$shape xMin] + [$layer getSpacing]}]
    } else {
      set pad [expr {[$shape xMax] - [$shape xMin]}]
    }
  }
  set columns [expr {($x1 - $x0 - $pad) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - $pad) / $pitch + 1}]
  set start_x [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2 / $grid * $grid}]
  set start_y [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2 / $grid * $grid}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $wire $via [expr {$start_x + $column * $pitch}] [expr {$start_y + $row * $pitch}] STRIPE
    }
  }
  expr {$columns * $rows}
}

# Draw the stripes over the L and down to the bars
set stripe_layer [$tech findLayer TopMetal2]
set bar_layer [$tech findLayer TopMetal1]
set via [$tech findVia TopVia2EWNS]
set wires {}
foreach rail {VDD VSS} {
  dict set wires $rail [odb::dbSWire_create [$block findNet $rail] ROUTED]
}
set count {VDD 0 VSS 0}
foreach stripe $stripes {
  lassign $stripe center rail
  set x0 [expr {$center - $stripe_width / 2}]
  set x1 [expr {$x0 + $stripe_width}]
  set reach [expr {min([edge_distance [expr {$x0 - $margin + 1}] 0 0 1], \
    [edge_distance [expr {$x1 - $margin - 1}] 0 0 1])}]
  set wire [dict get $wires $rail]
  odb::dbSBox_create $wire $stripe_layer $x0 [lindex [dict get $bars VDD] 0] $x1 [expr {$margin + $reach}] STRIPE
  lassign [dict get $bars $rail] y0 y1
  via_array $wire $via $x0 $y0 $x1 $y1
  dict incr count $rail
}
foreach rail {VDD VSS} {
  lassign [dict get $bars $rail] y0 y1
  set x0 [expr {[lindex $stripes 0 0] - $stripe_width / 2}]
  set x1 [expr {[lindex $stripes end 0] + $stripe_width / 2}]
  odb::dbSBox_create [dict get $wires $rail] $bar_layer $x0 $y0 $x1 $y1 STRIPE
}

# Drop vias from the stripes to the feed squares
set cuts 0
dict for {column squares} $column_squares {
  lassign $column x0 x1
  foreach square $squares {
    set wire [dict get $wires [dict get $column_rail $column]]
    incr cuts [via_array $wire $via $x0 [lindex $square 0] $x1 [lindex $square 1]]
  }
}
puts "chip_trial: [dict get $count VDD] VDD and [dict get $count VSS] VSS stripes on TopMetal2,\
  $cuts vias on the feed squares"

# Route
set markers_file $out/drc.rpt
file delete -force $markers_file
global_route -congestion_iterations 30 -critical_nets_percentage 0 -verbose
detailed_route -output_drc $markers_file -droute_end_iter 64 -verbose 1

# Count what the router left
if {![file exists $markers_file]} {
  error "chip_trial: the router wrote no report of violations"
}
set channel [open $markers_file]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "chip_trial: $markers violation markers after detailed route"
puts "chip_trial: [expr {[llength [$block getNets]] - 2 - [llength $unrouted]}] signal nets routed,\
  [llength $unrouted] without wire"

write_db $out/chip_trial.odb
write_def $out/chip_trial.def
if {$markers > 0 || [llength $unrouted] > 0} {
  error "chip_trial: the router did not close, see $markers_file [lrange $unrouted 0 4]"
}
