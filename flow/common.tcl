source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir $report_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_timing_views {} {
  define_corners slow fast
  read_liberty -corner slow $::slow_cell_lib
  read_liberty -corner fast $::fast_cell_lib
  foreach lib $::slow_macro_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_macro_libs {
    read_liberty -corner fast $lib
  }
}

# The platform's wire RC for estimates, with each layer's capacitance calibrated against the project's
# slow-corner extraction, and clock wires on the clock routing layers, where the router puts them.
proc read_wire_rc {} {
  source $::platform_dir/setRC.tcl
  # set_layer_rc takes both values, or it sets the resistance to 0, so the platform's resistance is read back
  # from its file.
  set handle [open $::platform_dir/setRC.tcl r]
  set text [read $handle]
  close $handle
  foreach {layer capacitance} $::wire_capacitance {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) " $text -> resistance]} {
      fail "no resistance of $layer in the platform's setRC.tcl"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1e-3}]
  }
  set_wire_rc -clock -layers $::clock_layers
}

proc load_stage {name} {
  read_views
  read_timing_views
  read_db [file join $::build_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
}

# Flops that the scan swap turns into scan flops
proc scan_candidates {block} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_dfrbpq_* $master]} {
      continue
    }
    set excluded 0
    foreach pattern $::scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend candidates $inst
    }
  }
  return $candidates
}

# CLOCK DOMAINS
# A clock net belongs to the domain whose root cell drives it, through clock gates, buffers and inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    foreach {domain root} $::scan_roots {
      if {[string match "$root.*" [$inst getName]]} {
        return $domain
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex $inputs 1]
    } else {
      return ""
    }
  }
  return ""
}

# The output of a domain's root multiplexer, the one whose output leaves its controller.
proc domain_root {domain} {
  set root ""
  foreach {name cell} $::scan_roots {
    if {$name eq $domain} {
      set root $cell
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$root.*" [$inst getName]] || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set inside 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "$root.*" [[$iterm getInst] getName]]} {
        set inside 1
      }
    }
    if {!$inside} {
      return [$inst findITerm X]
    }
  }
  fail "no root multiplexer found under $root"
}

# Clock pins of the registers and macros below a domain root, without the clock gates on the way.
proc domain_sinks {domain} {
  set start [[domain_root $domain] getNet]
  set sinks {}
  set pending [list $start]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      if {[$master isBlock]} {
        lappend sinks $iterm
      } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
        lappend pending {*}$outputs
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } elseif {[llength $outputs] == 1} {
        lappend pending [lindex $outputs 0]
      }
    }
  }
  return $sinks
}

# RESET NETS
# The nets that start each reset's distribution: a reset port's net behind its port buffer, and the output of
# each synchronizer's bypass multiplexer.
proc is_reset_buffer {inst} {
  foreach pattern $::reset_buffer_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc reset_root_nets {} {
  set block [ord::get_db_block]
  set roots {}
  foreach port $::reset_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "reset port $port not found"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_reset_buffer [[lindex $loads 0] getInst]]} {
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    lappend roots $port $net
  }
  foreach sync $::reset_synchronizers {
    set inst [$block findInst $sync.u_bypass.u_out_inv]
    if {$inst eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      fail "output of synchronizer $sync not found"
    }
    lappend roots $sync [[$inst findITerm Y] getNet]
  }
  return $roots
}

