# CHAIN REPORT FROM A DATABASE
# Traces every chain of the loaded database and writes a report in the form of the flow's chain report.
proc chain_next_scan_inputs {net} {
  set found {}
  set pending [list $net]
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
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match $::scan_flops $master]} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc write_chain_report {reference path} {
  set block [ord::get_db_block]
  # domains by chain index, from the flow's report
  set domains {}
  set handle [open $reference r]
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    dict set domains [lindex $line 0] [lindex $line 1]
  }
  close $handle

  set out [open $path w]
  puts $out [format "%-6s %-8s %7s  %-50s %s" chain domain length first last]
  set index 0
  while 1 {
    set in_term [$block findBTerm "$::scan_in_port\[$index\]"]
    if {$in_term eq "NULL"} {
      break
    }
    if {![dict exists $domains $index]} {
      fail "chain $index is not in $reference"
    }
    set head [$block findInst "scan_head_gate_$index"]
    if {$head eq "NULL"} {
      fail "no head gate for chain $index"
    }
    set order {}
    set seen {}
    set net [[$head findITerm X] getNet]
    while 1 {
      set next [chain_next_scan_inputs $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        fail "chain $index: [$net getName] reaches [llength $next] scan inputs"
      }
      set flop [lindex $next 0]
      if {[dict exists $seen [$flop getName]]} {
        fail "chain $index: [$flop getName] is reached twice"
      }
      dict set seen [$flop getName] 1
      lappend order $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {[llength $order] == 0} {
      fail "chain $index reaches no scan flop"
    }
    puts $out [format "%-6d %-8s %7d  %-50s %s" $index [dict get $domains $index] [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
  }
  close $out
  if {$index != $::scan_chains} {
    fail "$index chains traced, $::scan_chains expected"
  }
  puts [exec cat $path]
}
