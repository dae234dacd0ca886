# Revision 1.2: capture-start interrupt in metal

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] start_irq_paths.tcl]

set out $::env(START_IRQ_DIR)
file mkdir $out
read_corner_db $::env(START_IRQ_BASE) 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Total signal wire length, in um
proc wire_length {} {
  set total 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      set total [expr {$total + [[$net getWire] getLength]}]
    }
  }
  return [expr {double($total) / $::dbu}]
}
set length_before [wire_length]

# Netlist queries

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "start_irq: [$inst getName] is [master_of $inst], not $pattern"
  }
  return $inst
}

# Flip-flop of an RTL register, which synthesis names REGISTER$_KIND_ with
# the brackets escaped
proc register {name} {
  if {![info exists ::registers]} {
    foreach inst [$::block getInsts] {
      if {[regexp {^(.*)\$_[A-Z_]+_$} [string map {\\ ""} [$inst getName]] -> rtl_name]} {
        lappend ::registers($rtl_name) $inst
      }
    }
  }
  if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} {
    error "start_irq: register $name is not one flip-flop"
  }
  return [lindex $::registers($name) 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "start_irq: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Driving instance of a net, or NULL for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [master_of $inst]]
}

# Net at a pin, seen through the buffers in front of it
proc source_net {inst pin} {
  set net [pin_net $inst $pin]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set net [pin_net $driver A]
    set driver [driver_of $net]
  }
  return $net
}

# Gate that a pin's net comes from, through buffers
proc source_gate {inst pin} {
  return [driver_of [source_net $inst $pin]]
}

# Every buffered or inverted copy of a signal, as net and polarity
# The walk goes back to the gate that makes the signal, then forward through
# every buffer and inverter of its tree.
proc signal_copies {net} {
  set polarity 1
  set driver [driver_of $net]
  while {$driver ne "NULL" && ([is_buffer $driver] || [is_inverter $driver])} {
    if {[is_inverter $driver]} {
      set polarity [expr {!$polarity}]
    }
    set net [pin_net $driver A]
    set driver [driver_of $net]
  }
  set copies {}
  set queue [list $net $polarity]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    lappend copies $net $polarity
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [pin_net $inst X] $polarity
      } elseif {[is_inverter $inst]} {
        lappend queue [pin_net $inst Y] [expr {!$polarity}]
      }
    }
  }
  return $copies
}

# The other input of an AND pair of an a22oi
proc partner_pin {pin} {
  return [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
}

# Geometry

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_center {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_center [$iterm getInst]]
  }
  return [mean_of $points]
}

proc mean_of {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Nearest copy of a signal with the wanted polarity and room for one more load
proc nearest_copy {copies polarity point} {
  set best NULL
  foreach {net net_polarity} $copies {
    if {$net_polarity != $polarity || [llength [input_pins $net]] >= 8} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set gap [distance [inst_center $driver] $point]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "start_irq: no copy of the signal can take another load"
  }
  return $best
}

# Spare cells

# Spare gates and flip-flops by kind, as spare_UNIT_INDEX_KINDCOPY
foreach inst [$block getInsts] {
  if {[regexp {^(spare_([a-z]+)_\d+)_([a-z]+)\d+$} [$inst getName] -> group unit kind] && ![string match tie* $kind]} {
    lappend spares($kind) $inst
  }
}
set used_spares {}

# Take the free spare of a kind nearest a point, from the given units
# A spare in use is part of the logic, so it is no longer dont_touch.
proc take_spare {kind point function {units {}}} {
  set best NULL
  foreach inst $::spares($kind) {
    regexp {^spare_([a-z]+)_} [$inst getName] -> unit
    if {[llength $units] && $unit ni $units} continue
    if {[lsearch -exact $::used_spares $inst] >= 0} continue
    set gap [distance [inst_center $inst] $point]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "start_irq: no free spare $kind for $function"
  }
  lappend ::used_spares $best
  $best setDoNotTouch 0
  lappend ::spare_functions [$best getName] $function
  puts "start_irq: $function on [$best getName], [microns $best_gap] um from its taps"
  return $best
}

# High tie net of a spare's group
proc group_tie_high {inst} {
  regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> group
  set net [$::block findNet ${group}_tiehi0_net]
  if {$net eq "NULL"} {
    error "start_irq: $group has no high tie net"
  }
  return $net
}

# High tie net nearest a point with room for one more load
# The tie then drives a pin outside its group, so it is listed with the spares
# in use.
proc nearest_tie_high {point function} {
  set best NULL
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_[a-z]+_\d+_tiehi0$} [$inst getName]]} continue
    set net [pin_net $inst L_HI]
    if {[llength [input_pins $net]] >= 8} continue
    set gap [distance [inst_center $inst] $point]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $net
      set best_tie $inst
      set best_gap $gap
    }
  }
  lappend ::used_spares $best_tie
  lappend ::spare_functions [$best_tie getName] $function
  puts "start_irq: $function on [$best_tie getName], [microns $best_gap] um away"
  return $best
}

