set design build/stage_tile/7_global_place.odb
source flow/tile/open.tcl

# legalization
detailed_placement
estimate_parasitics -placement

# setup repair
repair_timing -setup -setup_margin 0 -repair_tns 100
# slew and load are repaired 15% inside the limits, because routed wires came out longer
# than the estimates and left 15 pins up to 8% over the slew limit at sign-off
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# report
report_placement build/stage_tile/8_detail_place/report.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > build/stage_tile/8_detail_place/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 \
  > build/stage_tile/8_detail_place/hold_paths.txt

write_db build/stage_tile/8_detail_place.odb
