set checkpoint floorplan
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
run_hook scan

set block [ord::get_db_block]

# SCAN FLOPS
# Each flop is made anew as its scan twin, so the SRAM register fences are
# noted by name before the swap and filled again after it.
set members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    lappend members [$group getName] [$inst getName]
  }
}
scan_swap scan_en
foreach {group_name inst_name} $members {
  set inst [$block findInst $inst_name]
  if {[$inst getGroup] eq "NULL"} {
    [$block findGroup $group_name] addInst $inst
  }
}
utl::report "fenced registers after the swap: [expr {[llength $members] / 2}]"

# CLOCK GATES
scan_clock_gates scan_en
check_scan_clock_gates scan_en

save_checkpoint scan
