set design build/action_pipeline/9_scan_chains.odb
source flow/top/open.tcl
source flow/top/clock_report.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set report_dir build/action_pipeline/10_clock_tree

# the registers are balanced to the tile's own clock tree, which a view written before
# the tile's tree was built does not have
if {$tile_latest > 833} {
  error "the tile's view has no clock tree: $tile_latest ps from its clock pin to its registers"
}

proc um {value} {
  return [expr {double($value) / $::micron}]
}

proc center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
}

# clock buffers
# each is placed where it is wanted and legalized with the rest at the end of the stage
proc add_buffer {name master x y input} {
  global block database micron
  set instance [odb::dbInst_create $block [$database findMaster $master] $name]
  $instance setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$instance findITerm Y] connect $output
  return $output
}

# a run of buffers along a path of points, one every step and the last at the end
proc buffer_run {name master points step input} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$distance <= $span + 1e-6} {
        set fraction [expr {$span > 0 ? $distance / $span : 1.0}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set distance [expr {$distance - $span}]
    }
    set net [add_buffer ${name}_$index $master $x $y $net]
  }
  return $net
}

# clock sinks before the tree
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set rams {}
set core_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
  set instance [$iterm getInst]
  set master [$instance getMaster]
  if {[$master getName] eq "stage_tile"} {
    lappend tiles $instance
  } elseif {[$master isBlock]} {
    lappend rams $iterm
  } elseif {[$instance getName] eq "u_clock_unit.axi_gate"} {
    set axi_gate_pin $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend core_pins $iterm
  }
  $iterm disconnect
}
set tiles [lmap name [lsort -dictionary [lmap tile $tiles {$tile getName}]] {$block findInst $name}]
if {[llength $tiles] != 8 || [llength $rams] != 2} {
  error "expected 8 tiles and 2 SRAMs on clk, found [llength $tiles] and [llength $rams]"
}

# tile taps
# each tile's clock pin lies at mid-height of its edge facing a channel. pins facing one
# channel from both rows share a driver in the middle of the channel between the rows,
# and a pin with no partner gets its own just outside the tile's halo.
set halo $::env(TOP_MACRO_HALO)
set north_box [[lindex $tiles 0] getBBox]
set south_box [[lindex $tiles 7] getBBox]
set channel_y [um [expr {([$north_box yMin] + [$south_box yMax]) / 2}]]
set pins {}
foreach tile $tiles {
  lassign [center [[$tile findITerm clk] getBBox]] x y
  set box [$tile getBBox]
  set side [expr {abs($x - [um [$box xMin]]) < abs($x - [um [$box xMax]]) ? -1 : 1}]
  lappend pins [list $x $side $tile]
}
set taps {}
set group {}
foreach pin [lsort -real -index 0 $pins] {
  if {[llength $group] && [lindex $pin 0] - [lindex $group end 0] > 2 * $::env(TOP_CHANNEL)} {
    lappend taps $group
    set group {}
  }
  lappend group $pin
}
lappend taps $group
set tap_x {}
foreach group $taps {
  if {[llength $group] > 1} {
    lappend tap_x [mean [lmap pin $group {lindex $pin 0}]]
  } else {
    lassign [lindex $group 0] x side
    lappend tap_x [expr {$x + $side * ($halo + 1.0)}]
  }
}

# trunk
# the root stands at the clock pin. the trunk runs down the east side of the spine to the
# channel between the rows and along it to the middle tap, and from there branches run
# west and east through the other taps, so that taps at equal distances from the middle
# are reached at equal times.
set step $::env(TOP_CLOCK_STEP)
set trunk_master $::env(TOP_CLOCK_TRUNK_CELL)
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set core [$block getCoreArea]
set root_x [expr {[um [$core xMin]] + 1.0}]
set root [add_buffer clock_root $trunk_master $root_x $pin_y $clock_net]
set middle [expr {[llength $taps] / 2}]
set middle_x [lindex $tap_x $middle]
set spine_x [expr {[um [$north_box xMin]] - $halo - 2.0}]
set feed [buffer_run clock_feed $trunk_master \
  [list [list $root_x $pin_y] [list $spine_x $pin_y] [list $spine_x $channel_y] [list $middle_x $channel_y]] \
  $step $root]

