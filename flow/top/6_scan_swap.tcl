set design build/action_pipeline/5_pins.odb
source flow/top/open.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_clock [[$block findBTerm tck] getNet]

# flops kept out of the chains
# the clock unit's divider enables the AXI clock, a synchronizer must never take a chain
# inside it, and the TAP runs on tck, which never shifts
set kept_patterns {u_clock_unit.* *synchronizer.stage*}

# scan flops
# every other DFFHQNx<n> is replaced by the SDFHx<n> of its flavor under the same name.
# both have the inverted output QN, so the function is unchanged while scan_en is 0. SI
# is left open here and the chains are stitched by location after placement.
set swapped 0
set kept {}
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$instance getName]
  set clock_net [[$instance findITerm CLK] getNet]
  set skip [expr {$clock_net eq $test_clock}]
  foreach pattern $kept_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$instance findITerm $pin] getNet]
  }
  odb::dbInst_destroy $instance

  set scan_flop [odb::dbInst_create $block [$database findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set report [open build/action_pipeline/6_scan_swap/report.txt w]
puts $report "scan flops swapped: $swapped"
puts $report "flops kept out of scan: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

write_db build/action_pipeline/6_scan_swap.odb
