source [file join [file dirname [info script]] eco_common.tcl]

load_stage 4_route
set block [ord::get_db_block]
connect_supplies
check_placement -verbose -report_file_name [file join $report_dir eco_final_placement.rpt]
check_macros

# CHANGES AGAINST RELEASE 1.0
lassign [compare_with_start] comparison start_db
odb::dbDatabase_destroy $start_db
set moved [dict get $comparison moved]
set removed [dict get $comparison removed]
if {[llength $moved] > 0 || [llength $removed] > 0} {
  fail "[llength $moved] cells of 1.0 moved and [llength $removed] removed: [lrange [concat $moved $removed] 0 9]"
}

set cells {}
set fillers_added 0
foreach inst [dict get $comparison added] {
  if {[is_filler $inst]} {
    incr fillers_added
  } else {
    lappend cells $inst
  }
}
set counts {}
foreach inst $cells {
  dict incr counts [[$inst getMaster] getName]
}

# FINAL DATABASE AND NETLIST
save_stage eco_final
set final_def [file join $build_dir eco_final.def]
write_def $final_def
write_verilog [file join $build_dir ${design_name}_eco_final.v]

# NETS AGAINST RELEASE 1.0
# Each net's DEF statement, connections and wires, is compared with that of 1.0's final DEF.
proc def_nets {path} {
  set nets {}
  set inside 0
  set name ""
  set text ""
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set line [string trim $line]
    if {[string match "- *" $line]} {
      set name [lindex [split $line] 1]
      set text $line
    } else {
      append text " " $line
    }
    if {[string index $line end] eq ";"} {
      dict set nets $name $text
    }
  }
  close $handle
  return $nets
}

set start_nets [def_nets [file join [file dirname $start_database] 6_final.def]]
set final_nets [def_nets $final_def]
set touched {}
foreach net [eco_nets] {
  dict set touched [$net getName] 1
}
set new_nets {}
set rerouted {}
set adjusted {}
dict for {name text} $final_nets {
  if {![dict exists $start_nets $name]} {
    lappend new_nets $name
  } elseif {[dict get $start_nets $name] ne $text} {
    if {[dict exists $touched $name]} {
      lappend rerouted $name
    } else {
      lappend adjusted $name
    }
  }
}
set lost_nets 0
foreach name [dict keys $start_nets] {
  if {![dict exists $final_nets $name]} {
    incr lost_nets
  }
}

set lines [list "cells added: [llength $cells]"]
foreach master [lsort [dict keys $counts]] {
  lappend lines [format "  %-22s %3d" $master [dict get $counts $master]]
}
lappend lines {*}[placed_lines $cells]
lappend lines "cells of 1.0 moved or removed, fillers aside: 0"
lappend lines "fillers of 1.0 removed: [llength [dict get $comparison fillers_removed]]"
foreach name [lsort [dict get $comparison fillers_removed]] {
  lappend lines "  $name"
}
lappend lines "fillers added: $fillers_added"
lappend lines "nets added: [llength $new_nets]"
foreach name [lsort $new_nets] {
  lappend lines "  $name"
}
lappend lines "nets of 1.0 on the new cells, routed again: [llength $rerouted]"
foreach name [lsort $rerouted] {
  lappend lines "  $name"
}
lappend lines "other nets of 1.0 whose wires the detailed router changed: [llength $adjusted]"
foreach name [lsort $adjusted] {
  lappend lines "  $name"
}
lappend lines "nets of 1.0 removed: $lost_nets"
write_lines eco_final.rpt $lines
puts [join $lines \n]

# PARASITICS
# The extraction alters the router's wires in memory, so it runs after the database has been written.
write_extracted_parasitics eco_final
report_cell_count eco_final
