# Clock tree of chest

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage place chest.placed

# Build the trees
# Leaves take at most 8 sinks because the kit's Liberty limits every output,
# clock buffers included, to a fanout of 8. The tree is held to 0.35 ns so
# that routing and the SRAM clock pins stay inside the 0.6 ns skew target.
# The tree is built of buffers only: the hand-off constraints and the gate check
# follow each clock path through rising edges, and an inverting stage showed up
# once the gated subtrees came in.
estimate_parasitics -placement
build_clock_trees 8 0.35

# Buffer every clock gate that the tree builder left bare
# The builder leaves a net of ten registers or fewer without a tree, and the gate
# cell has drive 1 and the kit's fanout limit of 8, so its registers get leaf
# buffers of eight at most.
set bare_gates 0
set leaf_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *dfrbp* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $registers]} continue
  incr bare_gates
  for {set first 0} {$first < [llength $registers]} {incr first 8} {
    insert_buffer -load_pins [lrange $registers $first [expr {$first + 7}]] -buffer_cell sg13g2_buf_4 \
      -buffer_name clkgate_leaf_$leaf_count -net_name clkgate_leaf_$leaf_count
    incr leaf_count
  }
}
puts "cts: $bare_gates bare clock gates, $leaf_count leaf buffers behind them"

# Mean clock arrival at the flip-flops of one clock, at the slow corner
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$total / $count}
}

# Bring early macro clock pins up to the registers
# Where the configuration's settings give a bound, each SRAM clock pin that the
# tree reaches more than that bound before the mean register gets buffers in
# front of it, so that no macro is the earliest sink by a wide step. The read
# paths out of the macros have nanoseconds to spare, and hold repair follows.
if {[info exists macro_clock_lag]} {
  estimate_parasitics -placement
  set target [mean_arrival clk]
  set macro_buffers 0
  foreach pin [get_pins *u_sram/A_CLK] {
    set name [get_full_name $pin]
    set stage 0
    while {$target - [get_property [get_pins $name] arrival_max_rise] > $macro_clock_lag && $stage < 8} {
      insert_buffer -load_pins [list $name] -buffer_cell sg13g2_buf_2 \
        -buffer_name macro_clock_delay_$macro_buffers -net_name macro_clock_delay_$macro_buffers
      incr macro_buffers
      incr stage
      estimate_parasitics -placement
    }
    puts [format "cts: %s at %.3f ns after %d buffers, registers at %.3f ns" $name \
      [get_property [get_pins $name] arrival_max_rise] $stage $target]
  }
  detailed_placement
}

# Delay the AXI tree to the core tree
# The AXI tree has about 200 sinks against 4,300 and comes out over 1 ns
# earlier, which every path between the domains would pay as skew. A buffer
# first takes over the port's loads, and delay cells then go in between the
# port and that buffer until the two mean arrivals meet.
set axi_port_net [get_full_name [get_nets -of_objects [get_ports s_axi_aclk]]]
insert_buffer -net $axi_port_net -buffer_cell sg13g2_buf_8 -buffer_name axi_clock_root -net_name axi_clock_root
estimate_parasitics -placement
set gap [expr {[mean_arrival clk] - [mean_arrival s_axi_aclk]}]
puts [format "cts: AXI tree %.3f ns ahead of the core tree" $gap]
set stage 0
while {$gap > 0.15 && $stage < 12} {
  set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -net $axi_port_net -buffer_cell $cell \
    -buffer_name axi_clock_delay_$stage -net_name axi_clock_delay_$stage
  incr stage
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk] - [mean_arrival s_axi_aclk]}]
}
puts [format "cts: %d delay cells at the AXI root, %.3f ns left between the trees" $stage $gap]
detailed_placement

# Read the constraints again on the tree
# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Repair on the tree
# The tree builder moves each clock gate to its registers, which can leave the
# gate's scan_en branch a millimetre long, so the test controls are freed while
# repairing, as in placement, and held again after.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -skip_pin_swap
detailed_placement

# Repair hold in both modes
# The 0.15 ns margin covers the SRAM data pins at the fast corner, whose hold
# slack falls by about 0.1 ns from placement to extracted wires.
estimate_parasitics -placement
repair_hold_both_modes 0.15
detailed_placement
check_placement -verbose

# Report on legal places
estimate_parasitics -placement
check_clocks cts
foreach corner {slow fast} {
  report_clock_skew -clocks {clk s_axi_aclk} -corner $corner
}
report_slack cts
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  > $::env(BUILD_DIR)/cts/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  >> $::env(BUILD_DIR)/cts/paths.rpt
report_design_area

save_stage cts chest.cts
