source [file join [file dirname [info script]] common.tcl]
load_stage 4_1_cts
set block [ord::get_db_block]

# SHIFT-MODE CLOCK BALANCE
# In shift mode scan_clk clocks all three domains, and every path between them gets a hold check. The
# domains' trees differ in depth, so the scan_clk branch into each earlier domain's multiplexer gets
# buffers until the mean register arrivals agree. Without them, shift-mode hold repair put hundreds of delay
# cells on paths that limit functional setup.
set ::clock_tree_built 1
read_constraints $shift_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# The loads that take scan_clk into each domain, found through the port's repeaters: the mode multiplexer of
# each controller, and the APB root switch's test side, whose flops and gate share one branch.
set scan_inputs {}
set pending [list [[$block findBTerm $scan_clock_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set reached 0
    foreach {domain patterns} $scan_clock_entries {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict lappend scan_inputs $domain $iterm
          set reached 1
        }
      }
    }
    if {!$reached && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
dict for {domain iterms} $scan_inputs {
  set nets [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
  if {[llength $nets] != 1} {
    fail "scan_clk enters $domain on [llength $nets] nets: $nets"
  }
}

proc mean_arrival {domain} {
  set sum 0.0
  set count 0
  foreach iterm [domain_sinks $domain] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no scan_clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

set domains [lsort -unique [dict keys $scan_inputs]]
if {[llength $domains] != 3} {
  fail "scan_clk enters [llength $domains] domains, expected 3"
}
for {set round 1} {$round <= $scan_balance_rounds} {incr round} {
  set means {}
  foreach domain $domains {
    dict set means $domain [mean_arrival $domain]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "shift balance round $round: [join [lmap domain $domains {format "%s %.3f" $domain [dict get $means $domain]}] {, }]"
  set added 0
  foreach domain $domains {
    if {$latest - [dict get $means $domain] <= $scan_balance_band} {
      continue
    }
    set iterms [dict get $scan_inputs $domain]
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set buffer "scan_clk_${domain}_delay$round"
    set created [insert_buffer -buffer_cell $scan_balance_buffer -load_pins $pins -buffer_name $buffer \
      -net_name ${buffer}_net -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]]
    set inst [$block findInst [get_full_name $created]]
    if {$inst eq "NULL"} {
      fail "no buffer in front of $domain's scan_clk loads after insert_buffer"
    }
    [[$inst findITerm X] getNet] setSigType CLOCK
    dict set scan_inputs $domain [list [$inst findITerm A]]
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir balance_placement.rpt]
connect_supplies

estimate_parasitics -placement
report_timing_summary balance
report_cell_count balance
save_stage 4_2_balance
