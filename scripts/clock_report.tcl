set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

set database ""
if {[info exists ::env(CHECK_DB)]} {
  set database [file normalize $::env(CHECK_DB)]
}
set report_file [file join $report_dir clocks.rpt]
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file [file normalize $::env(CHECK_REPORT)]
}

# The root multiplexers select by their switches' test_on flops, so their select pins take the mode's scan_mode
# value, as the mode constraints set them, since the ports alone leave both clocks at every root.
set select_pins $root_select_pins
if {[info exists ::env(CLOCK_SELECT_PINS)]} {
  set select_pins $::env(CLOCK_SELECT_PINS)
}
set scratch_name clock_report
if {[info exists ::env(CLOCK_SCRATCH)]} {
  set scratch_name $::env(CLOCK_SCRATCH)
}

set lines {}
set failed 0
proc line {text} {
  lappend ::lines $text
  puts $text
}

# Mode, scan_mode, scan_en and the clock that each fast domain runs on.
set mode_table {
  func    {0 0 {clk_smp clk_smp clk_est clk_est}}
  shift   {1 1 {clk_smp scan_clk clk_est scan_clk}}
  capture {1 0 {clk_smp clk_smp clk_est clk_est}}
}

if {[catch {
  if {$database eq "" || ![file exists $database]} {
    error "no database at '$database' (set CHECK_DB)"
  }

  # SLOW CORNER
  read_views
  read_liberty $slow_cell_lib
  foreach lib $slow_macro_libs {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc [file join $constraints_dir ${design_name}_clocks.sdc]

  # PARASITICS
  # A routed database is extracted, a globally routed one is estimated from its routes, a placed one from placement.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  read_wire_rc
  if {$routed} {
    # The slow copy carries the slow corner's wire capacitance, as sign-off extracts it. The database is
    # not written back, so the extraction's changes to the wires in memory do not matter here.
    set build_dir [file join $build_dir scratch]
    file mkdir $build_dir
    write_extracted_parasitics $scratch_name
    read_parasitics_file [file join $build_dir ${scratch_name}_slow.spef]
    set parasitics "extracted, wire capacitance +12%"
  } else {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
      }
    }
    if {$guided} {
      estimate_parasitics -global_routing
      set parasitics "estimated from global routes"
    } else {
      estimate_parasitics -placement
      set parasitics "estimated from placement"
    }
  }

  # SINKS
  set sinks {}
  foreach domain {clk_smp clk_est} {
    set pins {}
    foreach iterm [domain_sinks $domain] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "the timer has no pin $name"
      }
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      error "no sinks found below the $domain root"
    }
    dict set sinks $domain $pins
  }

  line "clock skew and insertion, slow corner, parasitics $parasitics, limits [format %.2f $clock_skew_limit] ns skew and [format %.2f $clock_insertion_limit] ns insertion"
  line "database $database"
  if {[llength $select_pins] > 0} {
    line "root multiplexer selects held at scan_mode: [join $select_pins { }]"
  }
  line [format "%-8s %-8s %-9s %6s %9s %9s %7s %9s  %s" mode domain clock sinks earliest latest skew insertion result]

  # MODES
  dict for {mode setting} $mode_table {
    lassign $setting scan_mode scan_enable clocks
    set_case_analysis $scan_mode [get_ports scan_mode]
    set_case_analysis $scan_enable [get_ports scan_en]
    foreach pin_name $select_pins {
      set pin [get_pins $pin_name]
      if {[llength $pin] != 1} {
        error "no select pin $pin_name"
      }
      set_case_analysis $scan_mode $pin
    }
    foreach domain {clk_smp clk_est} {
      set clock [dict get $clocks $domain]
      # Skew is the spread of the sink arrivals within one analysis, early or late, so that the difference
      # between early and late on the shared path above the sinks does not count.
      set early_times {}
      set late_times {}
      foreach pin [dict get $sinks $domain] {
        set name [get_full_name $pin]
        set reached [lmap found [get_property $pin clocks] {get_name $found}]
        if {$reached ne [list $clock]} {
          error "$mode: $name is clocked by {$reached}, expected $clock"
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
          error "$mode: no arrival at $name"
        }
        lappend early_times [list $early $name]
        lappend late_times [list $late $name]
      }
      set early_times [lsort -real -index 0 $early_times]
      set late_times [lsort -real -index 0 $late_times]
      set earliest [lindex $late_times 0 0]
      set latest [lindex $late_times end 0]
      set early_pin [lindex $late_times 0 1]
      set late_pin [lindex $late_times end 1]
      set skew [expr {max($latest - $earliest, [lindex $early_times end 0] - [lindex $early_times 0 0])}]
      set ok [expr {$skew <= $clock_skew_limit && $latest <= $clock_insertion_limit}]
      if {!$ok} {
        incr failed
      }
      line [format "%-8s %-8s %-9s %6d %9.3f %9.3f %7.3f %9.3f  %s" $mode $domain $clock [llength [dict get $sinks $domain]] \
        $earliest $latest $skew $latest [expr {$ok ? "PASS" : "FAIL"}]]
      line "         earliest $early_pin, latest $late_pin"
    }
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
    foreach pin_name $select_pins {
      unset_case_analysis [get_pins $pin_name]
    }
  }
} message]} {
  line "FAIL: $message"
  incr failed
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts "clock report: $failed failed"
exit [expr {$failed > 0}]
