source [file join [file dirname [info script]] eco_common.tcl]

# RELEASE 2.0 STAGES IN THE ECO'S FOLDER
# The extraction and the four repair rounds are release 2.0's own scripts. Each is run here without its first
# line, which would read the 2.0 settings again and point the stages back at build/flow.
set name $::env(ECO_SCRIPT)
set script [file join $project_root flow $name.tcl]
set handle [open $script r]
set text [read $handle]
close $handle
set first [string first \n $text]
if {![regexp {^source .*common\.tcl\]$} [string range $text 0 [expr {$first - 1}]]]} {
  fail "flow/$name.tcl does not start by sourcing common.tcl"
}
uplevel #0 [string range $text $first end]