# Move a pin onto a net and remember both nets for rerouting
# The tie nets are dont_touch, which is lifted for the move alone.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] $old
    set tie [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $tie
  }
  set tie [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $tie
  dict set ::touched_nets [$net getName] $net
}
set touched_nets {}

# Let the router follow the edits
global_route -start_incremental

# Find the nets that the change taps
# Each is reached from a named register of release 1.1 and checked against
# the cells that synthesis made there.

# Status and enable registers of event 3, their next state and the irq register
set status3 [register u_regs.irq_status\[3\]]
set enable3 [register u_regs.irq_enable\[3\]]
set irq_register [register u_regs.irq]
set irq_next [expect_master [source_gate $irq_register D] sg13g2_a21oi_1]

# Reset of the AXI domain, as it clears irq
set axi_reset_copies [signal_copies [pin_net $irq_next B1]]

# Clear select of IRQ_STATUS (write enable and address), from event 3's next state
set status_next [expect_master [source_gate $status3 D] sg13g2_nor2_1]
set status_hold [expect_master [driver_of [pin_net $status_next B]] sg13g2_a21oi_1]
set status_clear [expect_master [driver_of [pin_net $status_hold A2]] sg13g2_nand3_1]
set status_write ""
set strobe ""
foreach pin {A B C} {
  set driver [driver_of [pin_net $status_clear $pin]]
  if {$driver ne "NULL" && [master_of $driver] eq "sg13g2_and2_1"} {
    set status_write [pin_net $status_clear $pin]
  } elseif {$driver ne "NULL" && [is_inverter $driver]} {
    set strobe [pin_net $status_clear $pin]
  }
}
if {$status_write eq "" || $strobe eq ""} {
  error "start_irq: the clear of IRQ_STATUS\[3\] has no write select and strobe"
}
set strobe_copies [signal_copies $strobe]

# Write data bit 4 behind its input buffer
set data4_port [[$block findBTerm {s_axi_wdata[4]}] getNet]
set data4 [pin_net [expect_master [[lindex [input_pins $data4_port] 0] getInst] sg13g2_buf_*] X]

# Address decodes of IRQ_STATUS and IRQ_ENABLE, from the read multiplexer
# An event 3 register feeds a22oi gates in irq, in the read multiplexer and,
# for the enable, in its own next state. In the read multiplexer its AND
# partner is the decode, and neither another register nor a gate to skip.
proc read_decode {register skip} {
  set found {}
  foreach iterm [input_pins [pin_net $register Q]] {
    set inst [$iterm getInst]
    if {[master_of $inst] ne "sg13g2_a22oi_1" || [$inst getName] in $skip} continue
    set partner [pin_net $inst [partner_pin [[$iterm getMTerm] getName]]]
    if {[driver_of $partner] ne "NULL" && [string match *_DFF* [[driver_of $partner] getName]]} continue
    lappend found $partner
  }
  if {[llength $found] != 1} {
    error "start_irq: [llength $found] read decodes for [$register getName]"
  }
  return [lindex $found 0]
}
set enable_next [expect_master [driver_of [pin_net [expect_master [source_gate $enable3 D] sg13g2_inv_*] A]] \
  sg13g2_a22oi_1]
