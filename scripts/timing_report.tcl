# Timing reports of one mode at one corner

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set spef $::env(SPEF)
set out $::env(REPORT_DIR)
set macros $::env(MACROS)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
file mkdir $out
puts "timing_report: $mode at the $corner corner with $mode_sdc and $spef"

# Read the last layout at this corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_[dict get $macro_views $corner].lib
}
read_db $::env(LAST_DB)

# Read the parasitics, the constraints on the built tree, and the parasitics again
# A constraint file that asks for clock arrivals leaves each net with the
# model it had then, so the parasitics are read once more afterwards.
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

# Summarize setup and hold by path group
set groups [concat [lmap clock [all_clocks] { get_name $clock }] {asynchronous {gated clock} {path delay}}]
set summary [open $out/summary.rpt w]
puts $summary "Timing of chest in mode $mode at the $corner corner"
puts $summary "Constraints: $mode_sdc"
puts $summary "Parasitics:  [file tail $spef]"
puts $summary ""
puts $summary [format "%-14s %11s %11s %8s %11s %11s %8s" Group "Setup WNS" "Setup TNS" Failing "Hold WNS" "Hold TNS" Failing]
foreach group $groups {
  set row [list $group]
  foreach side {max min} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      lappend row - - -
      continue
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    lappend row [format %.3f [get_property [lindex $paths 0] slack]] [format %.3f $total] $failing
  }
  puts $summary [format "%-14s %11s %11s %8s %11s %11s %8s" {*}$row]
  puts "timing_report: [lindex $row 0] setup [lindex $row 1] ns, hold [lindex $row 4] ns"
}
close $summary

# Write the worst paths of each clock group
foreach {side name} {max setup min hold} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
  set channel [open $out/$name.rpt w]
  puts $channel $text
  close $channel
}

# Sort the ports into the interface groups
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups {
  resets     {rst_n s_axi_aresetn}
  test       {test_mode scan_en}
  symbols    {sym_*}
  tap_ready  {tap_ready}
  taps       {tap_valid tap_data[*] tap_index[*]}
  axi_in     {s_axi_*}
  axi_out    {s_axi_* irq}
  scan_in    {scan_in[*]}
  scan_out   {scan_out[*]}
}
set group_of {}
foreach {group patterns} $port_groups {
  set direction [expr {[string match *_out $group] || $group eq "taps" ? "output" : "input"}]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [dict exists $group_of $name] || [get_property $port direction] ne $direction} continue
    dict set group_of $name $group
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![dict exists $group_of $name]} {
    error "timing_report: port $name is in no interface group"
  }
}

# Worst slack of one port, or a dash where no path is timed
proc port_slack {name direction side} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $end [get_ports $name] -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

# Write every port's slack and the worst paths of each port group
set table [open $out/ports.tsv w]
puts $table "port\tgroup\tdirection\tsetup_ns\thold_ns"
set paths [open $out/ports.rpt w]
foreach {group patterns} $port_groups {
  set names [lsort -dictionary [dict keys [dict filter $group_of value $group]]]
  if {![llength $names]} continue
  set direction [get_property [get_ports [lindex $names 0]] direction]
  set timed {max 0 min 0}
  foreach name $names {
    set setup [port_slack $name $direction max]
    set hold [port_slack $name $direction min]
    puts $table "$name\t$group\t$direction\t$setup\t$hold"
    if {$setup ne "-"} { dict set timed max 1 }
    if {$hold ne "-"} { dict set timed min 1 }
  }
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    puts $paths "Port group $group ($direction), [expr {$side eq "max" ? "setup" : "hold"}]"
    if {![dict get $timed $side]} {
      puts $paths "No timed paths.\n"
      continue
    }
    with_output_to_variable text [list report_checks $end [get_ports $names] -path_delay $side \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    puts $paths $text
  }
}
close $table
close $paths
puts "timing_report: wrote $out"
