set ::clock_tree_built 1
set design build/stage_tile/12_final.odb
source flow/tile/open.tcl
source flow/tile/reports.tcl
source flow/tile/eco_swap.tcl

set block [ord::get_db_block]
set top_layer $::env(TILE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# parasitics of the routed layout
foreach corner [dict keys $corners] {
  read_spef -corner $corner build/stage_tile/12_final_$corner.spef
}
report_corner_slack build/stage_tile/13_eco/slack_before.txt
report_clock_tree build/stage_tile/13_eco/clock_before.txt

# clock tree to SLVT
# the tree's buffers and gates take their SLVT twins, which have the same layout, so no
# wire changes. this cuts the tile's share of the insertion delay across the hierarchy,
# whose limit the LVT tree missed; a few hundred cells of 27,000 are SLVT. the leaf
# buffers stay LVT: they give only about 40 ps of the insertion delay, and SLVT takes a
# quarter more internal power at TT in the leaves, which carry most of the clock power.
set database [ord::get_db]
if {[$database findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set clock_swaps 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  set output [$instance findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    if {![string match ICG* $master]} {
      continue
    }
  }
  if {[string match clkbuf_leaf_* [$instance getName]]} {
    continue
  }
  if {[regexp {^((?:BUF|ICG)\w+)_ASAP7_75t_[RL]$} $master -> base]} {
    $instance swapMaster [$database findMaster ${base}_ASAP7_75t_SL]
    incr clock_swaps
  }
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner build/stage_tile/12_final_$corner.spef
}
report_corner_slack build/stage_tile/13_eco/slack_clock_swap.txt
report_clock_tree build/stage_tile/13_eco/clock_after_swap.txt

# threshold swap on the setup paths under the margin
# an LVT cell has the layout of its RVT twin, so the swap needs no new wires. the margin
# keeps the tile's worst slack from ending wherever the last swap happened to leave it.
set margin $::env(TILE_ECO_SETUP_MARGIN)
set swapped [swap_setup_paths $margin]
report_corner_slack build/stage_tile/13_eco/slack_after_swap.txt

# slew by threshold swap
# the driver of every net over its slew limit takes its next faster flavor, which has the
# same layout, so no wire changes. what is left after the swaps gets new or larger cells
# below.
set slew_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set instance [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$instance eq "NULL"} {
        continue
      }
      set master [[$instance getMaster] getName]
      if {[string match ICG* $master]} {
        continue
      }
      set twin NULL
      if {[regexp {^(\w+)_ASAP7_75t_R$} $master -> base]} {
        set twin [$database findMaster ${base}_ASAP7_75t_L]
      } elseif {[regexp {^(\w+)_ASAP7_75t_L$} $master -> base]} {
        set twin [$database findMaster ${base}_ASAP7_75t_SL]
      }
      if {$twin ne "NULL"} {
        $instance swapMaster $twin
        incr count
      }
    }
  }
  incr slew_swaps $count
  if {$count == 0} {
    break
  }
}
report_corner_slack build/stage_tile/13_eco/slack_after_slew.txt

# slew by stronger buffers and repeaters
# every net whose slew at SS is still over 300 ps is mended here, not only those over the
# 320 ps limit: the reroute that follows moves wires by a few percent, and on release
# 1.1's first ECO a net at 318 ps before the reroute came out at 321 ps. a net of one or
# two loads whose farthest load lies more than 40 um from its driver is wire-limited (a
# BUFx6f gave 328 ps on 110 um of wire), so it gets a repeater half way to its loads.
# any other net gets a buffer of about twice the drive in place of its driver: a
# repeater on a crossbar input net, with 24 loads spread over the tile, left 359 ps
# (runs record tile-route-5). the new or larger cell
# moves itself or its neighbours in legalization, so every net of a cell that changed or
# moved is routed again, and so is every net that the router cut over one of its own
# pins, which would otherwise stop the router with DRT-1231 (runs record tile-eco-probe)
source flow/tile/eco_probe.tcl
# the repeaters' new nets need guides, so the global router runs incrementally around the
# edits, with the layer adjustments of the global-route stage
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.2
global_route -start_incremental
set stronger {BUFx2 BUFx4f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f
  BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f}
set slew_target 300
set repeater_distance 40.0
proc slew_over {target} {
  set_max_transition $target [current_design]
  set pins [slew_violators]
  # the library's limit, 320 ps on every pin, is the one that stands
  set_max_transition 320 [current_design]
  return $pins
}
proc location_um {pin} {
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
set upsized {}
set repeaters {}
set mended_nets [dict create]
foreach pin [slew_over $slew_target] {
  set net [get_nets -of_objects [get_pins $pin]]
  set net_name [get_full_name $net]
  set db_net [$block findNet $net_name]
  if {[dict exists $mended_nets $net_name] || $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    continue
  }
  dict set mended_nets $net_name 1
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || ![llength $loads]} {
    continue
  }
  lassign [location_um $drivers] driver_x driver_y
  set farthest 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [location_um $load] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$farthest > $repeater_distance && [llength $loads] <= 2} {
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net_name -location [list $x $y] \
      -buffer_name eco_slew_[llength $repeaters] -net_name eco_slew_net_[llength $repeaters]
    lappend repeaters $net_name
    continue
  }
  set instance [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  if {$instance eq "NULL" || [lsearch -exact $upsized $instance] >= 0} {
    continue
  }
  if {[regexp {^(BUFx\w+)_(ASAP7_75t_\w+)$} [[$instance getMaster] getName] -> size flavor] &&
      [dict exists $stronger $size]} {
    $instance swapMaster [$database findMaster [dict get $stronger $size]_$flavor]
    lappend upsized $instance
  }
}
foreach instance [$block getInsts] {
  if {[string match eco_slew_* [$instance getName]]} {
    lappend upsized $instance
  }
}
set rerouted {}
if {[llength $upsized]} {
  set places [dict create]
  foreach instance [$block getInsts] {
    dict set places [$instance getName] [$instance getLocation]
  }
  remove_fillers
  detailed_placement
  check_placement -verbose
  set nets [dict create]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[lsearch -exact $upsized $instance] < 0 && (![dict exists $places $name] ||
        [dict get $places $name] eq [$instance getLocation])} {
      continue
    }
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental
  lappend rerouted {*}[unroute_split_pins]
  detailed_route -output_drc build/stage_tile/13_eco/drc.rpt -verbose 1
  set unrouted {}
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets unrouted after the ECO route: [lrange $unrouted 0 9]"
  }
}
set report [open build/stage_tile/13_eco/changes.txt w]
puts $report "clock tree cells swapped to SLVT: $clock_swaps"
puts $report "cells swapped to LVT on failing setup paths: $swapped"
puts $report "drivers swapped to a faster flavor for slew: $slew_swaps"
puts $report "drivers given a stronger buffer for slew: [expr {[llength $upsized] - [llength $repeaters]}]"
puts $report "repeaters added half way along long nets for slew: [llength $repeaters]"
puts $report "nets routed again: [llength [lsort -unique $rerouted]]"
close $report
check_antennas -report_file build/stage_tile/13_eco/antennas.txt

# fill, layout and netlist
# both flavors, since a gap beside an LVT cell takes an LVT filler. the database and the
# DEF are written ahead of extraction, which drops the wires' patches.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db build/stage_tile/13_eco.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef build/stage_tile/13_eco_$corner.spef
}
# the threshold swap on the setup paths after the reroute, the DEF, the netlist and the
# reports follow in flow/tile/13_eco_setup.tcl, in a session that reads the database
# with its patches
