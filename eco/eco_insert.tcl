source [file join [file dirname [info script]] eco_common.tcl]
package require json

read_views
read_db $start_database
set block [ord::get_db_block]
set db [ord::get_db]
set touched {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in release 2.0's final database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already; the ECO starts from release 2.0's final database"
  }
  return [odb::dbNet_create $block $name]
}

proc new_cell {name master connections} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    fail "instance $name exists already; the ECO starts from release 2.0's final database"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Instances whose outputs reach nothing but antenna diodes, flops and macros aside.
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $inst] || [$master getName] eq $::antenna_diode} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne $::antenna_diode} {
          set used 1
        }
      }
    }
    if {$outputs > 0 && !$used} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

set removed_cells {}
proc remove_cell {inst why} {
  lassign [$inst getLocation] x y
  lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $why]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

set dead_before [dead_cells]

# SEQUENCER
# The waiting-start registers and the drop toggle take their next state from the patch's gates, and the two
# new counters and the newest start's abort flag join them as scan flops on the same clock, reset and scan
# enable as start_pending.
set start_pending [find_inst u_sequencer.start_pending_reg]
set sequencer_clock [pin_net $start_pending CLK]
set sequencer_reset [pin_net $start_pending RESET_B]
set sequencer_scan_enable [pin_net $start_pending SCE]

# A new flop takes the lightest clock leaf among the siblings of a neighbour's leaf, or among their cousins if
# the siblings are full, so that no leaf passes the fanout limit and the new sink sits at the leaves' common
# insertion delay.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}
proc child_nets {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend children [pin_net $inst X]
    }
  }
  return $children
}
set added_leaves {}
proc leaf_for {neighbour} {
  set leaf [pin_net $neighbour CLK]
  set leaf_buffer [[net_driver $leaf] getInst]
  set parent [pin_net $leaf_buffer A]
  set grandparent [pin_net [[net_driver $parent] getInst] A]
  set cousins [concat {*}[lmap net [child_nets $grandparent] {child_nets $net}]]
  foreach candidates [list [concat $::added_leaves [child_nets $parent]] $cousins] {
    set best ""
    foreach net $candidates {
      set count [sink_count $net]
      if {$count < $::eco_max_fanout && ($best eq "" || $count < [lindex $best 0])} {
        set best [list $count $net]
      }
    }
    if {$best ne ""} {
      return [lindex $best 1]
    }
  }
  # Every leaf is full: a new leaf buffer of the same size hangs from the parent, or from the grandparent,
  # whichever has room, beside the neighbour.
  foreach ancestor [list $parent $grandparent] {
    if {[sink_count $ancestor] < $::eco_max_fanout} {
      set index [expr {[llength $::added_leaves] + 1}]
      set net [new_net "${::eco_prefix}clk_leaf_${index}_net"]
      $net setSigType CLOCK
      set buffer [new_cell "${::eco_prefix}clk_leaf_$index" [[$leaf_buffer getMaster] getName] [list A $ancestor X $net]]
      dict set ::touched [$ancestor getName] 1
      lappend ::added_leaves $net
      lappend ::clock_lines "[$buffer getName] on [$ancestor getName], beside [$neighbour getName]"
      lassign [$neighbour getLocation] x y
      place_near [list $buffer] $x $y
      return $net
    }
  }
  fail "no clock leaf near [$neighbour getName] has room for a new sink, nor its parent or grandparent"
}

set clock_lines {}
proc new_flop {name neighbour reset scan_enable} {
  regsub {_reg$} $name {} q_name
  set q [new_net $q_name]
  set leaf [leaf_for $neighbour]
  set flop [new_cell $name $::eco_flop_master [list CLK $leaf RESET_B $reset SCE $scan_enable Q $q]]
  dict set ::touched [$leaf getName] 1
  lappend ::clock_lines "$name on [$leaf getName], now [sink_count $leaf] sinks"
  return $flop
}

# A group of new flops follows a neighbour in its chain.
set chain_lines {}
proc join_chain {anchor flops} {
  set anchor_q [pin_net $anchor Q]
  set successor ""
  foreach iterm [$anchor_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set successor $iterm
    }
  }
  if {$successor eq ""} {
    fail "[$anchor getName] has no chain successor"
  }
  set previous $anchor_q
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [pin_net $flop Q]
  }
  lappend ::chain_lines "[[$successor getInst] getName]/SCD: [$anchor_q getName] -> [$previous getName], after [join [lmap flop $flops {$flop getName}] {, }]"
  reconnect $successor $previous
}

set new_flops {}
foreach name $sequencer_registers {
  lappend new_flops [new_flop $name $start_pending $sequencer_reset $sequencer_scan_enable]
}
lassign $new_flops starts_behind_0 starts_behind_1 newest_aborted

