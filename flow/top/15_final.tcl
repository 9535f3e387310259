set ::clock_tree_built 1
set design build/action_pipeline/14_eco.odb
source flow/top/open.tcl
source flow/top/clock_report.tcl

# one corner a session (TOP_CORNER): the slow session writes the database, layout,
# netlist and parasitics and reports at its corner; the fast session reads
# them back and reports at its own
set corner $::env(TOP_CORNER)
set report_dir build/action_pipeline/15_final
file mkdir $report_dir

if {$corner eq "ss"} {
  # database, layout and netlist
  # written before extraction, which drops the router's patches
  write_db build/action_pipeline/action_pipeline.odb
  write_def build/action_pipeline/action_pipeline.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
    build/action_pipeline/action_pipeline.v

  # parasitics
  # the kit has one set of extraction rules, so the three corners' files hold the same
  # values. the typical file serves the power analysis.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach name {ss tt ff} {
    write_spef build/action_pipeline/action_pipeline_$name.spef
  }
}
read_spef -corner $corner build/action_pipeline/action_pipeline_$corner.spef

# report
stage_report $report_dir/report_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/report_$corner.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/hold_paths_$corner.txt

# hops into tile 0 and out of tile 7
set missed [check_hops $report_dir/hops_$corner.txt $corner]
if {[llength $missed]} {
  error "the hop [join $missed { and }] keeps less than $::env(TOP_HOP_MARGIN) ps at $corner"
}
