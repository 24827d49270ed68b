source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_pdn

read_constraints $func_sdc
check_constraints
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SRAM READ REGISTERS
# An SRAM read takes 6.8 ns of the 8.3 ns clk_est period at the slow corner, which leaves too little for a wire
# across the die. The placer still pulls the registers that capture SRAM outputs towards their many loads, so
# each one, with the gates between it and the pin, is put beside its output pin. The wire then lies on the
# register's output, where the slack is.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set chain {}
      set inst [$load getInst]
      for {set depth 0} {$depth < $sram_register_depth} {incr depth} {
        lappend chain $inst
        if {[[$inst getMaster] isSequential]} {
          break
        }
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
        set next [lmap iterm [[lindex $outputs 0] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $outputs] != 1 || [llength $next] != 1} {
          set chain {}
          break
        }
        set inst [lindex $next 0]
      }
      if {[llength $chain] == 0 || ![[[lindex $chain end] getMaster] isSequential]} {
        continue
      }
      foreach cell $chain {
        set box [$macro getBBox]
        set side [expr {2 * $y > [$box yMin] + [$box yMax] ? 1 : -1}]
        $cell setLocation $x [expr {round($y + $side * $sram_register_offset * [$block getDefUnits])}]
        incr moved
      }
    }
  }
}
puts "SRAM read registers and their gates moved beside the pins: $moved cells"

estimate_parasitics -placement
report_timing_summary place
report_cell_count place
save_stage 3_1_place
