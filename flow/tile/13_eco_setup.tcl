# threshold swap on the setup paths after the ECO's reroute, in a session of its own
# a net routed again beside the new and moved cells can come out longer: on release 1.1's
# tile the NOR2x1 ahead of four crossbar input buffers went from 7.7 to 13.1 fF and its
# path to -12.6 ps (runs record tile-route-5). an LVT cell has the layout of its RVT
# twin, so the swap changes no wire and the extracted parasitics stand. this session reads
# the database that flow/tile/13_eco.tcl wrote ahead of extraction, which drops the wires'
# patches, and extracts nothing.
set ::clock_tree_built 1
set design build/stage_tile/13_eco.odb
source flow/tile/open.tcl
source flow/tile/reports.tcl
source flow/tile/eco_swap.tcl

foreach corner [dict keys $corners] {
  read_spef -corner $corner build/stage_tile/13_eco_$corner.spef
}
report_corner_slack build/stage_tile/13_eco/slack_after_route.txt
set late_swaps [swap_setup_paths $::env(TILE_ECO_SETUP_MARGIN)]

# layout and netlist
write_db build/stage_tile/13_eco.odb
write_def build/stage_tile/13_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  build/stage_tile/13_eco.v

# report
set report [open build/stage_tile/13_eco/changes.txt a]
puts $report "cells swapped to LVT on setup paths after the reroute: $late_swaps"
puts $report "slew violations left on the extracted parasitics: [llength [slew_violators]]"
close $report
report_placement build/stage_tile/13_eco/report.txt
report_clock_tree build/stage_tile/13_eco/clock.txt
report_corner_slack build/stage_tile/13_eco/slack.txt
report_scan_chains build/stage_tile/13_eco/scan_chains.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > build/stage_tile/13_eco/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -digits 1 > build/stage_tile/13_eco/hold_paths.txt
