# Shared reading of the kit

# Settings of the configuration, where it has its own
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

proc read_design_inputs {} {
  set platform $::env(PLATFORM_DIR)
  set sram $::env(SRAM_DIR)
  set macros $::env(MACROS)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

proc read_stage {stage name} {
  read_design_inputs
  read_db $::env(BUILD_DIR)/$stage/$name.odb
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage name} {
  file mkdir $::env(BUILD_DIR)/$stage
  write_db $::env(BUILD_DIR)/$stage/$name.odb
  write_def $::env(BUILD_DIR)/$stage/$name.def
}

# Take each cut layer's resistance from the technology LEF
# The platform's RC settings leave the cut layers in the database at a tenth of
# the LEF's resistance, and extraction takes them from the database.
proc use_kit_cut_resistances {} {
  set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set text [read $channel]
  close $channel
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
}

