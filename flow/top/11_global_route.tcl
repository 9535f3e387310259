set ::clock_tree_built 1
set design build/action_pipeline/10_clock_tree.odb
source flow/top/open.tcl
source flow/top/clock_report.tcl

set report_dir build/action_pipeline/11_global_route

# routing layers
# signals route from M2 to M7 and clocks on M6 and M7, whose resistance is a third below
# M4's and M5's. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# repair with routed parasitics
# this session holds the slow corner only; hold is repaired at the fast corner in a
# session of its own (hold.tcl), which routes again
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# report
estimate_parasitics -global_routing
stage_report $report_dir/report.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $report_dir/report.txt
check_hops $report_dir/hops_ss.txt ss

write_db build/action_pipeline/11_global_route_setup.odb