set tap_inputs [dict create $middle $feed]
foreach direction {west east} indices [list \
    [lreverse [lrange [lsearch -all $tap_x *] 0 [expr {$middle - 1}]]] \
    [lrange [lsearch -all $tap_x *] [expr {$middle + 1}] end]] {
  set net $feed
  set x $middle_x
  foreach index $indices {
    set net [buffer_run clock_${direction}_$index $trunk_master \
      [list [list $x $channel_y] [list [lindex $tap_x $index] $channel_y]] $step $net]
    dict set tap_inputs $index $net
    set x [lindex $tap_x $index]
  }
}

# tile drivers
set driver_master $::env(TOP_CLOCK_DRIVER_CELL)
foreach group $taps index [lsearch -all $tap_x *] {
  set net [add_buffer clock_tile_tap_$index $driver_master [lindex $tap_x $index] $channel_y \
    [dict get $tap_inputs $index]]
  foreach pin $group {
    [[lindex $pin 2] findITerm clk] connect $net
  }
}

# tap balance
# a tap that is reached early is delayed by buffers ahead of its driver until every tile
# clock pin is within half a buffer's delay of the latest
set pad_master $::env(TOP_CLOCK_PAD_CELL)
set pads 0
set_propagated_clock [all_clocks]
proc tile_arrivals {} {
  global tiles
  return [lmap tile $tiles {arrival [$tile getName]/clk}]
}
for {set round 0} {$round < 40} {incr round} {
  update_timing
  set times [tile_arrivals]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set early_tile [lindex $tiles [lsearch -exact $times $earliest]]
  foreach iterm [[[$early_tile findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![info exists pad_delay]} {
    set pad_delay 15.0
  }
  if {$latest - $earliest < $pad_delay / 2} {
    break
  }
  lassign [center [$driver getBBox]] x y
  set input [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [add_buffer clock_tile_pad_$pads $pad_master $x $y $input]
  incr pads
  update_timing
  set delayed [arrival [$early_tile getName]/clk]
  set pad_delay [expr {$delayed - $earliest}]
}

# register chain
# the spine's registers are clocked from a chain of buffers that starts at the west-most
# tap, so that they share the trunk with the tiles up to there. the core register tree
# and the two header register gates each hang on the link that brings their registers to
# the tiles' pin arrival plus the tile's insertion delay. the AXI clock's gate is on an
# earlier link by its own delay and the depth of the AXI tree, so that the AXI registers
# land with the core registers, in test mode as well.
set chain_master $::env(TOP_CLOCK_CHAIN_CELL)
set chain_length $::env(TOP_CLOCK_CHAIN_LENGTH)
set west_input [dict get $tap_inputs 0]
set chain_x [expr {$spine_x - 4.0}]
set links [list $west_input]
for {set index 0} {$index < $chain_length} {incr index} {
  set y [expr {$channel_y + ($index % 2 ? -1.0 : 1.0) * (1 + $index / 2) * 0.27}]
  lappend links [add_buffer clock_chain_$index $chain_master $chain_x $y [lindex $links end]]
}

# each group has a small root buffer of its own, so that every link carries a like load
set core_root [add_buffer clock_core_root $chain_master $chain_x $channel_y [lindex $links end]]
foreach iterm $core_pins {
  $iterm connect $core_root
}
set gate_root [add_buffer clock_gate_root $chain_master $chain_x $channel_y [lindex $links end]]
foreach iterm $gate_pins {
  $iterm connect $gate_root
}
$axi_gate_pin connect [lindex $links end]

# register trees
# every net that clocks registers below the chain gets a tree of its own: the core
# registers, the two header register gates, the AXI clock and tck
set tree_nets {}
foreach instance [$block getInsts] {
  set iterm [$instance findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[lsearch -exact $links $net] < 0 && [$net getName] ni $tree_nets} {
    lappend tree_nets [$net getName]
  }
}
# no dummy loads: they only burn clock power, and the links already set each tree's
# arrival
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(TOP_CLOCK_TREE_CELLS) \
  -root_buf $trunk_master -sink_clustering_enable -dont_use_dummy_load

# link times
proc link_times {} {
  global links
  set times {}
  foreach net $links {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend times [arrival [pin_name $iterm]]
      }
    }
  }
  return $times
}

proc nearest_link {wanted} {
  set best 0
  set times [link_times]
  foreach time $times index [lsearch -all $times *] {
    if {abs($time - $wanted) < abs([lindex $times $best] - $wanted)} {
      set best $index
    }
  }
  return $best
}

proc move_to_link {iterms index} {
  global links
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [lindex $links $index]
  }
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {pin_name $iterm}]
}

