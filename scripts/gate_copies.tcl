source [file join [file dirname [info script]] .. flow common.tcl]

set out $::env(GATING_OUT)
set ::report_dir $out
set mode $::env(GATING_MODE)

# GROUPS
set groups {}
set handle [open $::env(GATING_GROUPS) r]
set header [split [gets $handle] \t]
set group_column [lsearch $header group]
set flops_column [lsearch $header flops]
set enable_column [lsearch $header enable_nets]
if {$group_column < 0 || $flops_column < 0 || $enable_column < 0} {
  fail "no group, flops or enable_nets column in $::env(GATING_GROUPS)"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  lappend groups [lindex $fields $group_column] [lindex $fields $flops_column] [lindex $fields $enable_column]
}
close $handle
if {[llength $groups] == 0} {
  fail "no groups in $::env(GATING_GROUPS)"
}

# The database escapes the brackets of bus bits.
proc find_flop {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

read_views

if {$mode eq "copies"} {
  read_db $::env(GATING_PLACED)
  set block [ord::get_db_block]

  # SPLIT RULE
  # The procedures are taken from the tree stage itself, so that the count follows its rule.
  set handle [open [file join $project_root flow cts.tcl] r]
  set lines [split [read $handle] \n]
  close $handle
  foreach name {crossed_macro split_at_macro split_by_location} {
    set start [lsearch -glob $lines "proc $name *"]
    if {$start < 0} {
      fail "no proc $name in flow/cts.tcl"
    }
    set definition ""
    foreach line [lrange $lines $start end] {
      append definition $line \n
      if {[info complete $definition]} {
        break
      }
    }
    eval $definition
  }

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $macro_boxes] != 10} {
    fail "expected 10 SRAMs, found [llength $macro_boxes]"
  }
  set dbu [$block getDefUnits]
  set macro_margin [expr {round($clock_macro_margin * $dbu)}]
  set gate_span [expr {round($clock_gate_span * $dbu)}]

  # CANDIDATE GROUPS
  set handle [open [file join $out copies.tsv] w]
  puts $handle "group\tregisters\tcopies\twidth_um\theight_um"
  set total 0
  foreach {group flops enable_nets} $groups {
    set members {}
    foreach name $flops {
      set inst [find_flop $block $name]
      lassign [$inst getLocation] x y
      lappend members [list $name $x $y]
    }
    set parts [split_by_location $members $clock_gate_fanout $gate_span 1]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts $handle [format "%s\t%d\t%d\t%.1f\t%.1f" $group [llength $members] [llength $parts] $width $height]
    incr total [llength $parts]
  }
  close $handle
  puts "gate_copies: candidate groups [expr {[llength $groups] / 3}], copies $total"

  # EXISTING GATES
  # The same count for the gates that the tree stage copies, against the copies that it built.
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  set gates 0
  set gated 0
  set copies 0
  foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master || [string match u_occ_* [$gate getName]]
        || [string match u_pclk_switch.* [$gate getName]]} {
      continue
    }
    set members {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend members [list $iterm $x $y]
      }
    }
    incr gates
    incr gated [llength $members]
    incr copies [llength [split_by_location $members $clock_gate_fanout $gate_span 1]]
  }
  puts "gate_copies: existing gates $gates, gated registers $gated, copies $copies"
} elseif {$mode eq "timing"} {
  read_timing_views
  read_db $::env(GATING_ROUTED)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints $func_sdc
  read_wire_rc
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  estimate_parasitics -global_routing

  # ENABLE SLACK
  # The worst path into the group's registers through the generic netlist's enable net or a net of the load
  # condition's own signals, where one of them survives in the database. Elsewhere it is the worst slack at
  # the registers' D pins, which no path from the enable can undercut.
  set handle [open [file join $out timing.tsv] w]
  puts $handle "group\tslack\tthrough\tpin"
  foreach {group flops enable_nets} $groups {
    set pins {}
    foreach name $flops {
      set inst [find_flop $block $name]
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"]
    }
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst eq "" || ![string is double -strict $worst] || abs($worst) > 1e6} {
      fail "$group: no setup slack at the D pins"
    }
    set through D
    set nets {}
    foreach name $enable_nets {
      set pattern "^[string map {. \\.} $name](\\\[\[0-9\]+\\\])?"
      foreach net [get_nets -quiet "$name*"] {
        if {[regexp "$pattern\$" [get_full_name $net]]} {
          lappend nets $net
        }
      }
      # A register's own output net is renamed in mapping, so its flops' Q pins stand for it.
      foreach cell [get_cells -quiet "$name*"] {
        if {[regexp "${pattern}_reg\$" [get_full_name $cell]]} {
          lappend nets [get_pins -of_objects $cell -filter "name == Q"]
        }
      }
    }
    if {[llength $nets] > 0} {
      set path [find_timing_paths -through $nets -to $pins -path_delay max -group_path_count 1]
      if {[llength $path] == 1} {
        set worst [get_property $path slack]
        set worst_pin [get_full_name [get_property $path endpoint]]
        set through enable
      }
    }
    puts $handle [format "%s\t%.3f\t%s\t%s" $group $worst $through $worst_pin]
  }
  close $handle
} else {
  fail "GATING_MODE is $mode, not copies or timing"
}
puts "gate_copies: done"
