source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_ties
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [clock_domain $clock_net]}]
  if {$domain eq ""} {
    fail "no clock domain found for [$inst getName]"
  }
  dict lappend flops $domain $inst
}

# CHAINS PER DOMAIN
# Every domain gets one chain, and each further chain goes to the domain with the longest chains.
set chain_count {}
foreach domain [dict keys $flops] {
  dict set chain_count $domain 1
}
if {[dict size $chain_count] > $scan_chains} {
  fail "[dict size $chain_count] clock domains for $scan_chains chains"
}
for {set total [dict size $chain_count]} {$total < $scan_chains} {incr total} {
  set longest ""
  foreach domain [dict keys $flops] {
    set length [expr {double([llength [dict get $flops $domain]]) / [dict get $chain_count $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# ORDER BY LOCATION
# A synchronizer's first stage is followed by its own second stage, so that its output feeds no other flop and
# no chain ends on it.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_top [[$block getCoreArea] yMax]
set row_pitch [expr {round($scan_row_pitch * $dbu)}]
set chains {}
foreach domain [lsort [dict keys $flops]] {
  set members [dict get $flops $domain]
  set names {}
  foreach inst $members {
    dict set names [$inst getName] $inst
  }
  set units {}
  set paired {}
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
      continue
    }
    set partner [string map {stage1 stage2} $name]
    if {$partner ne $name && [dict exists $names $partner]} {
      dict set paired $partner 1
      lappend units [list {*}[centre $inst] $inst [dict get $names $partner]]
    } elseif {[string match *stage2* $name] && [dict exists $names [string map {stage2 stage1} $name]]} {
      continue
    } else {
      lappend units [list {*}[centre $inst] $inst]
    }
  }

  # Vertical strips, one per chain, each walked north to south in alternating rows.
  set units [lsort -integer -index 0 $units]
  set count [dict get $chain_count $domain]
  set per_chain [expr {int(ceil(double([llength $units]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $units [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {($core_top - [lindex $unit 1]) / $row_pitch}] $unit
    }
    set order {}
    set row_index 0
    foreach row [lsort -integer [dict keys $rows]] {
      set row_units [lsort -integer -index 0 [dict get $rows $row]]
      if {$row_index % 2} {
        set row_units [lreverse $row_units]
      }
      foreach unit $row_units {
        lappend order {*}[lrange $unit 2 end]
      }
      incr row_index
    }
    lappend chains [list $domain $order]
  }
}

# STITCHING
# Each flop's scan input takes the previous flop's output. The last flop drives the scan_en gate that fed
# scan_out from scan_in, so that scan_out stays low outside shift.
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Each chain head takes scan_in through a gate with scan_en, so that scan_in reaches no functional clock
# while scan_en is low and needs no crossing bound in func and capture mode.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set head_master [[ord::get_db] findMaster sg13g2_and2_1]

set report [open [file join $report_dir scan_chains.rpt] w]
puts $report [format "%-6s %-8s %7s  %-50s %s" chain domain length first last]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set in_term [$block findBTerm "$scan_in_port\[$index\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "no net on $scan_in_port\[$index\]"
  }
  set in_net [$in_term getNet]
  set gate_inputs [$in_net getITerms]
  if {[llength $gate_inputs] != 1} {
    fail "$scan_in_port\[$index\] drives [llength $gate_inputs] pins, expected the scan_en gate alone"
  }

  set head_gate [odb::dbInst_create $block $head_master "scan_head_gate_$index"]
  set head_net [odb::dbNet_create $block "scan_head_$index"]
  [$head_gate findITerm A] connect $in_net
  [$head_gate findITerm B] connect $scan_enable_net
  [$head_gate findITerm X] connect $head_net
  $head_gate setLocation {*}[[lindex $order 0] getLocation]
  $head_gate setPlacementStatus PLACED

  set previous $head_net
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  foreach iterm $gate_inputs {
    $iterm disconnect
    $iterm connect $previous
  }

  set last [lindex $order end]
  if {[string match *stage1* [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts $report [format "%-6d %-8s %7d  %-50s %s" $index $domain [llength $order] [[lindex $order 0] getName] [$last getName]]
  incr index
}
close $report
puts [exec cat [file join $report_dir scan_chains.rpt]]

# CHECK
# Every scan flop must sit in exactly one chain, and no scan input may still hold its own flop.
set stitched 0
foreach chain $chains {
  incr stitched [llength [lindex $chain 1]]
}
set total 0
set held 0
foreach inst [$block getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    incr held
  }
}
if {$stitched != $total || $held > 0} {
  fail "$stitched of $total scan flops stitched, $held still hold themselves"
}

save_stage 3_3_chains