# The patch's ports, each on the 2.0 net or register pin of the same meaning
set port_nets [dict create]
foreach bit {0 1 2 3} {
  dict set port_nets "state\[$bit\]" [pin_net [find_inst "u_sequencer.state\\\[$bit\\\]_reg"] Q]
}
dict set port_nets outcome_aborted [pin_net [find_inst "u_sequencer.outcome\\\[4\\\]_reg"] Q]
dict set port_nets entry_valid [pin_net [find_inst u_store_writer.entry_valid_reg] Q]
dict set port_nets entry_first [pin_net [find_inst u_store_writer.entry_first_reg] Q]
dict set port_nets smp_running [pin_net [find_inst u_sequencer.u_smp_reset_sync.stage2_reg] Q]
dict set port_nets start_pending [pin_net $start_pending Q]
dict set port_nets start_aborted [pin_net [find_inst u_sequencer.start_aborted_reg] Q]
dict set port_nets "starts_behind\[0\]" [pin_net $starts_behind_0 Q]
dict set port_nets "starts_behind\[1\]" [pin_net $starts_behind_1 Q]
dict set port_nets newest_aborted [pin_net $newest_aborted Q]
dict set port_nets drop_toggle [pin_net [find_inst u_sequencer.drop_toggle_reg] Q]

set port_loads [dict create \
  start_pending_next [list $start_pending D] \
  start_aborted_next [list [find_inst u_sequencer.start_aborted_reg] D] \
  "starts_behind_next\[0\]" [list $starts_behind_0 D] \
  "starts_behind_next\[1\]" [list $starts_behind_1 D] \
  newest_aborted_next [list $newest_aborted D] \
  drop_toggle_next [list [find_inst u_sequencer.drop_toggle_reg] D]]

# The patch netlist from Yosys's JSON: each bit is a port's net or a new net.
set handle [open $patch_json r]
set patch [json::json2dict [read $handle]]
close $handle
set module [dict get $patch modules fce_eco_patch]
set bit_nets [dict create]
set output_bits [dict create]
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  if {[llength $bits] != 1} {
    fail "patch port $port has [llength $bits] bits; the ports are split"
  }
  if {[dict get $info direction] eq "input"} {
    if {![dict exists $port_nets $port]} {
      fail "patch input $port has no 2.0 net"
    }
    dict set bit_nets [lindex $bits 0] [dict get $port_nets $port]
  } else {
    if {![dict exists $port_loads $port]} {
      fail "patch output $port has no register"
    }
    dict set output_bits $port [lindex $bits 0]
  }
}
proc bit_net {bit} {
  if {![dict exists $::bit_nets $bit]} {
    if {![string is integer -strict $bit]} {
      fail "patch bit $bit is a constant"
    }
    dict set ::bit_nets $bit [new_net "${::eco_prefix}seq_n$bit"]
  }
  return [dict get $::bit_nets $bit]
}
set patch_cells {}
set index 0
dict for {name cell} [dict get $module cells] {
  incr index
  set connections {}
  dict for {pin bits} [dict get $cell connections] {
    lappend connections $pin [bit_net [lindex $bits 0]]
  }
  lappend patch_cells [new_cell "${eco_prefix}seq_$index" [dict get $cell type] $connections]
}
dict for {port bit} $output_bits {
  lassign [dict get $port_loads $port] inst pin
  if {[dict exists $port_nets $port] || ![dict exists $bit_nets $bit]} {
    fail "patch output $port is not driven by a patch cell"
  }
  reconnect [$inst findITerm $pin] [dict get $bit_nets $bit]
}