# The buffers of one reset's distribution and the loads at its ends.
proc reset_distribution {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_reset_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Buffers of every reset's distribution by cell, written to a report and returned as a dictionary of names.
proc report_reset_buffers {stage} {
  set handle [open [file join $::report_dir ${stage}_reset_buffers.rpt] w]
  set all {}
  set total 0
  foreach {label net} [reset_root_nets] {
    lassign [reset_distribution $net] buffers sinks
    set counts {}
    foreach inst $buffers {
      dict incr counts [[$inst getMaster] getName]
      dict set all [$inst getName] [[$inst getMaster] getName]
    }
    set listed [join [lmap master [lsort [dict keys $counts]] {format "%s %d" $master [dict get $counts $master]}] ", "]
    puts $handle [format "%-16s sinks %5d buffers %4d  %s" $label [llength $sinks] [llength $buffers] $listed]
    incr total [llength $buffers]
  }
  puts $handle "reset distribution buffers $total"
  close $handle
  puts "$stage: reset distribution buffers $total"
  return $all
}

# Worst recovery and removal path into the reset pins at the ends of each reset's distribution, under the
# constraints loaded, at the slow and the fast corner. A port's row covers the pins that its own distribution
# reaches (its synchronizers' stages); paths that the bypass opens from a port into a domain's pins are in that
# synchronizer's row, with the port as startpoint. In capture the reset ports' bound of 8.0 ns takes the place of
# the recovery check. The paths are found by their end pins: a search filtered by the net (-through) did not end
# within ten minutes under the shift constraints on a globally routed database, where this one takes seconds.
proc report_reset_paths {stage} {
  set reset_pins [get_pins -quiet */RESET_B]
  if {[llength $reset_pins] == 0} {
    fail "no register reset pins found"
  }
  set file [file join $::report_dir ${stage}_reset_paths.rpt]
  set handle [open $file w]
  puts $handle [format "%-16s %-8s %-5s %9s  %s" reset check corner slack_ns startpoint]
  set worst {}
  foreach {label net} [reset_root_nets] {
    lassign [reset_distribution $net] buffers sinks
    set pins {}
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend pins [get_pins [[$iterm getInst] getName]/RESET_B]
      }
    }
    if {[llength $pins] == 0} {
      fail "the distribution of $label reaches no register reset pin"
    }
    foreach {check delay corner} {recovery max slow removal min slow removal min fast} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $handle [format "%-16s %-8s %-5s %9s" $label $check $corner untimed]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts $handle [format "%-16s %-8s %-5s %9.3f  %s" $label $check $corner $slack [get_full_name [get_property $path startpoint]]]
      set key "$check $corner"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $label]
      }
    }
  }
  dict for {key value} $worst {
    puts $handle [format "worst %-14s %9.3f  %s" $key {*}$value]
    puts [format "%s reset paths, worst %-14s %9.3f ns (%s)" $stage $key {*}$value]
  }
  close $handle
  sta::redirect_file_append_begin $file
  foreach {delay corner} {max slow min fast} {
    report_checks -path_delay $delay -corner $corner -to $reset_pins -group_path_count 1 -digits 3
  }
  sta::redirect_file_end
}

# RAISED GATE ENABLES
# A raised gate captures its enable at its own clock pin, earlier than its registers by the depth of its tree.
proc report_raised_gates {stage} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::clock_raised_gates {
      if {[string match $pattern [$inst getName]]} {
        lappend pins [get_pins [$inst getName]/GATE]
      }
    }
  }
  if {[llength $pins] != $::clock_raised_gate_count} {
    fail "[llength $pins] raised gates found, expected $::clock_raised_gate_count"
  }
  set file [file join $::report_dir ${stage}_raised_gates.rpt]
  set handle [open $file w]
  puts $handle [format "%-56s %9s  %s" gate slack_ns startpoint]
  set worst ""
  foreach pin $pins {
    set paths [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $handle [format "%-56s %9s" [get_full_name $pin] untimed]
      set worst untimed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $handle [format "%-56s %9.3f  %s" [get_full_name $pin] $slack [get_full_name [get_property $path startpoint]]]
    if {$worst ne "untimed" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $handle "worst $worst"
  close $handle
  puts "$stage raised gate enables, worst setup slack at the slow corner: $worst"
}

# SUPPLY CONNECTIONS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect

  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }
}

# SDC CHECKS
# Reading the SDC must not leave a name that matches nothing, and every endpoint must be constrained.
proc read_constraints {sdc} {
  set log [file join $::report_dir sdc_read.log]
  sta::redirect_file_begin $log
  set status [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set handle [open $log r]
  set text [read $handle]
  close $handle
  puts -nonewline $text
  if {$status} {
    fail "reading $sdc: $message"
  }
  if {[regexp -line {^\[?(WARNING|ERROR).*(not found|no valid|matches nothing)} $text line]} {
    fail "$sdc: $line"
  }
}

proc check_constraints {} {
  set log [file join $::report_dir check_setup.rpt]
  sta::redirect_file_begin $log
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  sta::redirect_file_end
  set handle [open $log r]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    fail "check_setup reports problems, see $log"
  }
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr errors
      }
    }
  }
  if {[llength $macros] == 0} {
    fail "no macros found"
  }
  if {$errors > 0} {
    fail "$errors macro placement errors"
  }
}

