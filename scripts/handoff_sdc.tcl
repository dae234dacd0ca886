# Stand-alone constraints of one mode at one corner

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set output $::env(OUT)
set macros $::env(MACROS)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
puts "handoff_sdc: $mode at the $corner corner from $mode_sdc"

# Find the clocks whose mean arrival the sign-off constraints ask for
set channel [open $mode_sdc]
set sdc_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set clock_of {}
foreach line $sdc_lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> name clock]} {
    dict set clock_of $name $clock
  }
}
if {![dict size $clock_of]} {
  error "handoff_sdc: $mode_sdc asks for no mean clock arrival"
}

# Rewrite the constraints with every port delay as a number
# With no figures each delay stays at its budget from the clock edge. With
# figures, an input delay adds the reference register's late (-max) or early
# (-min) arrival. An output delay takes off its early (-max) or late (-min)
# arrival, and gives back the clock-path pessimism that the port's own
# register shares with the reference register, port by port.
proc standalone_lines {lines clock_of figures credits title} {
  set result {}
  set stated 0
  foreach line $lines {
    if {[llength $result] == 0 && [string match "#*" $line] && $title ne ""} {
      lappend result "$line $title"
    } elseif {[regexp {^\s*source\s} $line]} {
      continue
    } elseif {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
      if {!$stated && [dict size $figures]} {
        set result [concat $result [insertion_comment $figures]]
        lappend result "set_propagated_clock \[all_clocks\]"
      }
      set stated 1
    } elseif {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
        -> indent direction name side budget rest]} {
      if {![dict exists $clock_of $name]} {
        error "handoff_sdc: \$$name is no mean clock arrival: $line"
      }
      set clock [dict get $clock_of $name]
      if {![dict size $figures]} {
        lappend result [format "%sset_%s_delay -clock %s -%s %s %s" $indent $direction $clock $side $budget $rest]
        continue
      }
      set early [dict get $figures $clock reference_early]
      set late [dict get $figures $clock reference_late]
      if {$direction eq "input"} {
        set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
        lappend result [format "%sset_input_delay -clock %s -%s %.3f %s" $indent $clock $side $delay $rest]
        continue
      }
      set by_delay {}
      foreach port [uplevel #0 [list subst $rest]] {
        set port_name [get_full_name $port]
        set credit [dict get $credits $port_name $side]
        if {$side eq "max"} {
          set delay [expr {$budget - $early - $credit}]
        } else {
          set delay [expr {$budget - $late + $credit}]
        }
        dict lappend by_delay [format %.3f $delay] $port_name
      }
      if {[dict size $by_delay] == 1} {
        lappend result [format "%sset_output_delay -clock %s -%s %s %s" $indent $clock $side \
          [lindex [dict keys $by_delay] 0] $rest]
        continue
      }
      foreach delay [lsort -real [dict keys $by_delay]] {
        set ports [lsort -dictionary [dict get $by_delay $delay]]
        set rows {}
        for {set first 0} {$first < [llength $ports]} {incr first 8} {
          lappend rows [join [lrange $ports $first [expr {$first + 7}]]]
        }
        lappend result [format "%sset_output_delay -clock %s -%s %s \[get_ports {%s}\]" $indent $clock $side \
          $delay [join $rows "\n$indent  "]]
      }
    } elseif {[string match "*at_mean_arrival*" $line] || [regexp {\{\*\}\$} $line]} {
      error "handoff_sdc: cannot rewrite this line: $line"
    } else {
      lappend result $line
    }
  }
  return $result
}

proc insertion_comment {figures} {
  set lines {}
  lappend lines "# The last layout's mean insertion delay to the registers at this corner,"
  lappend lines "# and the register nearest that mean with its early and late arrivals under"
  lappend lines "# the derates above, in ns:"
  dict for {clock values} $figures {
    dict with values {
      lappend lines [format "#   %s: mean %.3f over %d registers, %s at %.3f and %.3f" \
        $clock $mean $count $reference $reference_early $reference_late]
    }
  }
  lappend lines "# Each input delay below is its budget plus the late arrival (-max) or the"
  lappend lines "# early arrival (-min) at that register. Each output delay is its budget"
  lappend lines "# less the early arrival (-max) or the late arrival (-min), moved back by"
  lappend lines "# the clock-path pessimism that the port's own register shares with that"
  lappend lines "# register, so outputs with different registers can get different figures."
  lappend lines "# The figures hold only with the routed clock tree propagated."
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Read the last layout at this corner with the port delays at the clock edge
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
set edge_sdc $::env(WORK)/chest_${mode}_$corner.edge.sdc
write_lines $edge_sdc [standalone_lines $sdc_lines $clock_of {} {} ""]
read_sdc $edge_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Early and late rising arrival of a clock at a pin
proc arrival_window {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Pins from a register's clock pin back to the clock port, through the clock inputs
proc clock_path {pin} {
  set names [list [get_full_name $pin]]
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return $names
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $names
    }
    set next ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set next $input
      }
    }
    lappend names [get_full_name $driver]
    if {$next eq ""} {
      return $names
    }
    lappend names [get_full_name $next]
    set pin $next
  }
}

# Measure the mean insertion delay and find the register nearest it
# The sinks are the rising-edge registers of the clock. SRAMs and clock gates
# are left out, as the sign-off's mean arrival leaves them out, and a tie goes
# to the first name.
set figures {}
foreach clock [lsort -unique [dict values $clock_of]] {
  set windows {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $out clocks]]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    lappend windows [concat [get_full_name $pin] [arrival_window $pin $clock]]
  }
  if {![llength $windows]} {
    error "handoff_sdc: $clock reaches no register"
  }
  set total 0.0
  foreach window $windows {
    lassign $window name early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  set mean [expr {$total / [llength $windows]}]
  set ranked [lmap window [lsort -index 0 $windows] {
    lassign $window name early late
    list [expr {abs(($early + $late) / 2 - $mean)}] $name $early $late
  }]
  lassign [lindex [lsort -real -index 0 $ranked] 0] offset reference reference_early reference_late
  dict set figures $clock [dict create mean $mean count [llength $windows] reference $reference \
    reference_early $reference_early reference_late $reference_late path [clock_path [get_pins $reference]]]
  puts [format "handoff_sdc: %s mean insertion %.3f ns over %d registers, nearest %s at %.3f and %.3f ns" \
    $clock $mean [llength $windows] $reference $reference_early $reference_late]
}

# Measure each output's shared clock-path pessimism with the reference register
# The pessimism is the spread of the late and early arrivals at the last pin
# that both clock paths pass, taken for the register of the worst path.
set credits {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    dict set credits $name $side 0.0
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} continue
    set worst [lindex [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]] 0 0]
    set clock [get_name [get_property $worst endpoint_clock]]
    set start [get_property $worst startpoint]
    if {![dict exists $figures $clock] || [get_property $start is_port]} continue
    set shared ""
    set reference_path [dict get $figures $clock path]
    foreach pin [clock_path $start] {
      if {$pin in $reference_path} {
        set shared $pin
        break
      }
    }
    if {$shared eq ""} continue
    lassign [arrival_window [get_pins $shared] $clock] early late
    dict set credits $name $side [expr {$late - $early}]
  }
}

# Write the stand-alone constraints with a first line that names their generator
set lines [list "# generated by scripts/handoff_sdc.tcl from $mode_sdc and the last layout"]
set lines [concat $lines [standalone_lines $sdc_lines $clock_of $figures $credits "at the $corner corner"]]
write_lines $output $lines
puts "handoff_sdc: wrote $output"