# READ DATA
# Each bit of the APB read data register takes CIR store B's output at the end of a CIR read's wait state and
# drives the port's output buffer. Bits 0 to 15 keep 2.0's register, with a multiplexer beside it. 2.0 has no
# register for bits 16 to 31, which read as 0 from the register file: each gets a new flop where the output
# gates stood, with an AND gate for its next state. CIR store B's output gets a buffer beside the macro for the
# route to the register.
set pending_net [pin_net [find_inst u_apb_regs.cir_pending_reg] Q]
set cir_sram [find_inst u_cir_ram_b.u_sram]
set register_15 [find_inst "u_apb_regs.read_data\\\[15\\\]_reg"]
set read_reset [pin_net $register_15 RESET_B]
set read_scan_enable [pin_net $register_15 SCE]
set select_loads {}
set next_cells {}
set read_flops {}
set macro_buffers {}
set port_buffers {}
for {set bit 0} {$bit < 32} {incr bit} {
  set dout [pin_net $cir_sram "B_DOUT\[$bit\]"]
  set cir_word [new_net "${eco_prefix}cir_data_$bit"]
  lappend macro_buffers [new_cell "${eco_prefix}cir_data_buf_$bit" $eco_macro_buffer [list A $dout X $cir_word]]
  set next [new_net "${eco_prefix}read_data_next_$bit"]
  set name "u_apb_regs.read_data\\\[$bit\\\]_reg"
  set register [$block findInst $name]
  if {$register ne "NULL"} {
    set register_d [$register findITerm D]
    set cell [new_cell "${eco_prefix}read_mux_$bit" $eco_mux_master [list A0 [$register_d getNet] A1 $cir_word X $next]]
    lappend select_loads [$cell findITerm S]
    reconnect $register_d $next
  } else {
    set cell [new_cell "${eco_prefix}read_and_$bit" $eco_and_master [list B $cir_word X $next]]
    lappend select_loads [$cell findITerm A]
    set register [new_flop $name $register_15 $read_reset $read_scan_enable]
    [$register findITerm D] connect $next
    lappend read_flops $register
  }
  lappend next_cells $cell

  # The port's output buffer, or the first of its buffers, takes the register's output.
  set port_net [[$block findBTerm "apb_prdata\[$bit\]"] getNet]
  set driver [net_driver $port_net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    fail "apb_prdata\[$bit\] has no output buffer"
  }
  set buffer [$driver getInst]
  while 1 {
    set input [$buffer findITerm A]
    set upstream [net_driver [$input getNet]]
    if {$upstream eq "" || ![is_buffer [$upstream getInst]]} {
      break
    }
    set buffer [$upstream getInst]
  }
  lappend port_buffers [list $bit [$buffer getName] [[$input getNet] getName]]
  reconnect $input [pin_net $register Q]
}
join_chain $register_15 $read_flops

# Select buffers, each for eight next-state cells in bit order
set select_buffers {}
for {set group 0} {$group < 4} {incr group} {
  set select [new_net "${eco_prefix}read_select_$group"]
  lappend select_buffers [new_cell "${eco_prefix}read_select_buf_$group" $eco_select_buffer [list A $pending_net X $select]]
  foreach iterm [lrange $select_loads [expr {$group * 8}] [expr {$group * 8 + 7}]] {
    $iterm connect $select
  }
}

# REMOVED REGISTERS AND SCAN REPAIR
# CIR store B's capture register and the output multiplexer's select register go. The capture register's load
# flag has no flop of its own in 2.0: synthesis merged it with cir_pending, which stays. Each removed flop's
# chain successor takes the removed flop's scan input, so the chain closes over the gap.
set removed_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend removed_flops [find_inst "u_cir_ram_b.read_data\\\[$bit\\\]_reg"]
}
lappend removed_flops [find_inst u_apb_regs.cir_select_reg]
set removed_names [dict create]
foreach flop $removed_flops {
  dict set removed_names [$flop getName] 1
}
foreach flop $removed_flops {
  foreach iterm [[pin_net $flop Q] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD" || [dict exists $removed_names [[$iterm getInst] getName]]} {
      continue
    }
    # back along the chain to the nearest flop that stays
    set source [pin_net $flop SCD]
    while 1 {
      set driver [net_driver $source]
      if {$driver eq "" || ![dict exists $removed_names [[$driver getInst] getName]]} {
        break
      }
      set source [pin_net [$driver getInst] SCD]
    }
    lappend chain_lines "[[$iterm getInst] getName]/SCD: [[$iterm getNet] getName] -> [$source getName]"
    reconnect $iterm $source
  }
}
foreach flop $removed_flops {
  remove_cell $flop "replaced register"
}

# NEW FLOPS IN THE CHAIN
# The three new sequencer flops follow start_pending in its clk_est chain.
join_chain $start_pending $new_flops

# 2.0 DIODES
# Diodes on nets that the ECO removes stay where they are, each moved to the new net that carries the same bit
# of CIR store B's output, which runs the same way. The router's antenna repair names its diodes by their count,
# so removing a 2.0 diode would make it reuse a name and fail.
set kept_diodes {}
proc keep_diode {iterm} {
  set net [$iterm getNet]
  if {![regexp {^u_cir_ram_b\.read_data\\\[(\d+)\\\]$} [$net getName] -> bit]} {
    fail "diode [[$iterm getInst] getName] is on [$net getName], which the ECO removes, and has no new net"
  }
  set target [[ord::get_db_block] findNet "${::eco_prefix}cir_data_$bit"]
  reconnect $iterm $target
  lappend ::kept_diodes "[[$iterm getInst] getName]: [$net getName] -> [$target getName]"
}

