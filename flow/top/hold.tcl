# hold repair at the fast corner alone, in a session of its own after the slow corner's
# setup repair (see the corners in open.tcl). HOLD_INPUT and HOLD_OUTPUT name the
# databases; HOLD_ROUTE=1 routes globally again after the repair.
set ::clock_tree_built 1
set design $::env(HOLD_INPUT)
source flow/top/open.tcl
source flow/top/clock_report.tcl
set report_dir $::env(HOLD_REPORT)
file mkdir $report_dir
set route [expr {[info exists ::env(HOLD_ROUTE)] && $::env(HOLD_ROUTE)}]

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
# parasitics from a new global route, or from placement before routing
proc parasitics {congestion} {
  if {$::route} {
    global_route -congestion_report_file $congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
parasitics $report_dir/congestion_before.rpt
stage_report $report_dir/before.txt

# the header ports take their hold time at the mean register arrival with nothing outside,
# so each of their registers that is clocked later than the mean needs buffers on its
# input: about 500 endpoints, more than the default cap of a fifth of the instances.
# a session in the shift mode (SIGNOFF_MODE) repairs that mode's hold on its own,
# because scan_en reached the SE pins of the AXI registers 51 ps early at sign-off.
# delay cells (TOP_HOLD_CELLS) that the platform's *xp* pattern keeps out of every other
# repair are freed for hold repair alone
set delay_cells [get_lib_cells -quiet $::env(TOP_HOLD_CELLS)]
if {[llength $delay_cells]} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 100
if {[llength $delay_cells]} {
  set_dont_use $delay_cells
}
detailed_placement
check_placement -verbose
global_connect
parasitics $report_dir/congestion.rpt
stage_report $report_dir/report.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/hold_paths.txt
if {$route && ![info exists ::env(SIGNOFF_MODE)]} {
  check_hops $report_dir/hops_$::env(TOP_CORNER).txt $::env(TOP_CORNER)
}
write_db $::env(HOLD_OUTPUT)