proc pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc register_pins {clock_name} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [sta::get_full_name [$pin instance]]
    if {[string match u_tile* $instance] || [string match u_ram* $instance]} {
      continue
    }
    if {[get_full_name [get_property $pin clocks]] eq $clock_name} {
      lappend found [sta::get_full_name $pin]
    }
  }
  return $found
}

# group latencies and link choice, twice, because a move changes the links' loads. the
# registers are aimed TOP_CLOCK_REGISTER_LEAD ahead of the tiles' registers, because their
# trees come out that much slower after routing than on placement estimates
set core_driver [$block findInst clock_core_root]
set gate_driver [$block findInst clock_gate_root]
set core_sinks [pin_names $core_pins]
for {set round 0} {$round < 2} {incr round} {
  update_timing
  set target [expr {[mean [tile_arrivals]] + $tile_insertion - $::env(TOP_CLOCK_REGISTER_LEAD)}]
  set core_pin [$core_driver findITerm A]
  set gate_pin [$gate_driver findITerm A]
  set core_latency [expr {[mean [lmap pin $core_sinks {arrival $pin}]] - [arrival [pin_name $core_pin]]}]
  set gated_times {}
  foreach pin [register_pins clk] {
    if {$pin ni $core_sinks} {
      lappend gated_times [arrival $pin]
    }
  }
  set gate_latency [expr {[mean $gated_times] - [arrival [pin_name $gate_pin]]}]
  set axi_latency [expr {[mean [lmap pin [register_pins axi_clk] {arrival $pin}]] - [arrival [pin_name $axi_gate_pin]]}]

  set core_link [nearest_link [expr {$target - $core_latency}]]
  set gate_link [nearest_link [expr {$target - $gate_latency}]]
  set axi_link [nearest_link [expr {$target - $axi_latency}]]
  move_to_link [list $core_pin] $core_link
  move_to_link [list $gate_pin] $gate_link
  move_to_link [list $axi_gate_pin] $axi_link
}

# unused end of the chain
set last_link [tcl::mathfunc::max $core_link $gate_link $axi_link]
for {set index [expr {[llength $links] - 1}]} {$index > $last_link} {incr index -1} {
  set net [lindex $links $index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    } elseif {[llength [$net getITerms]] > 2} {
      error "link $index of the clock chain has loads beyond the next link"
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set links [lrange $links 0 $last_link]

# staging SRAMs
# each SRAM's clock pin is hung on the nearest leaf of the core register tree, so that it
# is clocked with the registers that feed and read it
set leaves {}
foreach iterm $core_pins {
  set net [$iterm getNet]
  if {[lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}
foreach ram $rams {
  lassign [center [$ram getBBox]] ram_x ram_y
  set best ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [[$iterm getInst] getBBox]] x y
        set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $ram connect $best
}

# legalization and supplies
detailed_placement
global_connect

# timing after the tree
# the constraints are read again so that the port budgets count from the registers'
# mean arrival. this session holds the slow corner only and repairs setup; hold is
# repaired at the fast corner in a session of its own (hold.tcl).
set ::clock_tree_built 1
read_sdc constraints/action_pipeline.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set report $report_dir/report.txt
stage_report $report
set file [open $report a]
puts $file [format "register target %.1f ps: tiles at %.1f ps plus %.1f ps inside, less the lead" $target \
  [mean [tile_arrivals]] $tile_insertion]
puts $file [format "latencies below the chain: core %.1f, gated %.1f, AXI from its gate %.1f ps" \
  $core_latency $gate_latency $axi_latency]
puts $file "chain links used: core $core_link, gates $gate_link, AXI gate $axi_link"
puts $file "tile tap pads: $pads"
close $file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/hold_paths.txt

write_db build/action_pipeline/10_clock_tree_setup.odb
