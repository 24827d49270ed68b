set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

# One raised gate's enable pin is left unconnected, so that its enable is untimed.
read_views
read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match [lindex $clock_raised_gates 0] [$inst getName]]} {
    [$inst findITerm GATE] disconnect
    puts "enable of [$inst getName] disconnected"
    write_db $::env(OUT_DB)
    exit
  }
}
fail "no raised gate found"