set status_decode [read_decode $status3 {}]
set enable_decode [read_decode $enable3 [list [$enable_next getName]]]
if {[lsearch -exact [lmap iterm [input_pins $status_decode] { [$iterm getInst] getName }] \
    [[driver_of $status_write] getName]] < 0} {
  error "start_irq: the IRQ_STATUS read decode does not feed its write select"
}

# Enable register update: the a22oi pair that takes new data selects it on a
# write to IRQ_ENABLE or in reset, with the select's inverse holding the value.
set enable_load ""
foreach pin {A1 A2 B1 B2} {
  if {[pin_net $enable_next $pin] eq [pin_net $enable3 Q]} {
    set hold_select [pin_net $enable_next [partner_pin $pin]]
  }
}
set load_driver [expect_master [driver_of $hold_select] sg13g2_a21oi_1]
foreach iterm [input_pins $hold_select] {
  set inst [$iterm getInst]
  if {[is_inverter $inst]} {
    set enable_load [pin_net $inst Y]
  }
}
if {$enable_load eq "" || [lsearch -exact [lmap iterm [$load_driver getITerms] { $iterm getNet }] $enable_decode] < 0} {
  error "start_irq: the IRQ_ENABLE write select is not where expected"
}

# Read data bits 4, 16 and 17: the value pin of the a22oi that chooses
# between the register value and the reference data
set pending_copies [signal_copies [pin_net [register u_regs.reference_pending] Q]]
proc read_value_pin {bit} {
  set capture [expect_master [source_gate [register u_axi_slave.rdata\[$bit\]] D] sg13g2_o21ai_1]
  set chooses {}
  foreach pin {A1 A2} {
    set driver [driver_of [pin_net $capture $pin]]
    if {$driver ne "NULL" && [master_of $driver] eq "sg13g2_a22oi_1"} {
      lappend chooses $driver
    }
  }
  if {[llength $chooses] != 1} {
    error "start_irq: rdata\[$bit\] has [llength $chooses] choose gates"
  }
  return [read_value_in [lindex $chooses 0]]
}
proc read_value_in {choose} {
  set pending_nets [dict keys $::pending_copies]
  foreach pin {A1 A2} {
    if {[pin_net $choose $pin] in $pending_nets} {
      return [list $choose [partner_pin $pin]]
    }
  }
  error "start_irq: [$choose getName] pairs no value with the inverse of reference_pending"
}
lassign [read_value_pin 4] value4_gate value4_pin
lassign [read_value_pin 16] value16_gate value16_pin
lassign [read_value_pin 17] value17_gate value17_pin

# Decode of ID, the one input of bit 16's value gate that is no register term
# Every other input there is an a22oi pairing a register bit with its decode.
set value16 [driver_of [pin_net $value16_gate $value16_pin]]
set id_pins {}
foreach iterm [$value16 getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[master_of [driver_of [$iterm getNet]]] ne "sg13g2_a22oi_1"} {
    lappend id_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $id_pins] != 1} {
  error "start_irq: bit 16's value gate [$value16 getName] has [llength $id_pins] inputs that are no register term"
}
set id_pin [lindex $id_pins 0]
set not_id [pin_net $value16 $id_pin]

# Capture start, as it selects the settings into the snapshot
# The snapshot's next state is an a22oi pairing the held value with the
# start's inverse and the setting with the start.
set snapshot [register u_sequencer.mask0_start\[0\]]
set snapshot_next [expect_master [driver_of [pin_net [expect_master [source_gate $snapshot D] sg13g2_inv_*] A]] \
  sg13g2_a22oi_1]
