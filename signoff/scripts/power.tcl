set ::env(CORNER) TT
set ::env(MODE) func
source signoff/scripts/flat_design.tcl

set activity [require ACTIVITY]
set report [require REPORT]
set scope activity_trace/bench/dut
set sram_mw 2.0
set idle_limit 15.0
set quarter_limit 40.0
# pins that the simulation leaves without activity get a default one, so their share is
# held low
set unannotated_limit 1.0

# density and duty of a pin or port that the run annotates
proc activity_of {object} {
  lassign [get_property $object activity] density duty origin
  if {$origin ne "saif"} {
    puts "FAIL: [get_full_name $object] has no activity from the run ($origin)"
    exit 1
  }
  return [list $density $duty]
}

# probes of the load cases
# the loader's busy flop is high while a copy runs. synthesis may keep it inverted, so
# its share is taken from whichever output the cell has.
set busy_cells [get_cells -quiet {u_image_loader.busy*}]
if {[llength $busy_cells] != 1} {
  puts "FAIL: [llength $busy_cells] cells match the loader's busy flop u_image_loader.busy*"
  exit 1
}
set busy_pin [get_pins -of_objects $busy_cells -filter "direction == output"]
set busy_inverted [expr {[get_property $busy_pin lib_pin_name] eq "QN"}]
if {!$busy_inverted && [get_property $busy_pin lib_pin_name] ne "Q"} {
  puts "FAIL: the loader's busy flop has no Q or QN output"
  exit 1
}
set srams [get_cells -filter "ref_name == fakeram7_256x32" *]
if {[llength $srams] != 2} {
  puts "FAIL: [llength $srams] staging SRAMs in the netlist, not 2"
  exit 1
}
puts "read: [get_full_name $busy_cells] as the copy probe, [llength $srams] SRAMs"

set groups_report [file rootname $report]_groups.rpt
set file [open $groups_report w]
close $file

set failed 0
foreach {run case} {workload "full load" quarter "quarter load" idle idle} {
  set saif [require_file $activity/$run.saif]
  puts "read: $saif"
  set file [open $saif]
  set header [read $file 1000]
  close $file
  if {![regexp {\(DURATION (\d+)\)} $header -> duration]} {
    puts "FAIL: no duration in $saif"
    exit 1
  }
  set window($run) [expr {$duration / 1000.0}]
  read_saif -scope $scope $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    puts "FAIL: no pin is annotated from $saif"
    exit 1
  }
  set unannotated 0
  regexp {unannotated\s+(\d+)} $annotation -> unannotated
  set missing [expr {100.0 * $unannotated / ($annotated + $unannotated)}]
  puts [format "power %s: %d pins annotated from the run, %d (%.1f %%) not, limit %.0f %%" \
    $run $annotated $unannotated $missing $unannotated_limit]
  if {$missing > $unannotated_limit} {
    puts "FAIL: the activity file does not cover the netlist"
    exit 1
  }
  set file [open $groups_report a]
  puts $file "$case ($run)"
  close $file
  report_power -digits 4 >> $groups_report

  # load case
  # the trace counts a toggle for every signal that is 1 when it starts, so levels are
  # judged by their duty
  set valid($run) [expr {100.0 * [lindex [activity_of [get_ports hdr_in_valid]] 1]}]
  set tenant_bits 0
  foreach port [get_ports {hdr_in_tenant[*]}] {
    set duty [lindex [activity_of $port] 1]
    if {$duty > 0.0 && $duty < 1.0} {
      incr tenant_bits
    }
  }
  set duty [lindex [activity_of $busy_pin] 1]
  set copy($run) [expr {100.0 * ($busy_inverted ? 1.0 - $duty : $duty)}]
  set active($run) {}
  set enabled($run) {}
  foreach sram $srams {
    lassign [activity_of [get_pins -of_objects $sram -filter "lib_pin_name == ce_in"]] density duty
    lappend enabled($run) [format "%s %.1f %%" [get_full_name $sram] [expr {100.0 * $duty}]]
    if {$density > 0.0 || $duty > 0.0} {
      lappend active($run) [get_full_name $sram]
    }
  }
  puts [format "power %s: headers in %.1f %% of cycles, copy running %.1f %%, SRAM enables %s" \
    $run $valid($run) $copy($run) [join $enabled($run) ", "]]
  set problems {}
  switch $run {
    workload {
      if {$valid($run) < 99.0} {
        lappend problems "headers arrive in fewer than 99 % of cycles"
      }
      if {$tenant_bits < 2} {
        lappend problems "the tenant bits do not both take both values"
      }
      if {$copy($run) <= 0.0} {
        lappend problems "no copy runs"
      }
      if {[llength $active($run)] == 0} {
        lappend problems "no SRAM is enabled"
      }
    }
    quarter {
      if {$copy($run) <= 0.0} {
        lappend problems "no tenant updates"
      }
    }
    idle {
      if {$valid($run) > 0.0 || $copy($run) > 0.0 || [llength $active($run)] > 0} {
        lappend problems "headers, copies or SRAM accesses in the window"
      }
    }
  }
  foreach problem $problems {
    puts "FAIL: power $run: $problem, so the run is not the $case case"
    set failed 1
  }

  # design_power gives internal, switching, leakage and total for all, sequential,
  # combinational, clock, macro and pad, in W
  set groups [sta::design_power [sta::cmd_scene]]
  set watts 0.0
  foreach group {1 2 3} {
    set watts [expr {$watts + [lindex $groups [expr {4 * $group + 3}]]}]
  }
  set cells($run) [expr {1e3 * $watts}]
  set clock($run) [expr {1e3 * [lindex $groups 15]}]
  set tile_sum 0.0
  foreach tile $tiles {
    set tile_mw [expr {1e3 * [lindex [sta::instance_power $tile [sta::cmd_scene]] 3]}]
    dict set tile_power([get_full_name $tile]) $run $tile_mw
    set tile_sum [expr {$tile_sum + $tile_mw}]
  }
  set tiles_mw($run) $tile_sum
  set top_mw($run) [expr {$cells($run) - $tile_sum}]
  set sram_power($run) [expr {[llength $active($run)] * $sram_mw}]
  set power($run) [expr {$cells($run) + $sram_power($run)}]
  puts [format "power %s: standard cells %.3f mW (tiles %.3f, top %.3f, clock network %.3f), SRAMs %.1f mW, total %.3f mW" \
    $run $cells($run) $tiles_mw($run) $top_mw($run) $clock($run) $sram_power($run) $power($run)]
}

