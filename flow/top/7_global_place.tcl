set design build/action_pipeline/6_scan_swap.odb
source flow/top/open.tcl

# routing layers seen by the placer
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global placement
# the buffers from synthesis are removed first, so that placement sees the logic and
# repair buffers it again for the wires that it gave. the AXI clock is defined on the
# buffer after the clock unit's gate, which must stay.
# the BIST's enable keeps its driver too, since the mbist mode's constraints set their
# case on the driver of the net bist_active: with release 1.1's netlist, synthesis drove
# it from a buffer, which the timing-driven placement removed as well, leaving the net
# under its input's name. a dont_touch on the net alone did not keep it.
set bist_driver [get_cells -of_objects [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]]
set_dont_touch [get_cells u_clock_unit.axi_buffer]
set_dont_touch $bist_driver
remove_buffers
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)
unset_dont_touch $bist_driver
if {[[ord::get_db_block] findNet bist_active] eq "NULL"} {
  error "the net bist_active, which the mbist mode's constraints name, was lost"
}

# port buffers and electrical repair
# test_mode is held by case analysis, which buffer_ports and repair_design pass over,
# although its wire reaches every tile. the case is lifted while the ports are buffered.
unset_case_analysis [get_ports test_mode]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# report
set report build/action_pipeline/7_global_place/report.txt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

write_db build/action_pipeline/7_global_place.odb