set setting [pin_net [register u_regs.set_mask0_start\[0\]] Q]
set capture_start ""
foreach pin {A1 A2 B1 B2} {
  if {[source_net $snapshot_next $pin] eq $setting} {
    set capture_start [pin_net $snapshot_next [partner_pin $pin]]
  }
}
if {$capture_start eq ""} {
  error "start_irq: the settings snapshot has no capture start"
}
set start_copies [signal_copies $capture_start]

# Core reset, as it clears the stretch of event 0
set stretch0 [register u_sequencer.event_level\[0\]]
set stretch0_next [expect_master [driver_of [pin_net [expect_master [source_gate $stretch0 D] sg13g2_inv_*] A]] \
  sg13g2_o21ai_1]
# The o21ai's B1 is the inverse of the reset, so the reset is polarity 0 here.
set core_reset_copies [signal_copies [pin_net $stretch0_next B1]]

# Term of events 2 and 3 in irq's next state, the pin that bit 4 joins
set irq_pin ""
foreach pin {A1 A2} {
  set term [driver_of [pin_net $irq_next $pin]]
  if {[lsearch -exact [lmap iterm [$term getITerms] { $iterm getNet }] [pin_net $status3 Q]] >= 0} {
    set irq_pin $pin
  }
}
if {$irq_pin eq ""} {
  error "start_irq: irq's next state has no term of event 3"
}

# Flip-flops
# The stretch pair goes to the sequencer group nearest the four stretch pairs
# of release 1.1, and the status and enable bits to the AXI group nearest
# the status and enable registers of the other events.
set stretch_points {}
set register_points {}
foreach bit {0 1 2 3} {
  lappend stretch_points [inst_center [register u_sequencer.event_delayed\[$bit\]]] \
    [inst_center [register u_sequencer.event_level\[$bit\]]]
  lappend register_points [inst_center [register u_regs.irq_status\[$bit\]]] \
    [inst_center [register u_regs.irq_enable\[$bit\]]]
}
set start_delayed [take_spare flop [mean_of $stretch_points] start_delayed {sequencer}]
set start_level [take_spare flop [mean_of $stretch_points] start_level {sequencer}]
set status4 [take_spare flop [mean_of $register_points] irq_status_4 {axi}]
set enable4 [take_spare flop [mean_of $register_points] irq_enable_4 {axi}]

# Take every flip-flop out of reset
# Their asynchronous reset goes to the group's high tie, and each data input
# carries the synchronous reset of the RTL.
foreach flop [list $start_delayed $start_level $status4 $enable4] {
  connect $flop RESET_B [group_tie_high $flop]
}

# Gate of a function: take the nearest spare and wire its pins
# Each pin gets a net, or a list of copies and a polarity, from which the
# copy nearest the chosen spare is taken.
proc place_gate {kind function anchor_nets pins output} {
  set points {}
  foreach net $anchor_nets {
    lappend points [net_center $net]
  }
  set gate [take_spare $kind [mean_of $points] $function]
  foreach {pin source} $pins {
    if {[llength $source] == 2} {
      lassign $source copies polarity
      set source [nearest_copy $copies $polarity [inst_center $gate]]
    }
    connect $gate $pin $source
  }
  return [pin_net_or_new $gate $output $function]
}

# Output net of a spare, made when the output is open
proc pin_net_or_new {gate pin function} {
  set iterm [$gate findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block start_irq_$function]
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
  }
  return [$iterm getNet]
}

# Stretch of the capture start
# The first stage takes the start directly, because the start is already low
# in core reset. The second is (start or first stage) and not reset.
set delayed_q [pin_net_or_new $start_delayed Q start_delayed]
set level_q [pin_net_or_new $start_level Q start_level]
connect $start_delayed D [nearest_copy $start_copies 1 [inst_center $start_delayed]]
set start_any [place_gate nor start_any_n [list $delayed_q] \
  [list A [list $start_copies 1] B $delayed_q] Y]