# TIMING REPORTS
proc report_timing_summary {stage} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set file [file join $::report_dir ${stage}_timing.rpt]
  sta::redirect_file_begin $file
  foreach clock $clocks {
    puts "==== $clock"
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 3
  }
  puts "==== asynchronous and crossing bounds"
  report_checks -path_delay max -corner slow -path_group [list {path delay}] -group_path_count 5 -digits 3
  report_checks -path_delay max -corner slow -path_group asynchronous -group_path_count 3 -digits 3
  foreach corner {slow fast} {
    puts "==== hold, $corner corner"
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3
  }
  report_tns -digits 3
  report_wns -digits 3
  sta::redirect_file_end

  set summary [file join $::report_dir ${stage}_slack.rpt]
  set handle [open $summary w]
  foreach {check delay corner} {setup max slow hold min slow hold min fast} {
    foreach group [concat $clocks {{path delay} asynchronous}] {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        continue
      }
      set worst [get_property [lindex $paths 0] slack]
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      puts $handle [format "%-12s %-5s %-4s wns %8.3f  tns %9.3f  failing endpoints %d of %d" $group $check $corner $worst $tns $failing [llength $paths]]
    }
  }
  close $handle
  puts [exec cat $summary]
}

# CELL COUNT
proc report_cell_count {stage} {
  set cells 0
  set area 0.0
  set counts {}
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regexp {^sg13g2_([a-z]+)} [$master getName] -> kind
    dict incr counts $kind
  }
  set handle [open [file join $::report_dir ${stage}_cells.rpt] w]
  puts $handle [format "cells %d area %.0f um2" $cells $area]
  foreach kind [lsort [dict keys $counts]] {
    puts $handle [format "  %-10s %6d" $kind [dict get $counts $kind]]
  }
  close $handle
  puts [format "%s: %d cells, %.0f um2 without macros" $stage $cells $area]
}

# EXTRACTED PARASITICS
# OpenRCX with the kit's rules, at nominal. Sign-off times the slow corner with wire capacitance 12% above
# nominal and the fast corner 12% below it, so each corner reads its own copy of the SPEF with C_UNIT scaled.
# The SPEF has to be read back: the extraction alone does not annotate the timer. The extraction also alters
# the router's wires in memory, so it runs only where the database has been saved, or in a session of its own.
set wire_cap_scale {slow 1.12 fast 0.88}
proc write_extracted_parasitics {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  set spef [file join $::build_dir $name.spef]
  write_spef $spef
  foreach {corner scale} $::wire_cap_scale {
    set scaled [file join $::build_dir ${name}_$corner.spef]
    set in [open $spef r]
    set out [open $scaled.part w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} {
      fail "no C_UNIT line in $spef"
    }
    file rename -force $scaled.part $scaled
  }
}

# A SPEF read in which any node or pin is not found fails: OpenSTA drops such a node with a warning, so that the
# net is timed with part of its wire. A net named like an instance is one cause, since its internal nodes
# (NET:N) then read as that instance's pins.
proc read_parasitics_file {args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "reading [lindex $args end]: $message"
  }
  set lines [regexp -all -inline -line {^.*(not found|STA-1652|STA-16[0-9][0-9]).*$} $text]
  if {[llength $lines] > 0} {
    fail "[lindex $args end]: [expr {[llength $lines] / 2}] lines with unread nodes or pins, first: [lindex $lines 0]"
  }
}

proc read_scaled_parasitics {name} {
  foreach {corner scale} $::wire_cap_scale {
    set scaled [file join $::build_dir ${name}_$corner.spef]
    if {![file exists $scaled]} {
      fail "no parasitics $scaled"
    }
    read_parasitics_file -corner $corner $scaled
  }
}

proc read_extracted_parasitics {name} {
  write_extracted_parasitics $name
  read_scaled_parasitics $name
}

# SRAM HOLD
# An SRAM input that misses hold gets its delay cells beside the pin, after the fork, so that the delay does not
# also lie on the register's other loads. The generic hold repair puts them at the register output instead,
# where they slow the logic that shares it.
proc repair_sram_hold {margin parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inserted 0
  for {set round 0} {$round < $::sram_hold_rounds} {incr round} {
    set late {}
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $margin} {
          lappend late [list $iterm $pin]
        }
      }
    }
    if {[llength $late] == 0} {
      break
    }
    foreach item $late {
      lassign $item iterm pin
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      insert_buffer -load_pins $pin -buffer_cell $::sram_hold_cell -buffer_name sram_hold_$inserted \
        -net_name sram_hold_${inserted}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
    }
    puts "SRAM hold round [expr {$round + 1}]: [llength $late] SRAM inputs below $margin ns"
    # On extracted parasitics the new nets are left without wires, as the other ECO repairs leave them.
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  puts "SRAM hold cells: $inserted"
  return $inserted
}
