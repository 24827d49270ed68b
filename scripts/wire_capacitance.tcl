set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

set database [file join $build_dir 6_final.odb]
if {[info exists ::env(CHECK_DB)]} {
  set database [file normalize $::env(CHECK_DB)]
}
set run_dir [file dirname $database]
set spef [file join $run_dir final_slow.spef]
if {[info exists ::env(SPEF)]} {
  set spef [file normalize $::env(SPEF)]
}
set route_database [file join $run_dir 5_1_grt.odb]
if {[info exists ::env(GRT_DB)]} {
  set route_database $::env(GRT_DB)
  if {$route_database ne ""} {
    set route_database [file normalize $route_database]
  }
}
set report_file [file join $report_dir wire_capacitance.rpt]
if {[info exists ::env(REPORT)]} {
  set report_file [file normalize $::env(REPORT)]
}

set minimum_length 200.0            ;# um
set layer_share 0.9                 ;# of a net's length on its main layer

proc read_slow_views {} {
  read_views
  define_corners slow
  read_liberty -corner slow $::slow_cell_lib
  foreach lib $::slow_macro_libs {
    read_liberty -corner slow $lib
  }
}

# Total and pin capacitance of a net at the slow corner, in fF.
proc net_capacitance {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "the timer has no net $name"
  }
  set scene [sta::find_scene slow]
  return [list [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}]]
}

# ESTIMATE AT GLOBAL ROUTE
# One session holds one database, so the global route estimate runs in a second session of this script, which
# writes each clock net's capacitance to the file named in WIRE_CAPACITANCE_ESTIMATES and exits.
if {[info exists ::env(WIRE_CAPACITANCE_ESTIMATES)]} {
  read_slow_views
  read_db $route_database
  read_wire_rc
  estimate_parasitics -global_routing
  set handle [open $::env(WIRE_CAPACITANCE_ESTIMATES) w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $handle [list [$net getName] {*}[net_capacitance [$net getName]]]
    }
  }
  close $handle
  exit 0
}

if {![file exists $database]} {
  fail "no database $database (set CHECK_DB)"
}
if {![file exists $spef]} {
  fail "no parasitics $spef (set SPEF)"
}
if {$route_database ne "" && ![file exists $route_database]} {
  fail "no global route database $route_database (set GRT_DB, or GRT_DB= to leave out the estimate)"
}

# FINAL DATABASE AND SLOW EXTRACTION
# No constraints are read, so that port loads from the SDC do not enter the pin capacitance.
read_slow_views
read_db $database
read_parasitics_file -corner slow $spef
read_wire_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ROUTED LENGTH PER LAYER
# Vias move the path to another layer and add no length. A branch starts from the point of its junction.
set decoder [odb::dbWireDecoder]
proc layer_lengths {wire} {
  set decoder $::decoder
  $decoder begin $wire
  set lengths {}
  set junctions {}
  set layer ""
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set point [dict get $junctions [$decoder getJunctionValue]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $point] == 2} {
        dict incr lengths $layer [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      }
      set point [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
    dict set junctions [$decoder getJunctionId] $point
  }
  return $lengths
}

# NETS ON ONE LAYER
set routed 0
set measured {}
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  set wire [$net getWire]
  if {$kind ni {clock signal} || $wire eq "NULL"} {
    continue
  }
  incr routed
  set lengths [layer_lengths $wire]
  set length 0
  set main_layer ""
  set main_length 0
  dict for {layer value} $lengths {
    incr length $value
    if {$value > $main_length} {
      set main_layer $layer
      set main_length $value
    }
  }
  set length [expr {double($length) / $dbu}]
  if {$length <= $minimum_length || $main_length < $layer_share * $length * $dbu} {
    continue
  }
  lassign [net_capacitance [$net getName]] total pin
  set net_wire [expr {$total - $pin}]
  # A routed net this long always has wire capacitance, so none means the SPEF does not annotate it.
  if {$net_wire <= 0} {
    fail "no extracted wire capacitance on [$net getName] ($length um routed), is $spef from this database?"
  }
  dict lappend measured $main_layer [list $kind $length $net_wire]
}
if {$routed == 0} {
  fail "$database has no routed nets"
}
if {[dict size $measured] == 0} {
  fail "no net is longer than $minimum_length um with [expr {round($layer_share * 100)}]% of it on one layer"
}

# TABLE
set lines {}
proc line {text} {
  lappend ::lines $text
  puts $text
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc ratio {value reference} {
  if {$reference <= 0} {
    return -
  }
  return [format %.3f [expr {$value / $reference}]]
}

line "wire capacitance per um, slow corner extraction"
line "database $database"
line "parasitics $spef"
line "nets longer than [format %.0f $minimum_length] um with at least [expr {round($layer_share * 100)}]% of their length on one layer,\
  wire capacitance = total - pin capacitance, $routed routed clock and signal nets"
line "estimate: per-layer wire capacitance after the flow's read_wire_rc"
line ""
line [format "%-8s %-7s %6s %11s %9s %9s %9s %9s" layer kind nets length_um median mean estimate mean/est]

set scene [sta::find_scene slow]
set suggested {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $measured $name] && ![dict exists $wire_capacitance $name]} {
    continue
  }
  set estimate [expr {[est::layer_capacitance $layer $scene] * 1e9}]
  set nets {}
  if {[dict exists $measured $name]} {
    set nets [dict get $measured $name]
  }
  foreach kind {clock signal all} {
    set count 0
    set length 0.0
    set capacitance 0.0
    set ratios {}
    foreach item $nets {
      lassign $item net_kind net_length net_capacitance
      if {$kind ne "all" && $net_kind ne $kind} {
        continue
      }
      incr count
      set length [expr {$length + $net_length}]
      set capacitance [expr {$capacitance + $net_capacitance}]
      lappend ratios [expr {$net_capacitance / $net_length}]
    }
    if {$count == 0} {
      line [format "%-8s %-7s %6d %11.0f %9s %9s %9.4f %9s" $name $kind 0 0 - - $estimate -]
      continue
    }
    set mean [expr {$capacitance / $length}]
    line [format "%-8s %-7s %6d %11.0f %9.4f %9.4f %9.4f %9.2f" $name $kind $count $length [median $ratios] $mean $estimate \
      [expr {$mean / $estimate}]]
    if {$kind eq "all"} {
      dict set suggested $name [format %.3f $mean]
    }
  }
}