set level_next [place_gate nor start_level_next [list $start_any] \
  [list A $start_any B [list $core_reset_copies 0]] Y]
connect $start_level D $level_next

# Hold delay on the crossing into IRQ_STATUS
# The stretch's output reaches the status bit through two gates, and the
# 0.35 ns of hold uncertainty between the clocks needs about 0.2 ns more.
# The delay cells are spares spread along the line from the stretch to the
# status bit, each taking the previous one's output. Two buffers and two
# inverter pairs left sign-off 0.11 ns of hold at the fast corner, 0.04 ns
# less than this session reads, so a third buffer gives the margin room.
set crossing_cells {buf inv inv buf inv inv buf}
set crossing $level_q
set from [inst_center $start_level]
set to [inst_center $status4]
set step 0
foreach kind $crossing_cells {
  incr step
  set fraction [expr {double($step) / ([llength $crossing_cells] + 1)}]
  set point [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
    [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
  set cell [take_spare $kind $point start_crossing_$step]
  connect $cell A $crossing
  set crossing [pin_net_or_new $cell [expr {$kind eq "buf" ? "X" : "Y"}] start_crossing_$step]
}

# Status bit: set by the event, cleared by a write of 1 with strobe 0
set status_q [pin_net_or_new $status4 Q irq_status_4]
set write_data [place_gate nand status_write_data_n [list $status_write $data4] \
  [list A $status_write B $data4] Y]
set write_data_high [place_gate inv status_write_data [list $write_data] [list A $write_data] Y]
set keep [place_gate nand status_keep [list $write_data_high] \
  [list A $write_data_high B [list $strobe_copies 1]] Y]
set status_hold [place_gate aoi status_next_n [list $keep $crossing $status_q] \
  [list A1 $status_q A2 $keep B1 $crossing] Y]
set status_next_net [place_gate nor status_next [list $status_hold] \
  [list A [list $axi_reset_copies 1] B $status_hold] Y]
connect $status4 D $status_next_net

# Enable bit: written under strobe 0, held otherwise, cleared in reset
# The load select of the other enable bits is high on a write to IRQ_ENABLE
# and in reset, so the merged data is forced low in reset.
set enable_q [pin_net_or_new $enable4 Q irq_enable_4]
set merged [place_gate mux enable_merged [list $data4 $enable_q] \
  [list A0 $enable_q A1 $data4 S [list $strobe_copies 1]] X]
set merged_low [place_gate inv enable_merged_n [list $merged] [list A $merged] Y]
set cleared [place_gate nor enable_cleared [list $merged_low] \
  [list A $merged_low B [list $axi_reset_copies 1]] Y]
set enable_next_net [place_gate mux enable_next [list $enable_load $cleared] \
  [list A0 $enable_q A1 $cleared S $enable_load] X]
connect $enable4 D $enable_next_net

# Read-back of both bits into read data bit 4
set old_value4 [pin_net $value4_gate $value4_pin]
set read_status [place_gate aoi read_status_n [list $status_decode $old_value4] \
  [list A1 $status_decode A2 $status_q B1 $old_value4] Y]
set read_enable [place_gate nand read_enable_n [list $enable_decode] \
  [list A $enable_decode B $enable_q] Y]
set value4 [place_gate nand read_value_4 [list $read_status $read_enable] \
  [list A $read_status B $read_enable] Y]
connect $value4_gate $value4_pin $value4

# Bit 4's term in irq's next state, beside the term of events 2 and 3
set events23 [pin_net $irq_next $irq_pin]
set events23_high [place_gate inv irq_events_high [list $events23] [list A $events23] Y]
set irq_term [place_gate aoi irq_events_n [list $events23_high] \
  [list A1 $status_q A2 $enable_q B1 $events23_high] Y]
connect $irq_next $irq_pin $irq_term

# Version 2 in ID: bit 16 loses the ID term, bit 17 gains it
set value16 [driver_of [pin_net $value16_gate $value16_pin]]
connect $value16 $id_pin [nearest_tie_high [inst_center $value16] read_value_16_tie]
set old_value17 [pin_net $value17_gate $value17_pin]
set value17_low [place_gate inv read_value_17_n [list $old_value17] [list A $old_value17] Y]
set value17 [place_gate nand read_value_17 [list $value17_low $not_id] \
  [list A $value17_low B $not_id] Y]
connect $value17_gate $value17_pin $value17

# Scan

# Clock port that a register's clock comes from, through buffers and gates
proc clock_port {inst} {
  set net [pin_net $inst CLK]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set net [pin_net $driver [expr {[$driver findITerm GATE] ne "NULL" ? "CLK" : "A"}]]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Scan inputs that a net reaches through buffers and inverter pairs
proc scan_loads {net} {
  set found {}
  set queue [list $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {!$polarity} {
          error "start_irq: [$inst getName] shifts an inverted value"
        }
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend queue [pin_net $inst X] $polarity
      } elseif {[is_inverter $inst]} {
        lappend queue [pin_net $inst Y] [expr {!$polarity}]
      }
    }
  }
  return $found
}

# Join a flip-flop to its domain's chain in front of the nearest chain member
# It takes that member's scan input and scan enable, and the member then
# shifts from it.
proc join_chain {flop} {
  set port [clock_port $flop]
  set best NULL
  foreach inst $::chain_members {
    if {[clock_port $inst] ne $port} continue
    set gap [distance [inst_center $inst] [inst_center $flop]]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  connect $flop SCD [pin_net $best SCD]
  connect $flop SCE [pin_net $best SCE]
  connect $best SCD [pin_net $flop Q]
  lappend ::chain_members $flop
  puts "start_irq: [$flop getName] joins the $port chain in front of [$best getName], [microns $best_gap] um away"
}

# Follow each chain from its scan input and count its flip-flops
proc trace_chains {} {
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set port ""
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] != 1} break
      set flop [[lindex $next 0] getInst]
      if {$count == 0} {
        set port [clock_port $flop]
      }
      incr count
      set net [pin_net $flop Q]
    }
    if {[llength $next] > 1} {
      error "start_irq: chain $chain forks after $count flip-flops"
    }
    lappend lengths $chain $port $count
  }
  return $lengths
}

