source [file join [file dirname [info script]] eco_common.tcl]

load_stage 6_eco_last
set block [ord::get_db_block]
connect_supplies
check_placement -verbose -report_file_name [file join $report_dir eco_final_placement.rpt]
check_macros

# CHANGES AGAINST RELEASE 2.0
# No 2.0 cell moves, and the cells gone are those that the insertion removed. 2.0 cells that the repair rounds
# gave another size are listed.
lassign [compare_with_start] comparison start_db
set start_block [[$start_db getChip] getBlock]
# Fillers are placed afresh round each change, so their names may come back in another size; they are counted
# apart.
set resized {}
set fillers_resized 0
foreach inst [$start_block getInsts] {
  set now [$block findInst [$inst getName]]
  if {$now eq "NULL" || [[$inst getMaster] getName] eq [[$now getMaster] getName]} {
    continue
  }
  if {[is_filler $inst] && [is_filler $now]} {
    incr fillers_resized
  } else {
    lappend resized [list [$inst getName] [[$inst getMaster] getName] [[$now getMaster] getName]]
  }
}
odb::dbDatabase_destroy $start_db
set moved {}
foreach name [dict get $comparison moved] {
  set inst [$block findInst $name]
  if {[lsearch -exact -index 0 $resized $name] < 0 && ![is_filler $inst]} {
    lappend moved $name
  }
}
# the insertion's list, from its report: the lines under "cells removed", after the count of each master
set handle [open [file join $report_dir 1_insert.rpt] r]
set removed_by_insertion {}
set inside 0
foreach line [split [read $handle] \n] {
  if {[regexp {^cells removed: (\d+)$} $line -> expected]} {
    set inside 1
  } elseif {$inside && [regexp {^  (\S+)\s+(sg13g2_\S+)\s+[-0-9.]+\s+[-0-9.]+\s} $line -> name master]} {
    lappend removed_by_insertion $name
  } elseif {$inside && ![string match "  *" $line]} {
    break
  }
}
close $handle
if {![info exists expected] || [llength $removed_by_insertion] != $expected} {
  fail "the insertion report lists [llength $removed_by_insertion] removed cells, not its count"
}
set removed_by_insertion [lsort $removed_by_insertion]
set removed [lsort [dict get $comparison removed]]
if {[llength $moved] > 0} {
  fail "[llength $moved] cells of 2.0 moved: [lrange $moved 0 9]"
}
if {$removed ne $removed_by_insertion} {
  fail "cells gone from 2.0 differ from those that the insertion removed"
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

# NETS AGAINST RELEASE 2.0
# Each net's DEF statement, connections and wires, is compared with that of 2.0's final DEF.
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

set start_nets [def_nets $start_def]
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
lappend lines "cells of 2.0 moved: 0"
lappend lines "cells of 2.0 removed by the insertion: [llength $removed]"
foreach name $removed {
  lappend lines "  $name"
}
lappend lines "cells of 2.0 resized: [llength $resized]"
foreach item [lsort -index 0 $resized] {
  lappend lines [format "  %-48s %-18s -> %s" {*}$item]
}
lappend lines "fillers of 2.0 removed: [llength [dict get $comparison fillers_removed]]"
lappend lines "fillers of 2.0 whose names came back in another size: $fillers_resized"
lappend lines "fillers added: $fillers_added"
lappend lines "nets added: [llength $new_nets]"
foreach name [lsort $new_nets] {
  lappend lines "  $name"
}
lappend lines "nets of 2.0 on the new or changed cells, routed again: [llength $rerouted]"
foreach name [lsort $rerouted] {
  lappend lines "  $name"
}
lappend lines "other nets of 2.0 whose wires the detailed router changed: [llength $adjusted]"
foreach name [lsort $adjusted] {
  lappend lines "  $name"
}
lappend lines "nets of 2.0 removed: $lost_nets"
write_lines eco_final.rpt $lines
puts [join $lines \n]

# SCAN CHAINS OF THE ECO
# Each chain is traced in the final database from scan_in through its head gate, from each flop's output to
# the next scan input through any buffers and delay cells, to the last flop. The report has the form of 2.0's,
# with the domain of each chain taken from it.
source [file join [file dirname [info script]] eco_chains.tcl]
write_chain_report [file join $project_root build flow reports scan_chains.rpt] [file join $report_dir scan_chains.rpt]

# PARASITICS AND TIMING
# The extraction alters the router's wires in memory, so it runs after the database has been written.
set ::clock_tree_built 1
read_constraints $func_sdc
read_wire_rc
read_extracted_parasitics final
report_timing_summary eco_final
report_cell_count eco_final