# CLOCK NETS, GLOBAL ROUTE ESTIMATE AGAINST EXTRACTION
if {$route_database ne ""} {
  set estimates_file $report_file.grt
  file mkdir [file dirname $estimates_file]
  set ::env(WIRE_CAPACITANCE_ESTIMATES) $estimates_file
  if {[catch {exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr} message]} {
    fail "the global route estimate of $route_database failed: $message"
  }
  unset ::env(WIRE_CAPACITANCE_ESTIMATES)
  set handle [open $estimates_file r]
  set estimates {}
  foreach entry [split [string trim [read $handle]] \n] {
    if {[llength $entry] != 3} {
      fail "unreadable line in $estimates_file: $entry"
    }
    dict set estimates [lindex $entry 0] [lrange $entry 1 2]
  }
  close $handle
  file delete $estimates_file
  if {[dict size $estimates] == 0} {
    fail "$route_database has no clock nets"
  }

  set compared {}
  set domains {}
  set missing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $estimates $name]} {
      incr missing
      continue
    }
    lassign [dict get $estimates $name] estimate_total estimate_pin
    lassign [net_capacitance $name] extracted_total extracted_pin
    set domain [clock_domain $net]
    if {$domain eq ""} {
      set domain other
    }
    set length 0
    if {[$net getWire] ne "NULL"} {
      dict for {layer value} [layer_lengths [$net getWire]] {
        incr length $value
      }
    }
    lappend compared [list $name $domain $estimate_total $extracted_total [expr {$estimate_total - $estimate_pin}] \
      [expr {$extracted_total - $extracted_pin}] [expr {double($length) / $dbu}]]
    foreach key [list $domain all] {
      foreach {field value} [list nets 1 estimate $estimate_total extracted $extracted_total \
        estimate_wire [expr {$estimate_total - $estimate_pin}] extracted_wire [expr {$extracted_total - $extracted_pin}]] {
        dict set domains $key $field [expr {([dict exists $domains $key $field] ? [dict get $domains $key $field] : 0) + $value}]
      }
    }
  }
  if {[llength $compared] == 0} {
    fail "no clock net of $database is in $route_database"
  }

  line ""
  line "clock nets: estimate at global route against slow extraction on the final database"
  line "global route database $route_database"
  line "[llength $compared] nets in both, [expr {[dict size $estimates] - [llength $compared]}] only at global route, $missing only in the final database"
  line "domain other: clock nets above the domain roots"
  line [format "%-8s %6s %10s %10s %7s %10s %10s %7s" domain nets est_pF ext_pF ratio est_wire ext_wire ratio]
  foreach domain [concat [lsort [lsearch -all -inline -not -exact [dict keys $domains] all]] all] {
    set sums [dict get $domains $domain]
    line [format "%-8s %6d %10.3f %10.3f %7s %10.3f %10.3f %7s" $domain [dict get $sums nets] \
      [expr {[dict get $sums estimate] * 1e-3}] [expr {[dict get $sums extracted] * 1e-3}] \
      [ratio [dict get $sums extracted] [dict get $sums estimate]] \
      [expr {[dict get $sums estimate_wire] * 1e-3}] [expr {[dict get $sums extracted_wire] * 1e-3}] \
      [ratio [dict get $sums extracted_wire] [dict get $sums estimate_wire]]]
  }

  line ""
  line "largest ratio of extracted to estimated total capacitance, fF"
  line [format "%-44s %-8s %9s %8s %8s %7s %8s %8s" net domain length_um est ext ratio est_wire ext_wire]
  set ranked {}
  foreach item $compared {
    lassign $item name domain estimate extracted
    if {$estimate > 0} {
      lappend ranked [list [expr {$extracted / $estimate}] {*}$item]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
    lassign $item ratio name domain estimate extracted estimate_wire extracted_wire length
    line [format "%-44s %-8s %9.1f %8.2f %8.2f %7.3f %8.2f %8.2f" $name $domain $length $estimate $extracted $ratio \
      $estimate_wire $extracted_wire]
  }
}

# SUGGESTED SETTING
set unmeasured {}
set setting {}
foreach {layer value} $wire_capacitance {
  if {[dict exists $suggested $layer]} {
    lappend setting $layer [dict get $suggested $layer]
  } else {
    lappend unmeasured $layer
  }
}
line ""
if {[llength $unmeasured] == 0} {
  line "wire_capacitance {$setting}"
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
if {[llength $unmeasured] > 0} {
  fail "no qualifying net on [join $unmeasured {, }], see $report_file"
}
puts "wire capacitance report: $report_file"