# Chain members of release 1.1: flip-flops whose scan input is driven
set chain_members {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  lappend chain_members $inst
}
set lengths_before [trace_chains]
foreach flop [list $start_delayed $start_level $status4 $enable4] {
  join_chain $flop
}
set lengths_after [trace_chains]

# Write the chain lengths and the spares used, for the checks of the revision
set channel [open $out/chains.txt w]
set total 0
foreach {chain port count} $lengths_after {
  puts $channel "scan: chain $chain on $port holds $count flip-flops"
  set total [expr {$total + $count}]
}
puts $channel "scan: $total flip-flops in 8 chains"
close $channel
foreach {chain port count} $lengths_before {
  puts "start_irq: chain $chain on $port held $count flip-flops, now [lindex $lengths_after [expr {$chain * 3 + 2}]]"
}
set channel [open $out/used_spares.txt w]
puts $channel "# generated by flow/start_irq.tcl"
foreach {name function} $spare_functions {
  puts $channel "$name $function"
}
close $channel
puts "start_irq: [llength $used_spares] spares used, [dict size $touched_nets] nets touched"

# New paths, as a name and the arguments that select them
proc pin_of {inst pin} {
  return "[$inst getName]/$pin"
}
set new_flops [list $start_delayed $start_level $status4 $enable4]
set successors {}
foreach flop $new_flops {
  foreach iterm [scan_loads [pin_net $flop Q]] {
    if {[$iterm getInst] ni $new_flops} {
      lappend successors [$iterm getInst]
    }
  }
}
set new_paths [list \
  start_delayed  [list -to [pin_of $start_delayed D]] \
  start_level    [list -to [pin_of $start_level D]] \
  crossing       [list -from [pin_of $start_level CLK] -to [pin_of $status4 D]] \
  irq_status_4   [list -to [pin_of $status4 D]] \
  irq_enable_4   [list -to [pin_of $enable4 D]] \
  read_data_4    [list -through [pin_of [driver_of $value4] Y] \
                   -to [pin_of [register u_axi_slave.rdata\[4\]] D]] \
  read_data_16   [list -through [pin_of $value16 Y] -to [pin_of [register u_axi_slave.rdata\[16\]] D]] \
  read_data_17   [list -through [pin_of [driver_of $value17] Y] -to [pin_of [register u_axi_slave.rdata\[17\]] D]] \
  irq            [list -through [pin_of [driver_of $irq_term] Y] -to [pin_of $irq_register D]]]
