set ::clock_tree_built 1
# one corner a session (TOP_CORNER): at the slow one the script repairs setup and slew,
# at the fast one hold, in the mode that SIGNOFF_MODE names. the flow runs the slow
# session alone (top.mk).
set design $::env(ECO_INPUT)
source flow/top/open.tcl
source flow/top/clock_report.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7
set corner $::env(TOP_CORNER)
set report_dir build/action_pipeline/14_eco/$corner
if {[info exists ::env(SIGNOFF_MODE)]} {
  append report_dir _$::env(SIGNOFF_MODE)
}
file mkdir $report_dir

# parasitics of the routed database, as extracted after the fill. the hold session reads
# them too, although the setup session has rerouted the nets of the cells it resized.
read_spef -corner $corner build/action_pipeline/13_fill.spef
stage_report $report_dir/before.txt

# repair
# fillers are taken out so that new buffers can be placed, and put back at the end. the
# repair works on the extracted parasitics, with the global router open on the existing
# routes so that it follows each change: on placement estimates it saw none of the fast
# corner's hold misses. setup is repaired by sizing and pin swaps alone, because
# rebuffering or removing a buffer on a routed net stops the repair (RSZ-0074).
# each cell's master and the net on each of its pins, so that resized, swapped and new
# cells all show
proc cell_record {} {
  set record [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    set entry [list [[$instance getMaster] getName]]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend entry [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set record [$instance getName] $entry
  }
  return $record
}
remove_fillers
set before [cell_record]
global_route -start_incremental
if {$corner eq "ss"} {
  repair_design
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
} else {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 100
}
set after [cell_record]

set changed {}
dict for {name master} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $master} {
    lappend changed $name
  }
}

# reroute of the changed cells' nets
# unchanged cells are locked while the new and resized ones are legalized, so that only
# those move. the wires of every net on a changed cell are removed, and the router
# routes them again beside the wires that stay.
set statuses [dict create]
foreach instance [$block getInsts] {
  if {[$instance getName] ni $changed && ![$instance isFixed]} {
    dict set statuses [$instance getName] [$instance getPlacementStatus]
    $instance setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
# a cell that took its threshold twin, on the same nets, keeps its layout, so its nets
# keep their wires
proc threshold_twin {old new} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base] &&
    [regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base] && $old_base eq $new_base}]
}
set moved {}
foreach name $changed {
  if {![dict exists $before $name] || ![threshold_twin [lindex [dict get $before $name] 0] \
      [lindex [dict get $after $name] 0]] ||
      [lrange [dict get $before $name] 1 end] ne [lrange [dict get $after $name] 1 end]} {
    lappend moved $name
  }
}
set nets {}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $pins > 1 &&
        [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
# the router runs only where a wire is missing. it first takes out the wires that it cut
# over their own pins, which stopped it with DRT-1231 on untouched registers, here and in
# the tile (runs record tile-eco-probe)
if {[llength [unrouted_nets]]} {
  source flow/tile/eco_probe.tcl
  unroute_split_pins
  detailed_route \
    -output_drc $report_dir/violations.rpt \
    -verbose 1
}
if {[llength [set unrouted [unrouted_nets]]]} {
  error "[llength $unrouted] nets unrouted after the ECO: [lrange $unrouted 0 9]"
}

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

set file [open $report_dir/changes.txt w]
puts $file "cells added or resized: [llength $changed]"
foreach name [lsort $changed] {
  puts $file "  $name [lindex [dict get $after $name] 0]"
}
close $file

write_db $::env(ECO_OUTPUT)
