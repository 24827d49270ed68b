source [file join [file dirname [info script]] common.tcl]
load_stage 3_4_repair
set block [ord::get_db_block]
set dbu [$block getDefUnits]

read_constraints $func_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# CONTROLLER PLACEMENT
proc sink_locations {domain} {
  set xs {}
  set ys {}
  foreach iterm [domain_sinks $domain] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [lsort -integer $xs] [lsort -integer $ys]]
}

# A controller's cells move together with the logic that feeds only them: synthesis flattens that logic out
# of the controller's name, and left behind it would drive a long wire from a small gate.
proc private_fanin {members levels} {
  set inside {}
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set added {}
  set frontier $members
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $inside [$source getName]] || [$master isBlock] || [$master isSequential]
            || [string match sg13g2_tie* [$master getName]]} {
          continue
        }
        set private 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
              set private 0
            }
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set private 0
          }
        }
        if {$private} {
          dict set inside [$source getName] 1
          lappend added $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $added
}

proc move_cells {pattern x y} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    fail "no cells match $pattern"
  }
  set fanin [private_fanin $members $::controller_fanin_levels]
  foreach inst [concat $members $fanin] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "$pattern: [llength $members] cells and [llength $fanin] cells of their own fan-in moved"
  return [llength $members]
}

# Controller B sits at the centroid of the clk_est sinks, which span the die.
lassign [sink_locations clk_est] xs ys
set sum_x 0.0
set sum_y 0.0
foreach x $xs y $ys {
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set est_x [expr {round($sum_x / [llength $xs])}]
set est_y [expr {round($sum_y / [llength $ys])}]
move_cells u_occ_est.* $est_x $est_y
puts [format "controller B at %.1f %.1f, centroid of %d sinks" [expr {double($est_x) / $dbu}] [expr {double($est_y) / $dbu}] [llength $xs]]

# Controller A sits at the north-east corner of the clk_smp logic, near scan_clk. The 90th percentile keeps a
# few far sinks from pulling it out of the logic.
lassign [sink_locations clk_smp] xs ys
set corner_index [expr {int(0.9 * ([llength $xs] - 1))}]
set smp_x [lindex $xs $corner_index]
set smp_y [lindex $ys $corner_index]
move_cells u_occ_smp.* $smp_x $smp_y
puts [format "controller A at %.1f %.1f" [expr {double($smp_x) / $dbu}] [expr {double($smp_y) / $dbu}]]

# READ DATA REGISTERS
# The placer put the apb_prdata registers beside CIR store B, up to a millimetre from their pins, so each one
# moves into a strip along the east edge beside its own pin. The strip is found from the pins themselves.
set read_pins {}
foreach bterm [$block getBTerms] {
  if {[string match $read_data_ports [$bterm getName]]} {
    lappend read_pins $bterm
  }
}
if {[llength $read_pins] != $read_data_width} {
  fail "[llength $read_pins] ports match $read_data_ports, expected $read_data_width"
}
set pin_ys [lmap bterm $read_pins {[$bterm getBBox] yCenter}]
set core [$block getCoreArea]
set region_x0 [expr {[$core xMax] - round($read_data_region_width * $dbu)}]
set region_y0 [expr {[tcl::mathfunc::min {*}$pin_ys] - round($read_data_region_margin * $dbu)}]
set region_y1 [expr {[tcl::mathfunc::max {*}$pin_ys] + round($read_data_region_margin * $dbu)}]
puts [format "read data region %.1f %.1f to %.1f %.1f um" [expr {double($region_x0) / $dbu}] [expr {double($region_y0) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double($region_y1) / $dbu}]]
set read_registers 0
set read_data_registers {}
foreach bterm $read_pins {
  # Through the output buffer that repair put at the pin, if there is one.
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
    fail "no register drives [$bterm getName]"
  }
  set register [$driver getInst]
  lappend read_data_registers $register
  set x [expr {$region_x0 + ($read_registers % 2) * round(0.5 * $read_data_region_width * $dbu)}]
  set y [expr {[[$bterm getBBox] yCenter]}]
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  incr read_registers
}

