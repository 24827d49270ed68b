source [file join [file dirname [info script]] common.tcl]

# PARASITICS OF A ROUTED STAGE
# Written in a session of their own, since the extraction alters the router's wires in memory.
set stage $::env(EXTRACT_STAGE)
load_stage $stage
write_extracted_parasitics $stage
