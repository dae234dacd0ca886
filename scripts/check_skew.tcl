# Clock skew and slew over every sink

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set check $::env(CHECK)
set mode $::env(MODE)
set sdc $::env(MODE_SDC)
set macros $::env(MACROS)
set corners {slow typ fast}
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
puts "skew: $check in mode $mode on $::env(LAYOUT_DEF)"

# Read the layout at three corners
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_[dict get $macro_views $corner].lib
  }
}
read_def $::env(LAYOUT_DEF)
set_scene slow
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read each corner's parasitics, or estimate them from the placement without a SPEF
# The word CORNER in the SPEF path stands for the corner's name.
if {$::env(SPEF) ne ""} {
  foreach corner $corners {
    set spef [string map [list CORNER $corner] $::env(SPEF)]
    puts "skew: $corner parasitics from $spef"
    read_spef -corner $corner $spef
  }
} else {
  puts "skew: no SPEF given, parasitics estimated from the placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
if {[llength [get_pins -hierarchical */A_CLK]] != 13} {
  error "skew: expected 13 SRAM clock pins, found [llength [get_pins -hierarchical */A_CLK]]"
}
set failures 0

# Rising-edge latency of one pin at one corner, from its late arrival
proc latency {pin corner clock} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Skew and insertion delay per corner and clock, flip-flops and SRAMs alike
proc judge_skew {mode corners limit} {
  set failures 0
  foreach corner $corners {
    set all_low ""
    set all_high ""
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set low ""
      set high ""
      set total 0.0
      set count 0
      set macro_count 0
      foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set value [latency $pin $corner $clock]
        if {$value eq ""} {
          puts "skew: no arrival of $name at [get_full_name $pin]"
          incr failures
          continue
        }
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { incr macro_count }
        if {$low eq "" || $value < [lindex $low 0]} { set low [list $value [get_full_name $pin]] }
        if {$high eq "" || $value > [lindex $high 0]} { set high [list $value [get_full_name $pin]] }
        set total [expr {$total + $value}]
        incr count
      }
      set skew [expr {[lindex $high 0] - [lindex $low 0]}]
      set verdict [expr {$skew > $limit ? "FAIL" : "pass"}]
      if {$skew > $limit} { incr failures }
      puts [format "skew: %s %s %s, %d sinks (%d SRAMs), insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns %s" \
        $mode $corner $name $count $macro_count [lindex $low 0] [lindex $high 0] [expr {$total / $count}] $skew $verdict]
      puts "skew:   earliest [lindex $low 1], latest [lindex $high 1]"
      if {$all_low eq "" || [lindex $low 0] < [lindex $all_low 0]} { set all_low $low }
      if {$all_high eq "" || [lindex $high 0] > [lindex $all_high 0]} { set all_high $high }
    }

    # Judge both trees together too, since paths between them are synchronous
    set skew [expr {[lindex $all_high 0] - [lindex $all_low 0]}]
    set verdict [expr {$skew > $limit ? "FAIL" : "pass"}]
    if {$skew > $limit} { incr failures }
    puts [format "skew: %s %s both clocks, skew %.3f ns %s" $mode $corner $skew $verdict]
  }
  return $failures
}

# Clock-path slew limit of the SDC, if it sets one
proc clock_slew_limit {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]
        && [regexp {\s([0-9]*\.?[0-9]+)\s} $line -> value]} {
      return $value
    }
  }
  return ""
}

# Every pin of the clock trees, from the clock ports through buffers and
# clock gates down to the register and SRAM clock pins
proc clock_network {} {
  set pins {}
  set seen {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [get_nets -of_objects $source]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend pins $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend nets $next }
      }
    }
  }
  return [lsort -unique $pins]
}

# Slew at every pin of the clock network per corner
proc judge_slew {mode corners limit} {
  set failures 0
  set network [clock_network]
  puts "skew: clock-path slew limit $limit ns over [llength $network] pins"
  foreach corner $corners {
    set worst {0.0 none}
    set over 0
    foreach pin $network {
      with_output_to_variable text [list report_slews -scenes $corner -digits 6 $pin]
      if {[scan [lrange [string trim $text] end-3 end] {^ %*f:%f v %*f:%f} rise fall] != 2} {
        puts "skew: no slew at [get_full_name $pin] in $corner"
        incr failures
        continue
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
      if {$slew > $limit} { incr over }
    }
    set verdict [expr {$over ? "FAIL" : "pass"}]
    if {$over} { incr failures }
    puts [format "skew: %s %s clock slew worst %.3f ns at %s, %d pins over %s" $mode $corner \
      [lindex $worst 0] [lindex $worst 1] $over $verdict]
  }
  return $failures
}

# Clock pin and register arrivals of every gated subtree per corner
# The gates' registers count in the skew above like any other sink, and this
# list shows where each subtree starts and how far it spreads.
proc list_gated_subtrees {mode corners} {
  set failures 0
  set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
  puts "skew: [llength $gates] clock gates"
  foreach gate $gates {
    set sinks {}
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} { lappend nets $next }
        }
      }
    }
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set clock [lindex [all_clocks] 0]
    foreach candidate [all_clocks] {
      if {[get_name $candidate] eq "clk"} { set clock $candidate }
    }
    foreach corner $corners {
      set start [latency $clock_pin $corner $clock]
      set low ""
      set high ""
      foreach pin $sinks {
        set value [latency $pin $corner $clock]
        if {$value eq ""} continue
        if {$low eq "" || $value < $low} { set low $value }
        if {$high eq "" || $value > $high} { set high $value }
      }
      if {$start eq "" || $low eq ""} {
        puts "skew: no arrival at [get_full_name $gate] or its registers in $corner"
        incr failures
        continue
      }
      puts [format "skew: %s %s gated subtree %s, clock pin %.3f ns, %d registers %.3f to %.3f ns" \
        $mode $corner [get_full_name $gate] $start [llength $sinks] $low $high]
    }
  }
  return $failures
}

if {$check eq "skew"} {
  set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
  puts "skew: limit $limit ns over every sink"
  incr failures [judge_skew $mode $corners $limit]
  incr failures [list_gated_subtrees $mode $corners]
} else {
  set limit [clock_slew_limit $sdc]
  if {$limit eq ""} {
    puts "skew: $sdc sets no clock-path slew limit, so the slews are reported and not judged"
    judge_slew $mode $corners 1e9
  } else {
    incr failures [judge_slew $mode $corners $limit]
  }
}

if {$failures} {
  error "skew: $check in mode $mode FAIL, $failures findings"
}
puts "skew: $check in mode $mode pass"