# A register's output that also feeds a scan input outside the strip takes that load behind a buffer beside it,
# since the far load split the output's rise from its fall (apb_prdata[31], 0.038 ns at the slow corner in c38)
# and the hand-off model carries one arc per output.
set scan_buffers 0
foreach register $read_data_registers {
  set output [$register findITerm Q]
  set far {}
  foreach iterm [[$output getNet] getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $output || [lsearch -exact $read_data_registers $inst] >= 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    lappend far "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $far] == 0} {
    continue
  }
  lassign [$register getLocation] x y
  insert_buffer -net [sta::find_net [[$output getNet] getName]] -load_pins [lmap name $far {sta::find_pin $name}] -buffer_cell $read_data_scan_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name read_data_scan_buffer$scan_buffers \
    -net_name read_data_scan_net$scan_buffers
  incr scan_buffers
}
puts "read data scan loads behind a buffer: $scan_buffers"
detailed_placement
foreach register $read_data_registers {
  lassign [$register getLocation] x y
  if {$x < $region_x0 || $y < $region_y0 || $y > $region_y1} {
    fail "[$register getName] legalized outside the read data region, at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
  }
}
puts "read data registers placed in the region: $read_registers"

# APB ROOT
# The APB switch and the pclk multiplexer go to the median of the pclk sinks, most of which lie along the east
# edge. Left to the placer they sat near the die's middle, 1.2 mm from the pclk pin and the read data registers.
lassign [sink_locations pclk] xs ys
set pclk_root_x [lindex $xs [expr {[llength $xs] / 2}]]
set pclk_root_y [lindex $ys [expr {[llength $ys] / 2}]]
move_cells u_pclk_switch.* $pclk_root_x $pclk_root_y
move_cells u_pclk_mux.* $pclk_root_x $pclk_root_y
puts [format "APB root at %.1f %.1f" [expr {double($pclk_root_x) / $dbu}] [expr {double($pclk_root_y) / $dbu}]]

# Each fast clock port drives its controller's own flops as well as the multiplexers, so a buffer beside the
# controller takes the long port wire and gives those flops a driven clock.
foreach {port x y} [list clk_smp $smp_x $smp_y clk_est $est_x $est_y] {
  insert_buffer -net [get_nets $port] -buffer_cell $port_clock_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${port}_port_buffer
}

# pclk reaches the APB root switch's functional flops and gate, and sign-off wants a buffer at every switching
# clock port, so a buffer beside the switch takes the port wire as well.
set pclk_xs {}
set pclk_ys {}
foreach iterm [[$block findNet pclk] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend pclk_xs $x
    lappend pclk_ys $y
  }
}
if {[llength $pclk_xs] == 0} {
  fail "pclk drives no cell"
}
set pclk_x [expr {round(([tcl::mathfunc::min {*}$pclk_xs] + [tcl::mathfunc::max {*}$pclk_xs]) / 2.0)}]
set pclk_y [expr {round(([tcl::mathfunc::min {*}$pclk_ys] + [tcl::mathfunc::max {*}$pclk_ys]) / 2.0)}]
insert_buffer -net [get_nets pclk] -buffer_cell $port_clock_buffer \
  -location [list [expr {double($pclk_x) / $dbu}] [expr {double($pclk_y) / $dbu}]] -buffer_name pclk_port_buffer

# RESET TREES
# Built before the clock trees, so that the synchronizers that move to their sinks are clocked where they stand.
source [file join [file dirname [info script]] resets.tcl]

check_placement -verbose -report_file_name [file join $report_dir resets_placement.rpt]
report_reset_paths resets
report_reset_buffers resets
report_cell_count resets
save_stage 4_0_resets
