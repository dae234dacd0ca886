# Power grid of chest

source [file join [file dirname [info script]] common.tcl]
read_stage floorplan chest.floorplan

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails join the TopMetal1 straps through narrow via stacks, so that the
# stacks leave most Metal2 and Metal4 tracks under each strap free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grids
# The macros' supply pins run upright on Metal4, so Metal5 straps cross each
# macro and tie those pins to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(BUILD_DIR)/pdn/failed_vias.rpt

# Check every supply pin and shape
check_power_grid -net VDD
check_power_grid -net VSS
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr loose
    }
  }
}
if {$loose} { error "pdn: $loose supply pins are not connected" }

# Feed points of the chip's TopMetal2
# Three points a rail on the south edge and two on the west edge, each on the
# rail's own TopMetal1 strap, which sign-off takes as the sources. A
# configuration's settings may place them at other shares of the edges.
if {![info exists south_feed_shares]} {
  set south_feed_shares {0.17 0.5 0.83}
}
if {![info exists west_feed_shares]} {
  set west_feed_shares {0.3 0.7}
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set strap_width 8.0
set sources [open $::env(BUILD_DIR)/pdn/power_sources.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDX] < $strap_width * $dbu || [$box getDY] < [$box getDX]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  set points {}
  foreach share $south_feed_shares {
    set target [expr {$share * $width}]
    set best [lindex [lsort -real -index 0 [lmap strap $straps {
      if {[lindex $strap 1] > 10.0} continue
      list [expr {abs([lindex $strap 0] - $target)}] {*}$strap
    }]] 0]
    lappend points [list [lindex $best 1] [expr {[lindex $best 2] + 5.0}]]
  }
  foreach share $west_feed_shares {
    set y [expr {$share * $height}]
    set west [lindex [lmap strap $straps {
      if {[lindex $strap 1] > $y || [lindex $strap 2] < $y} continue
      set strap
    }] 0]
    lappend points [list [lindex $west 0] $y]
  }
  set row [join [lmap point $points { format {["TopMetal1", %.2f, %.2f]} {*}$point }] ", "]
  puts $sources "sources.$net_name = \[$row\]"
  puts "pdn: sources.$net_name = \[$row\]"
}
close $sources

save_stage pdn chest.pdn
