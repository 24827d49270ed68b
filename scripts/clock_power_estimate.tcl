set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

# Clock network power of a database at any stage, at the typical corner, for trials before sign-off. Each
# cell of the clock network is given full clock activity, and its power is then scaled by the enabled share of
# the clock gates above it on the workload run (scripts/gate_activity.sh), a gate by its own share as well, so
# that a gate raised above a subtree counts the subtree at the gate's share.
foreach name {CHECK_DB GATE_ACTIVITY ESTIMATE_REPORT} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
set database [file normalize $::env(CHECK_DB)]
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
foreach file [list $database $::env(GATE_ACTIVITY)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# ENABLED SHARES
set shares {}
set handle [open $::env(GATE_ACTIVITY) r]
gets $handle header
if {[lrange [split $header "\t"] 0 3] ne {gate domain edges enabled_share}} {
  fail "unexpected header in $::env(GATE_ACTIVITY): $header"
}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] gate domain edges share
  # a gate whose clock had no edge on the workload run (a test gate) passes nothing
  if {$share eq "NA" && $edges == 0} {
    set share 0.0
  }
  if {![string is double -strict $share]} {
    fail "unparsed line in $::env(GATE_ACTIVITY): $line"
  }
  dict set shares $gate $share
}
close $handle
if {[dict size $shares] == 0} {
  fail "no enabled share in $::env(GATE_ACTIVITY)"
}

# TYPICAL CORNER
read_views
read_liberty $typical_cell_lib
foreach lib $typical_macro_libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_wire_rc
switch -glob -- $parasitics {
  placement {estimate_parasitics -placement}
  global_route {estimate_parasitics -global_routing}
  *.spef {read_parasitics_file $parasitics}
  default {fail "PARASITICS is placement, global_route or a SPEF file, not $parasitics"}
}

# CLOCK NETWORK
# Every cell on a clock net's driver side, from the ports down to the registers' clock pins. A copy of a gate
# takes its original's share.
set block [ord::get_db_block]
set gate_master sg13g2_slgcp_1
proc gate_share {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {_clone[0-9]+$} $name {} original
  if {![dict exists $::shares $original]} {
    fail "no enabled share for clock gate $name"
  }
  return [dict get $::shares $original]
}

# The ports' shares: scan_clk is held low on the workload run.
set rows {}
set visited {}
set pending {}
set clock_pins {}
foreach {port share} {clk_smp 1.0 clk_est 1.0 pclk 1.0 scan_clk 0.0} {
  lappend pending [list [[$block findBTerm $port] getNet] $share 0 $port]
}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net share depth port
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    if {$master ne $gate_master && ([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock])} {
      dict set visited [$inst getName] 1
      lappend rows [list [$inst getName] $master sink $share $depth $port]
      dict lappend clock_pins $port "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output eq ""} {
      continue
    }
    dict set visited [$inst getName] 1
    set below $share
    set kind network
    if {$master eq $gate_master} {
      set kind gate
      set below [expr {$share * [gate_share $inst]}]
    }
    # a gate's latch sees every edge, but on the workload run most of its power follows its output
    lappend rows [list [$inst getName] $master $kind $below $depth $port]
    dict lappend clock_pins $port "[$inst getName]/[[$iterm getMTerm] getName]" "[$inst getName]/[[$output getMTerm] getName]"
    lappend pending [list [$output getNet] $below [expr {$depth + 1}] $port]
  }
}

# POWER
# Through a clock gate the timer derives a clock net's activity from the enable's default activity, so every
# pin of the clock network is given its clock's full activity, in transitions per period of the fastest clock.
set fastest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
dict for {port pins} $clock_pins {
  set period [get_property [get_clocks $port] period]
  set pins [lmap pin [lsort -unique $pins] {string map {\\ {}} $pin}]
  set_power_activity -pins [get_pins $pins] -activity [expr {2.0 * $fastest / $period}] -duty 0.5
}

set cells {}
foreach row $rows {
  set cell [sta::find_instance [lindex $row 0]]
  if {$cell eq "" || $cell eq "NULL"} {
    set cell [sta::find_instance [string map {\\ {}} [lindex $row 0]]]
  }
  if {$cell eq "" || $cell eq "NULL"} {
    fail "no timing instance for [lindex $row 0]"
  }
  lappend cells $cell
}
set json $::env(ESTIMATE_REPORT).json
report_power -instances $cells -format json -digits 9 > $json
set handle [open $::env(ESTIMATE_REPORT).cells w]
puts $handle "instance\tcell\tkind\tshare\tdepth\tclock"
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle
puts "clock network cells: [llength $rows], parasitics $parasitics, database $database"
