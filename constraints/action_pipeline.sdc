source /opt/signoff/sdc.tcl

# sign-off names the mode. without it (the flow) the functional clocks are used and
# scan_en and the BIST select are left free, so that repair also sees the scan and BIST
# paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period 833
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]

# AXI clock
# clk passed by the clock unit's gate on every second cycle, so the clock is high for the
# first half of each passed core cycle. it is defined on the buffer after the gate, ahead
# of its tree. in shift the gate is open and the AXI registers run on clk.
set axi_clock clk
if {$mode ne "shift"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_unit.axi_buffer/Y]
  set axi_clock axi_clk
}

# test clock
create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the staging SRAM has a typical view only, which is used at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# test controls
if {$mode in {flow func mbist}} {
  # test_mode is static and 0 in functional use: the divider enables the AXI clock,
  # every clock gate follows its enable and the resets come from their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode in {func mbist}} {
  # scan_en is 0 outside scan, so only the functional inputs of the scan flops are timed
  set_case_analysis 0 [get_ports scan_en]
  # the lockup latches exist only after scan stitching
  set lockups [get_cells -quiet -hierarchical scan_lockup_*]
  if {[llength $lockups]} {
    # chain hops: a lockup latch, open while its clock is low, reaches only the SI pins of
    # scan flops whose SE comes from scan_en through buffers, so with scan_en at 0 its half
    # cycle into the next tile is timed for setup in the shift mode alone. hold is checked
    # in every mode. the own scan-enable script proves the structure on the final netlists.
    set_false_path -setup -from $lockups
  }
  # the same hops where the tile is read as its timing view: each tile's scan_out leaves
  # its lockup latches and reaches only the next scan_in or the top's scan flops
  set_false_path -setup -through [get_pins -quiet u_tile*/scan_out*]
}
if {$mode eq "shift"} {
  # test_mode is static and 1 during scan: every clock gate, the AXI clock's as well,
  # is open. scan_en stays free, so that shift and capture are both timed.
  set_case_analysis 1 [get_ports test_mode]
  # the TAP is held in reset during scan, because it is not in the chains
  set_case_analysis 0 [get_ports trst_n]
}
if {$mode eq "mbist"} {
  # the BIST owns both SRAM ports while it runs, so that its address, data and compare
  # paths are timed in place of the loader's and the host's
  set_case_analysis 1 [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]
}

# drivers and loads
# views for the chip are written with ideal drivers, because a driving cell on clk would
# be counted into every arc of the block's timing model
if {![info exists ::env(TOP_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# header ports
# inputs have 333 ps and outputs 375 ps outside the block, counted from the mean clock
# arrival at the port registers. axi_phase is captured with the header.
set core_outside [at_mean_arrival clk]
set header_inputs [get_ports {hdr_in_* axi_phase}]
set header_outputs [get_ports hdr_out_*]
set_input_delay {*}$core_outside -max 333 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 375 $header_outputs
set_output_delay {*}$core_outside -min 0 $header_outputs

# host port
# 833 ps outside the block each way, against the AXI clock at the block's boundary
set axi_outside [at_mean_arrival $axi_clock]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
  s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* update_irq}]
set_input_delay {*}$axi_outside -max 833 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 833 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan ports
# budgeted like the header ports, as the same share of the core period
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
if {$mode eq "flow"} {
  # scan_en switches only in scan, where the clock period is 10 ns, twelve core periods.
  # the flow times its setup over those twelve periods, so that its spread to every scan
  # flop and tile is buffered for the scan clock only, and keeps its hold check at the
  # launch edge, as the shift mode has it. the hold multiplier counts capture periods,
  # which are two core periods at the AXI registers.
  set_multicycle_path 12 -setup -from [get_ports scan_en]
  set_multicycle_path 11 -hold -end -from [get_ports scan_en]
  # chain hops leave each tile through its lockup latch on the falling edge and matter
  # only at the scan clock, where the shift mode times them, so the flow does not repair
  # their setup at the core period. the tile is a leaf cell here, so its pins are named.
  set_false_path -setup -from [get_cells -quiet scan_lockup_*]
  set_false_path -setup -through [get_pins -quiet u_tile*/scan_out*]
}

# test access port
# the tester drives tms and tdi from the falling edge of tck and samples tdo, which the
# TAP launches on the falling edge, at the next rising edge
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -clock_fall -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 5000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# asynchronous resets
# rst_n and s_axi_aresetn enter two-stage synchronizers and trst_n clears the TAP
# directly. each is bounded to one period of the core clock, so that assertion reaches
# every flop within a cycle, and has no hold check because its release is synchronized
# or, for trst_n, kept away from the tck edge by the specification.
set reset_ports [get_ports {rst_n s_axi_aresetn trst_n}]
set_max_delay $period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# core and TCK crossings
# the BIST start bit enters a two-stage synchronizer on the core side, and the done and
# pass bits enter two each on the TCK side. the SRAM select is held stable while start
# crosses. each crossing is bounded to one core period instead of being timed against the
# unrelated clock, and has no hold check.
set tap_to_core [get_cells {u_tap.start* u_tap.select*}]
set core_to_tap [get_cells {u_memory_bist.done* u_memory_bist.pass*}]
set_max_delay 833 -ignore_clock_latency -from $tap_to_core -to [get_clocks clk]
set_false_path -hold -from $tap_to_core -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from $core_to_tap -to [get_clocks tck]
set_false_path -hold -from $core_to_tap -to [get_clocks tck]
