# Tsavorite-RGE repair on the routed layout

# Read the routed wires, extracted beforehand in a session of their own
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set_propagated_clock [all_clocks]

# Restrict the cells as the flow's repair stages do. This session starts
# without it, and the repair then chose probec_p_8, whose pins lie on met5.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(RGE_ROOT)/flow/eco_common.tcl
set block [ord::get_db_block]
utl::info FLW 970 "Routed layout: [count_violations]."

# Pins over the slew limit, read from a report on the extracted wires
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The next stronger cell of the same function that the flow may use
proc stronger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      set name [$other getName]
      if {[regexp "^${family}_(\\d+)\$" $name -> other_drive] && $other_drive > $drive
          && [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0
          && ($best eq "" || $other_drive < $best_drive)} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Repair slew on the extracted wires first, by giving each driver of a
# violating net the next stronger cell of its function. A resized cell keeps
# its net's extracted parasitics, so the timer judges the result on the real
# wires. The resizer's repair_design sees no extracted wires (EST-0027: it
# falls back to wire-load models) and mended only 30 of 64 violations on
# route-ch3-4's routed layout, so it only follows for what sizing leaves.
#
# Sign-off's extraction read up to 1.27 times the slew of this one on
# route-ch3-9 (1.124 against 0.885 ns on a buf_12 driving 1,930 um), so the
# sizing works to 0.78 ns to hold the limit of 1.0 ns there.
eco_begin
set_max_transition 0.78 [current_design]
for {set round 1} {$round <= 6} {incr round} {
  set drivers {}
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [sta::sta_to_db_inst $cell] $cell
    }
  }
  set resized 0
  dict for {inst cell} $drivers {
    set stronger [stronger_master [[$inst getMaster] getName]]
    if {$stronger ne ""} {
      replace_cell $cell $stronger
      incr resized
    }
  }
  utl::info FLW 973 "Slew round $round: [dict size $drivers] drivers of violating nets, $resized resized;\
    [sta::max_slew_violation_count] violations left."
  if {$resized == 0 || [sta::max_slew_violation_count] == 0} {
    break
  }
}
# A net that stays over the limit with its driver at the strongest size
# is limited by its own wire (route-ch3-5: a buf_4 driving 400 um to one
# nand2 input at 1.80 ns). A buf_8 halfway between the driver and its
# loads takes the loads over, so that each half carries half the wire.
set split 0
set split_nets {}
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set split_nets [get_full_name $net] $net
  }
}
# Each net once, from the list taken before any buffer goes in
dict for {net_name net} $split_nets {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend loads $load
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $loads]} {
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($dx + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
  set y [expr {($dy + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
  insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
    -buffer_name "slew_split_$split" -net_name "slew_split_${split}_net"
  incr split
}
utl::info FLW 979 "Put $split buffers halfway along nets that stayed over the slew limit."

# A routed clock pin over the slew bound: with CLOCK_PIN_REPAIR = buffer
# (the tree of release 1.1) its flops get a clock buffer; with stop, the
# flow stops, so that the cause goes back to the tree stage.
if {$::env(CLOCK_PIN_REPAIR) eq "buffer"} {
  # Buffer the flops of a clock net whose routed wire holds their clock pins
  # over the bound at ss_100C_1v60. The limit is 150 ps at tt_025C_1v80, and
  # on route-ch3-9 the tt slew at a clock pin was at most 0.665 times the ss
  # slew, so 0.22 ns holds about 146 ps. There a gate clone's wire to four
  # flops came out of the router at 437 um (149 um in route-ch3-8), with
  # 256 ps at tt. Only the gate's output net changes, so the long branch
  # wires into the gates keep their routes.
  set clock_pin_slew 0.22
  set clock_nets {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_pin_slew} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set clock_nets [get_full_name $net] $net
      }
    }
  }
  set clock_buffers 0
  dict for {net_name net} $clock_nets {
    set loads {}
    set xs {}
    set ys {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        continue
      }
      lappend loads $load
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $x $y] \
      -buffer_name "clock_pin_buffer_$clock_buffers" -net_name "clock_pin_buffer_${clock_buffers}_net"
    incr clock_buffers
  }
  utl::info FLW 980 "Put $clock_buffers clock buffers in front of the flops of clock nets over $clock_pin_slew ns."
} elseif {$::env(CLOCK_PIN_REPAIR) eq "stop"} {
  # No clock buffer goes in here. The tree stage sizes every leaf net so that
  # its routed clock-pin slew holds the limit (150 ps at tt_025C_1v80) with
  # the router's detours, and a routed clock pin over the bound at
  # ss_100C_1v60 stops the flow, so that the cause goes back to the tree
  # stage. On route-ch3-9 the tt slew at a clock pin was at most 0.665 times
  # the ss slew, so 0.22 ns at ss holds about 146 ps at tt.
  set clock_pin_slew 0.22
  set over {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_pin_slew} {
      lappend over "[get_full_name $pin] [format %.3f $slew] ns"
    }
  }
  if {[llength $over]} {
    foreach line [lrange $over 0 19] {
      utl::warn FLW 991 "Routed clock pin over $clock_pin_slew ns at ss_100C_1v60: $line."
    }
    utl::error FLW 992 "[llength $over] routed clock pins over $clock_pin_slew ns at ss_100C_1v60; the tree stage must size their leaf nets."
  }
  utl::info FLW 993 "Every routed register clock pin within $clock_pin_slew ns at ss_100C_1v60."
} else {
  utl::error FLW 994 "CLOCK_PIN_REPAIR is $::env(CLOCK_PIN_REPAIR), not buffer or stop."
}

