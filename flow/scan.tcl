source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan
set block [ord::get_db_block]

# FLOP SWAP
# odb swaps masters only between equal pin lists, so each flop is rebuilt under its own name on the same nets.
set scan_cell [[ord::get_db] findMaster $scan_master]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  fail "$scan_enable_port drives no net"
}
set swapped 0
foreach inst [scan_candidates $block] {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_cell $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$scan_master has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  # Until the chains are stitched, each scan input takes the flop's own output, which holds the flop while shifting.
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
puts "swapped $swapped flops to $scan_master"

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "flops left unscanned: $plain"

save_stage 2_2_scan
