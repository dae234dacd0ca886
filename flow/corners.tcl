# Two-corner reading of the kit

proc read_corner_inputs {} {
  set platform $::env(PLATFORM_DIR)
  set sram $::env(SRAM_DIR)
  set macros $::env(MACROS)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }

  # The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
  }
}

proc read_corner_stage {stage name {tree_built 0}} {
  read_corner_db $::env(BUILD_DIR)/$stage/$name.odb $tree_built
}

proc read_corner_db {database {tree_built 0}} {
  read_corner_inputs
  read_db $database
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FUNC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Name the slow corner for commands that take one, so none picks it silently
  set_scene slow
}

# Worst setup and hold slack and total negative slack per clock and corner
proc report_slack {stage {file ""}} {
  if {$file eq ""} {
    set file $::env(BUILD_DIR)/$stage/timing.rpt
  }
  set report [open $file w]
  foreach corner {slow fast} {
    foreach clock {clk s_axi_aclk} {
      foreach {kind delay} {setup max hold min} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
            -group_path_count 100000 -slack_max 0.0] {
          set slack [get_property $path slack]
          set total [expr {$total + $slack}]
        }
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -path_group $clock] 0]
        if {$path ne ""} { set worst [get_property $path slack] }
        set line [format "%s: %s %s %s worst slack %.3f ns, TNS %.3f ns" $stage $corner $clock $kind \
          [expr {$worst eq "" ? 0.0 : $worst}] $total]
        puts $line
        puts $report $line
      }
    }
  }
  close $report
}

# Stop if a register has no clock
# The run record's own clock check cannot name a scene, so with two corners
# loaded it is replaced by this one.
proc check_clocks {stage} {
  set findings $::env(BUILD_DIR)/$stage/unclocked.rpt
  check_setup -verbose -no_clock -generated_clocks -loops > $findings
  set channel [open $findings]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "$stage: registers without a clock, or clock loops"
  }
}

# Repair hold for both modes in one pass
# Freeing scan_en and test_mode brings the scan paths and the reset bypass
# into hold repair, and lifting the reset pins' hold exceptions brings in
# rst_n and s_axi_aresetn, which the shift mode times as ordinary inputs.
proc repair_hold_both_modes {margin} {
  set test_controls [get_ports {test_mode scan_en}]
  set resets [get_ports {rst_n s_axi_aresetn}]
  unset_case_analysis $test_controls
  unset_path_exceptions -hold -from $resets
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 $test_controls
  set_false_path -hold -from $resets
}