# the tile that draws most at full load, whose activity the tile's IR analysis takes
set highest ""
foreach tile [lsort -dictionary [array names tile_power]] {
  set tile_mw [dict get $tile_power($tile) workload]
  if {$highest eq "" || $tile_mw > $highest_mw} {
    set highest $tile
    set highest_mw $tile_mw
  }
}
puts [format "power workload: highest tile %s, %.3f mW" $highest $highest_mw]

# budgets
foreach {run limit} [list idle $idle_limit quarter $quarter_limit] {
  set share($run) [expr {100.0 * $power($run) / $power(workload)}]
  set verdict($run) PASS
  if {$share($run) > $limit} {
    set verdict($run) FAIL
    set failed 1
  }
  puts [format "power %s: %.1f %% of full load, limit %.0f %%: %s" $run $share($run) $limit $verdict($run)]
}

# report
set file [open $report w]
puts $file "standard-cell power at TT from the bench's runs"
puts $file ""
puts $file "netlists    $top_netlist, $tile_netlist under [llength $tiles] tiles"
puts $file "parasitics  $top_spef, $tile_spef for each tile"
puts $file "activity    $activity/{workload,quarter,idle}.saif, scope $scope"
puts $file ""
puts $file [format "%-12s %9s %9s %9s %9s %9s %9s %9s %7s %6s" \
  case window_ns headers_% copy_% cells_mW clock_mW SRAMs_mW total_mW share_% limit]
foreach {run case limit} [list workload "full load" "" quarter quarter $quarter_limit idle idle $idle_limit] {
  set line [format "%-12s %9.1f %9.1f %9.1f %9.3f %9.3f %9.1f %9.3f" $case $window($run) \
    $valid($run) $copy($run) $cells($run) $clock($run) $sram_power($run) $power($run)]
  if {$limit ne ""} {
    append line [format " %7.1f %5.0f%%  %s" $share($run) $limit $verdict($run)]
  }
  puts $file $line
}
puts $file ""
puts $file [format "%-12s %9s %9s %9s" instance full_mW quarter_mW idle_mW]
foreach tile [lsort -dictionary [array names tile_power]] {
  puts $file [format "%-12s %9.3f %9.3f %9.3f" $tile \
    {*}[lmap run {workload quarter idle} {dict get $tile_power($tile) $run}]]
}
puts $file [format "%-12s %9.3f %9.3f %9.3f" "all tiles" $tiles_mw(workload) $tiles_mw(quarter) $tiles_mw(idle)]
puts $file [format "%-12s %9.3f %9.3f %9.3f" "top cells" $top_mw(workload) $top_mw(quarter) $top_mw(idle)]
puts $file [format "%-12s %9.1f %9.1f %9.1f" "SRAMs" $sram_power(workload) $sram_power(quarter) $sram_power(idle)]
puts $file ""
puts $file [format "highest tile at full load: %s %.3f mW" $highest $highest_mw]
foreach run {workload quarter idle} {
  puts $file "enabled SRAMs, $run: [join $enabled($run) {, }]"
}
puts $file ""
puts $file "Each case is the mean over the window that the bench reports for its run. The full-load"
puts $file "window keeps a header in every cycle and runs six rounds of copies of all four tenants,"
puts $file [format "so a copy runs in %.1f %% of it and the drains and interrupt clears fill the rest." \
  $copy(workload)]
puts $file "An SRAM whose chip enable is asserted anywhere in a window counts $sram_mw mW in that case"
puts $file "in place of its Liberty power, and one never enabled counts nothing."
puts $file "Standard cells are the sequential, combinational and clock groups of OpenSTA. The clock"
puts $file "network is its clock group: the cells whose every output is a clock net (buffers,"
puts $file "inverters and clock gates). The clock pins of the registers count in the sequential group."
puts $file "The top's cells are the standard cells outside the tiles, its own clock tree included."
close $file
puts "power: report in $report"

exit $failed
