source [file join [file dirname [info script]] eco_common.tcl]

read_views
read_timing_views
read_db $start_database
set block [ord::get_db_block]
set db [ord::get_db]

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already; the ECO starts from release 1.0's final database"
  }
  return [odb::dbNet_create $block $name]
}

proc new_cell {name master connections} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    fail "instance $name exists already; the ECO starts from release 1.0's final database"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Nets that carry the reset pin: the pin's own net and the outputs of the buffers and delay cells below it.
# The switch takes the one that reaches nearest to the multiplexer, so that its new branch stays short.
proc reset_copy {port x y} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set best ""
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [lindex $best 1]
}

# INSERTION
set scan_mode [[$block findBTerm scan_mode] getNet]
set inserted {}
set lines {}
foreach {prefix mux_name reset_port} $eco_roots {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    fail "no root multiplexer $mux_name"
  }
  set func_clock [[$mux findITerm A0] getNet]
  set test_clock [[$mux findITerm A1] getNet]
  if {[[$mux findITerm S] getNet] ne $scan_mode} {
    fail "$mux_name/S is not on scan_mode"
  }
  lassign [$mux getLocation] mux_x mux_y
  set reset [reset_copy $reset_port $mux_x $mux_y]

  set func_off_next [new_net $prefix.func_off_next]
  set func_off_stage1 [new_net $prefix.func_off_stage1]
  set func_off_stage2 [new_net $prefix.func_off_stage2]
  set func_on [new_net $prefix.func_on]
  set func_clear_n [new_net $prefix.func_clear_n]
  set test_on_stage1 [new_net $prefix.test_on_stage1]
  set test_on [new_net $prefix.test_on_stage2]
  set tie_low [new_net $prefix.tie_low]
  set func_gated [new_net $prefix.func_gated_clk]
  set test_gated [new_net $prefix.test_gated_clk]
  $func_gated setSigType CLOCK
  $test_gated setSigType CLOCK

  # FUNCTIONAL SIDE
  set cells {}
  lappend cells [new_cell $prefix.func_off_or $eco_or_master [list A $scan_mode B $test_on X $func_off_next]]
  lappend cells [new_cell $prefix.func_clear_or $eco_or_master [list A $reset B $scan_mode X $func_clear_n]]
  lappend cells [new_cell $prefix.func_off_stage1_reg $eco_flop_master \
    [list CLK $func_clock D $func_off_next Q $func_off_stage1 RESET_B $func_clear_n]]
  lappend cells [new_cell $prefix.func_off_stage2_reg $eco_flop_master \
    [list CLK $func_clock D $func_off_stage1 Q $func_off_stage2 RESET_B $func_clear_n]]
  lappend cells [new_cell $prefix.func_on_inv $eco_inverter_master [list A $func_off_stage2 Y $func_on]]

  # TEST SIDE
  lappend cells [new_cell $prefix.test_on_stage1_reg $eco_flop_master \
    [list CLK $test_clock D $func_off_stage2 Q $test_on_stage1 RESET_B $scan_mode]]
  lappend cells [new_cell $prefix.test_on_stage2_reg $eco_flop_master \
    [list CLK $test_clock D $test_on_stage1 Q $test_on RESET_B $scan_mode]]

  # GATES
  lappend cells [new_cell $prefix.tie_cell $eco_tie_master [list L_LO $tie_low]]
  lappend cells [new_cell $prefix.u_func_gate.u_cell $eco_gate_master \
    [list CLK $func_clock GATE $func_on SCE $tie_low GCLK $func_gated]]
  lappend cells [new_cell $prefix.u_test_gate.u_cell $eco_gate_master \
    [list CLK $test_clock GATE $test_on SCE $tie_low GCLK $test_gated]]

  # ROOT MULTIPLEXER
  reconnect $mux A0 $func_gated
  reconnect $mux A1 $test_gated
  reconnect $mux S $test_on

  dict set inserted $prefix [list $mux $cells]
  lappend lines "$prefix at $mux_name ([um $mux_x], [um $mux_y])"
  lappend lines "  functional clock [$func_clock getName], test clock [$test_clock getName]"
  lappend lines "  reset $reset_port taken from net [$reset getName], scan_mode from net [$scan_mode getName]"
  foreach cell $cells {
    set pins {}
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    lappend lines [format "  %-40s %-16s %s" [$cell getName] [[$cell getMaster] getName] [join $pins " "]]
  }
  set pins {}
  foreach pin {A0 A1 S X} {
    lappend pins "$pin=[[[$mux findITerm $pin] getNet] getName]"
  }
  lappend lines [format "  %-40s %-16s %s" $mux_name [[$mux getMaster] getName] [join $pins " "]]
}
connect_supplies
write_lines 1_insert.rpt $lines
puts [join $lines \n]
save_stage 1_insert

# PLACEMENT BESIDE EACH MULTIPLEXER
# The gates that drive the multiplexer go nearest to it, then the select flop and the rest of the switch.
set placement_order {u_func_gate.u_cell u_test_gate.u_cell tie_cell test_on_stage2_reg func_on_inv func_off_or
  func_off_stage2_reg func_off_stage1_reg test_on_stage1_reg func_clear_or}
foreach {prefix mux_name reset_port} $eco_roots {
  lassign [dict get $inserted $prefix] mux cells
  set ordered {}
  foreach name $placement_order {
    lappend ordered [$block findInst $prefix.$name]
  }
  set box [$mux getBBox]
  place_near $ordered [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set added_fillers [refill place]
check_placement -verbose -report_file_name [file join $report_dir 2_place_placement.rpt]

lassign [compare_with_start] comparison start_db
set moved [dict get $comparison moved]
set removed [dict get $comparison removed]
if {[llength $moved] > 0 || [llength $removed] > 0} {
  fail "[llength $moved] cells of 1.0 moved and [llength $removed] removed: [lrange [concat $moved $removed] 0 9]"
}

set lines [list "cells placed: [llength [eco_instances]]"]
lappend lines {*}[placed_lines [eco_instances]]
lappend lines "fillers removed: [llength $removed_fillers]"
lappend lines {*}[filler_lines]
lappend lines "fillers added: $added_fillers"
lappend lines "cells of 1.0 moved or removed, fillers aside: 0"
write_lines 2_place.rpt $lines
puts [join $lines \n]
save_stage 2_place