foreach flop [concat $new_flops $successors] {
  lappend new_paths scan_[$flop getName] [list -to [pin_of $flop SCD]]
}
set channel [open $out/new_paths.txt w]
foreach {name selection} $new_paths {
  puts $channel [list $name $selection]
}
close $channel

# Time the new paths before routing
estimate_parasitics -placement
report_new_paths start_irq_placed $new_paths $out/new_paths_placed.rpt
write_db $out/chest.start_irq.connected.odb

# Route the touched nets again
# Their old wires are removed, and the router's incremental passes route them
# around the wires that stay.
# A tie net whose loads all moved keeps only its driver, so its guides go too.
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
    puts "start_irq: [$net getName] has no load left"
  }
}
set congestion $out/congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
set edges 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set edges [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "start_irq: global route overflow in $edges gcells"
if {$edges > 0} {
  error "start_irq: global routing overflows, see $congestion"
}
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas and router markers
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "start_irq: $antennas antenna violations"
drt::check_drc -output_file $out/drc.rpt
set channel [open $out/drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "start_irq: $markers router violations"
if {$antennas > 0 || $markers > 0} {
  error "start_irq: routing is not clean, see $out"
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Save before extraction, which drops the router's patches
write_db $out/chest.start_irq.odb
write_def $out/chest.start_irq.def
write_verilog -remove_cells {sg13g2_fill_*} $out/chest.start_irq.v

# Write the spare mapping: function, spare, group, the release 1.1 nets that
# it taps and drives, and the routed length of its output net
proc is_new_net {net} {
  return [regexp {^(start_irq_|spare_)} [$net getName]]
}
set channel [open $out/spare_mapping.csv w]
puts $channel "# generated by flow/start_irq.tcl"
puts $channel "function,spare,group,taps,drives,output_wire_um"
foreach {name function} $spare_functions {
  set inst [$block findInst $name]
  regexp {^(spare_[a-z]+_\d+)_} $name -> group
  set taps {}
  set output NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set output $net
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![is_new_net $net]} {
      lappend taps "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  set drives {}
  foreach iterm [input_pins $output] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend drives "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set length [expr {[$output getWire] eq "NULL" ? 0 : [[$output getWire] getLength]}]
  puts $channel [string map {\\ ""} [join [list $function $name $group [join $taps " "] [join $drives " "] [microns $length]] ,]]
}
close $channel
set length_after [wire_length]
puts [format "start_irq: signal wire %.1f um before, %.1f um after, %+.1f um" $length_before $length_after \
  [expr {$length_after - $length_before}]]

# Time the routed revision on extracted wires
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
use_kit_cut_resistances
extract_for_timing $rules
check_clocks start_irq
report_slack start_irq $out/timing.rpt
report_new_paths start_irq_routed $new_paths $out/new_paths_routed.rpt