# DEAD LOGIC
# Gates that now reach nothing are removed, round by round. Gates that reached nothing in 2.0 already are left.
set old_dead [dict create]
foreach name $dead_before {
  dict set old_dead $name 1
}
while 1 {
  set found 0
  foreach name [dead_cells] {
    if {[dict exists $old_dead $name]} {
      continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $antenna_diode} {
          keep_diode $load
        }
      }
    }
    remove_cell $inst "logic of the replaced registers"
    incr found
  }
  if {$found == 0} {
    break
  }
}
# Diodes left on nets whose driver went, such as a removed register's output
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [net_driver $net] ne "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -exact [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] $antenna_diode]] == 0} {
    foreach iterm $loads {
      keep_diode $iterm
    }
  }
}
# Nets left without pins go too.
set empty_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
# No removed register's output may still reach a cell.
set dangling {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[net_driver $net] eq "" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 0} {
    lappend dangling "[$net getName] ([join [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }])"
  }
}
if {[llength $dangling] > 0} {
  fail "[llength $dangling] nets without a driver: [lrange $dangling 0 9]"
}
connect_supplies

# PLACEMENT
# New flops and sequencer gates beside start_pending, each multiplexer beside its register, each macro buffer
# beside its B_DOUT pin, each select buffer at the middle of its multiplexers.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
place_near $new_flops {*}[centre $start_pending]
place_near $patch_cells {*}[centre $start_pending]
for {set bit 0} {$bit < 32} {incr bit} {
  set register [find_inst "u_apb_regs.read_data\\\[$bit\\\]_reg"]
  set cell [lindex $next_cells $bit]
  if {[lsearch -exact $read_flops $register] >= 0} {
    # new register between 2.0's registers and the port buffer
    set buffer [[net_driver [[$block findBTerm "apb_prdata\[$bit\]"] getNet]] getInst]
    lassign [centre $register_15] x0 y0
    lassign [centre $buffer] x1 y1
    place_near [list $register $cell] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  } else {
    place_near [list $cell] {*}[centre $register]
  }
  lassign [[$cir_sram findITerm "B_DOUT\[$bit\]"] getAvgXY] found x y
  if {!$found} {
    fail "no shape for B_DOUT\[$bit\]"
  }
  place_near [list [lindex $macro_buffers $bit]] $x [expr {$y + 4000}]
}
for {set group 0} {$group < 4} {incr group} {
  set xs {}
  set ys {}
  foreach iterm [lrange $select_loads [expr {$group * 8}] [expr {$group * 8 + 7}]] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  place_near [list [lindex $select_buffers $group]] \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
set added_fillers [refill place]
check_placement -verbose -report_file_name [file join $report_dir 1_insert_placement.rpt]

# CHECK AGAINST RELEASE 2.0
lassign [compare_with_start] comparison start_db
odb::dbDatabase_destroy $start_db
set moved [dict get $comparison moved]
if {[llength $moved] > 0} {
  fail "[llength $moved] cells of 2.0 moved: [lrange $moved 0 9]"
}
set removed_names [lsort [lmap item $removed_cells {lindex $item 0}]]
set compared [lsort [dict get $comparison removed]]
if {$compared ne $removed_names} {
  fail "cells gone from 2.0 are not those that the insertion removed"
}

# REPORT
set handle [open $touched_file w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

set added [eco_instances]
set lines [list "cells added: [llength $added]"]
set counts {}
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $counts]] {
  lappend lines [format "  %-22s %3d" $master [dict get $counts $master]]
}
lappend lines {*}[placed_lines $added]
lappend lines "cells removed: [llength $removed_cells]"
set counts {}
foreach item $removed_cells {
  dict incr counts [lindex $item 1]
}
foreach master [lsort [dict keys $counts]] {
  lappend lines [format "  %-22s %3d" $master [dict get $counts $master]]
}
foreach item [lsort -index 0 $removed_cells] {
  lappend lines [format "  %-48s %-22s %10s %10s %s" {*}$item]
}
lappend lines "scan chain changes: [llength $chain_lines]"
foreach line $chain_lines {
  lappend lines "  $line"
}
lappend lines "port buffers that take the read data register: 32"
foreach item $port_buffers {
  lappend lines [format "  apb_prdata\[%d\] %-24s was on %s" {*}$item]
}
lappend lines "2.0 diodes moved to a new net: [llength $kept_diodes]"
foreach line $kept_diodes {
  lappend lines "  $line"
}
lappend lines "clock leaves of the new flops:"
foreach line $clock_lines {
  lappend lines "  $line"
}
lappend lines "nets without pins removed: $empty_nets"
lappend lines "nets touched: [dict size $touched]"
lappend lines "fillers removed: [llength $removed_fillers]"
lappend lines "fillers added: $added_fillers"
lappend lines "cells of 2.0 moved: 0"
write_lines 1_insert.rpt $lines
puts [join $lines \n]
save_stage 1_insert
