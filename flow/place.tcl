# Placement of chest

source [file join [file dirname [info script]] common.tcl]
read_stage pdn chest.pdn

# Read registers beside their SRAMs, fixed before the cells spread
source [file join [file dirname [info script]] read_registers.tcl]

# Keep the logic off the east edge of the south arm
# The per-bin unit's multipliers pack against that edge, where the last gcells
# hold only 22 vertical tracks, and the mainline's global routing overflowed
# there in three layouts of release 1.5. The width comes from the flow settings.
if {[info exists east_keepout] && $east_keepout > 0} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set east [expr {double([$core xMax]) / $dbu}]
  create_blockage -region [list [expr {$east - $east_keepout}] [expr {double([$core yMin]) / $dbu}] \
    $east [lindex $notch_origin 1]]
  puts "place: no cells within $east_keepout um of the south arm's east edge"
}

# Global placement
# The placer takes the gated clock nets, of 8 to 101 registers, for signal nets
# and pulls each group onto its gate, away from the macro pins and the logic
# that the registers serve. Their registers sit on the root clock net while
# the cells are spread, as the tree comes later in any case.
set root_clock [[ord::get_db_block] findNet clk]
set gated_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend gated_clock_pins [list $iterm $net]
    $iterm disconnect
    $iterm connect $root_clock
  }
}
puts "place: [llength $gated_clock_pins] gated clock pins on the root net while the cells spread"
global_placement -timing_driven -density 0.60

# Return the registers to their gates
foreach entry $gated_clock_pins {
  lassign $entry iterm net
  $iterm disconnect
  $iterm connect $net
}

# Move each clock gate to the middle of its registers
# With its registers on the root net the gate lies where its enable and scan_en
# pull it, up to 2 mm from them, and the tree builder later moves it to them. Its
# scan_en and enable wires were then buffered for the old place, and in the
# derivative two scan_en branches reached 2.7 ns of slew. Moved here, they are
# buffered for the gate's real place by the repair below.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  incr moved_gates
}
puts "place: $moved_gates clock gates moved to the middle of their registers"

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells beside the logic they serve, after the chains so that none joins one
source [file join [file dirname [info script]] spares.tcl]
global_connect

# Check the constraints once every scan input is driven
set findings $::env(BUILD_DIR)/place/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $findings
set channel [open $findings]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  error "place: the constraints leave endpoints unconstrained or registers unclocked"
}

# Port buffers and electrical repair
# The test controls are freed while buffering and repairing, so that scan_en
# and test_mode get buffer trees like any other net, and held again after.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
if {[info exists repair_max_wire]} {
  repair_design -max_wire_length $repair_max_wire
} else {
  repair_design
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Give the SRAM inputs a branch of their own
# The SRAM data and address pins need up to 0.4 ns of hold at the fast corner.
# Where their driver also feeds logic, hold repair delays the shared stem, and
# every setup path through it with it, so each macro's pins on such a net get
# their own buffer first and the hold delay lands on that branch alone.
set branches 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins_by_net [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    dict lappend pins_by_net [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  dict for {net_name pins} $pins_by_net {
    set net [[ord::get_db_block] findNet $net_name]
    set shared 0
    set tied 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[string match sg13g2_tie* [[$other getMaster] getName]]} { set tied 1 }
      if {$other eq $inst || [$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "SCD"} { set shared 1 }
    }
    if {!$shared || $tied} continue
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_1 \
      -buffer_name sram_branch_$branches -net_name sram_branch_$branches
    incr branches
  }
}
puts "place: $branches SRAM input branches"

# Detailed placement
detailed_placement

# Repair again on legal places
# Wires that have to leave through the channels of a macro row are only seen
# as such once the cells are legal, so the repairs run again here.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner, with derates and uncertainty
estimate_parasitics -placement
set report [open $::env(BUILD_DIR)/place/timing.rpt w]
foreach clock {clk s_axi_aclk} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set line [format "place: %s setup worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
    $clock $worst [expr {min(0.0, $worst)}] $total $failing]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(BUILD_DIR)/place/paths.rpt
report_design_area

save_stage place chest.placed
write_verilog $::env(BUILD_DIR)/place/chest.placed.v

# Route globally to measure congestion, after the placed database is saved
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD_DIR)/place/congestion.rpt