set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 10
utl::info FLW 974 "After the resizer's repair: [count_violations]."

# Mend hold on the extracted wires. The flow's margin of 0.1 ns at the
# tree and global routing did not reach the routed layout: route-ch3-4
# missed hold by up to 0.112 ns in the dispatcher at sign-off.
#
# The shift mode times every data port against the mean scan_clk arrival,
# and the implementation constraints give that budget to the scan ports
# alone. route-ch3-9 missed output hold in shift at ff_n40C_1v95 by 3 ps on
# three ring outputs, so the hold repair takes the shift mode's port
# budgets too.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -min 0.0 -add_delay [get_ports {pkt_in_tdata[*] pkt_in_tkeep[*] pkt_in_tvalid
  pkt_in_tlast pkt_out_tready ts_time[*] ts_tx_epoch ring_in_data[*] ring_in_valid ring_in_sof}]
set_output_delay {*}$scan_clock -min 0.0 -add_delay [get_ports {pkt_in_tready pkt_out_tdata[*] pkt_out_tvalid
  pkt_out_tlast ring_out_data[*] ring_out_valid ring_out_sof}]
utl::info FLW 981 "Shift mode port budgets added: [count_violations]."
repair_timing -hold -hold_margin 0.08
utl::info FLW 976 "After hold repair: [count_violations]."

# A long wire into an SRAM input that the diodes could not mend gets a
# buffer beside the pin, which leaves a short wire on the macro's gate.
set antenna_report $::env(REPORTS_DIR)/eco_antennas_before.log
check_antennas -report_file $antenna_report
set source [open $antenna_report]
set buffered 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((sky130_sram_\S+)\)} $line -> inst_name pin_name -]} {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y - [$macro yMin] / double($dbu) < [$macro yMax] / double($dbu) - $y} {
      set y [expr {[$macro yMin] / double($dbu) - $::env(MACRO_HALO) - 3.0}]
    } else {
      set y [expr {[$macro yMax] / double($dbu) + $::env(MACRO_HALO) + 3.0}]
    }
    insert_buffer -load_pins [get_pins "[$inst getName]/$pin_name"] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list $x $y] -buffer_name "antenna_buffer_$buffered" -net_name "antenna_buffer_${buffered}_net"
    incr buffered
  }
}
close $source
utl::info FLW 971 "Put $buffered buffers beside SRAM inputs with antenna violations."

# Legalize the new and resized cells, and route what they touch
eco_finish $::env(REPORTS_DIR)/5_eco_drc.rpt
