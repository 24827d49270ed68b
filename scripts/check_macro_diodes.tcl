# SRAM ANTENNA DIODES
# On a database: every SRAM input pin, and every gate that an SRAM output drives, has an antenna diode on its
# net within macro_diode_reach um (flow/diodes.tcl, which also gives the pin list). Each pin without one is
# listed, and the check fails if there is any, or if the database has no SRAM pins to judge.
set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]
source [file join $project_root flow diodes.tcl]

set database [file join $build_dir 6_final.odb]
if {[info exists ::env(CHECK_DB)]} {
  set database [file normalize $::env(CHECK_DB)]
}
if {![file exists $database]} {
  fail "no database $database"
}
read_views
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($macro_diode_reach * $dbu)}]

set judged 0
set missing 0
set macro_pins 0
set gate_pins 0
set farthest 0
set close 0
set near [expr {round($macro_diode_near * $dbu)}]
foreach iterm [macro_diode_targets] {
  incr judged
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    incr macro_pins
  } else {
    incr gate_pins
  }
  set nearest [nearest_macro_diode $iterm]
  set name "[$inst getName]/[[$iterm getMTerm] getName] ([[$iterm getNet] getName])"
  if {$nearest eq ""} {
    puts "MISSING $name: no diode on the net"
    incr missing
  } elseif {[lindex $nearest 1] > $reach} {
    puts [format "MISSING %s: nearest diode %s at %.2f um" $name [[lindex $nearest 0] getName] \
      [expr {double([lindex $nearest 1]) / $dbu}]]
    incr missing
  } else {
    set farthest [expr {max($farthest, [lindex $nearest 1])}]
    incr close [expr {[lindex $nearest 1] <= $near}]
  }
}
set diodes 0
foreach inst [$block getInsts] {
  incr diodes [string match macro_diode_* [$inst getName]]
}
puts [format "sram diodes: %d pins judged (%d SRAM inputs, %d gates on SRAM outputs), %d without a diode within %.1f um, %d with one within %.1f um, farthest %.2f um; %d macro_diode cells" \
  $judged $macro_pins $gate_pins $missing $macro_diode_reach $close $macro_diode_near [expr {double($farthest) / $dbu}] $diodes]
if {$macro_pins == 0 || $gate_pins == 0} {
  fail "no SRAM pins found in $database"
}
if {$missing > 0} {
  fail "$missing SRAM pins without an antenna diode within $macro_diode_reach um"
}
puts "SRAM DIODES PASS"
