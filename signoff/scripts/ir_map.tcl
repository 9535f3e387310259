proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# inputs
set level [require LEVEL]
if {$level ni {stage_tile action_pipeline}} {
  fail "unknown level $level"
}
set database [require_file [require DATABASE]]
# PARASITICS=placement estimates them from the placement, to judge a grid before routing
set parasitics [require PARASITICS]
if {$parasitics ne "placement"} {
  require_file $parasitics
}
set activity [require_file [require ACTIVITY]]
set scope [require SCOPE]
set sources [require SOURCES]
if {$level eq "action_pipeline"} {
  require_file $sources
  set tile_report [require_file [require TILE_REPORT]]
} elseif {$sources ne "straps"} {
  fail "the tile is fed at its straps (SOURCES=straps), not from $sources"
}
set report [require REPORT]
set image [require IMAGE]
set platform [require FLOW_HOME]/platforms/asap7
puts "read: $database"

# libraries at TT
set libraries $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavor {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach library [glob $libraries/asap7sc7p5t_${group}_${flavor}_TT_nldm_2{11120,20122,20123}.lib*] {
      read_liberty $library
    }
  }
}
if {$level eq "action_pipeline"} {
  set tile_views build/stage_tile
  if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
    set tile_views $::env(TILE_VIEWS)
  }
  read_liberty $libraries/fakeram7_256x32.lib
  read_liberty [require_file $tile_views/stage_tile_typical.lib]
}

# design
read_db $database
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  # repair buffers of a placed database are connected to the supplies only at the end of
  # the flow
  global_connect
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "read: parasitics estimated from the placement"
} else {
  read_spef $parasitics
  puts "read: $parasitics"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# grid resistance
# the platform gives M8 and M9 no resistance, and the solver stops on a layer without one
# (PSM-0021). these are the values of the kit's extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# activity of the full-load run
read_saif -scope $scope $activity
puts "read: $activity, scope $scope"
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
  fail "no pin of $level is annotated from $activity under $scope"
}
set unannotated 0
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set missing [expr {100.0 * $unannotated / ($annotated + $unannotated)}]
puts [format "ir map %s: %d pins annotated from the run, %d (%.1f %%) not" \
  $level $annotated $unannotated $missing]
if {$missing > 1.0} {
  fail "the activity file does not cover $level"
}

# supply pins
# a supply pin on no net would take its cell's current out of the analysis
set loose 0
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins of $level are on no net"
}

# full-load power of each instance
# both staging SRAMs draw 2 mW in place of their Liberty power, since either can hold the
# program being copied. the tiles are black boxes here, and each draws the power that the
# tile's own analysis reports for the tile that draws most.
set sram_mw 2.0
set tile_mw 0.0
if {$level eq "action_pipeline"} {
  set file [open $tile_report]
  set text [read $file]
  close $file
  if {![regexp -line {^full-load power ([0-9.]+) mW} $text -> tile_mw]} {
    fail "no full-load power in $tile_report"
  }
  foreach net {VDD VSS} {
    if {![regexp -line "^$net\\s+1\\.25\\s+\\S+\\s+(\\S+)" $text -> percent]
        || ![string is double -strict $percent]} {
      fail "no worst $net drop at 1.25 times full load in $tile_report"
    }
    dict set tile_drops $net $percent
  }
  puts "read: $tile_report, $tile_mw mW for each tile, worst drop VDD [dict get $tile_drops VDD] %,\
    VSS [dict get $tile_drops VSS] %"
}
set scene [sta::cmd_scene]
set totals [dict create cells 0.0 srams 0.0 tiles 0.0]
set powers [dict create]
foreach cell [get_cells *] {
  set liberty_mw [expr {1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
  switch [get_property $cell ref_name] {
    fakeram7_256x32 {
      set group srams
      set load_mw $sram_mw
    }
    stage_tile {
      set group tiles
      set load_mw $tile_mw
    }
    default {
      set group cells
      set load_mw $liberty_mw
    }
  }
  dict set totals $group [expr {[dict get $totals $group] + $load_mw}]
  dict set powers [sta::sta_to_db_inst $cell] [list $liberty_mw $load_mw]
}
set full_load_mw [tcl::mathop::+ {*}[dict values $totals]]
puts [format "ir map %s: full-load power %.3f mW (cells %.3f, SRAMs %.3f, tiles %.3f)" $level \
  $full_load_mw [dict get $totals cells] [dict get $totals srams] [dict get $totals tiles]]

# load at 1.25 times full load
# the solver adds a given power to the Liberty power, so each instance is given the
# difference, and the solver's own report shows only that as its total power
set load_factor 1.25
dict for {instance power} $powers {
  lassign $power liberty_mw load_mw
  set added_mw [expr {$load_factor * $load_mw - $liberty_mw}]
  if {$added_mw != 0.0} {
    psm::set_inst_power $instance $scene [expr {1e-3 * $added_mw}]
  }
}

# supply
# 0.7 V is the nominal voltage of the TT Liberty
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# feed points
set stem [file rootname $report]
file mkdir [file dirname $report]
if {$level eq "action_pipeline"} {
  # bumps
  set file [open $sources]
  set text [regsub -all -line {#.*$} [read $file] ""]
  close $file
  set point {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]}
  foreach net {VDD VSS} {
    if {![regexp -indices "sources\\.$net\\s*=\\s*\\\[" $text start]
        || [set end [string first "\n\]" $text [lindex $start 1]]] < 0} {
      fail "no sources.$net table in $sources"
    }
    set table [string range $text [expr {[lindex $start 1] + 1}] $end]
    set rest [string trim [string map {, ""} [regsub -all $point $table ""]]]
    if {$rest ne ""} {
      fail "unparsed text in sources.$net of $sources: [string range $rest 0 60]"
    }
    set lines {}
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    foreach {match layer x y} [regexp -all -inline $point $table] {
      if {$layer ne "M9"} {
        fail "$net point ($x, $y) of $sources is on $layer, not on the bump layer M9"
      }
      # each point feeds a 1.6 um square, the width of an M9 strap, and the solver takes
      # the nearest grid node for a square that covers none
      lappend lines "$x,$y,1.6,$voltage"
    }
    if {[llength $lines] == 0} {
      fail "no $net point in $sources"
    }
    set file [open ${stem}_$net.vsrc w]
    puts $file [join $lines \n]
    close $file
    puts "ir map $level $net: [llength $lines] bump feed points"
    dict set feed $net [list -vsrc ${stem}_$net.vsrc]
  }
  set feed_description "bump feed points of $sources"

  # tile pins
  # the solver draws a block's current from the centre of each of its pin shapes, which
  # would send the tile's whole current along its M6 straps to their middle. so square
  # shapes are added to the straps every 2.7 um, a quarter of the top's M7 strap pitch,
  # and the current leaves the top's grid at the M7 crossings. the tile's own grid is
  # analysed at its own level.
  set tile_master [[ord::get_db] findMaster stage_tile]
  if {$tile_master eq "NULL"} {
    fail "no stage_tile in $database"
  }
  set step [expr {round(2.7 * $micron)}]
  foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M6"} {
          continue
        }
        set half [expr {([$box yMax] - [$box yMin]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x + $half <= [$box xMax]} {incr x $step} {
          odb::dbBox_create $mpin $layer [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
        }
      }
    }
  }
} else {
  # the tile has no bumps. the top feeds it where its M7 straps, 5.4 um apart for each
  # net, cross the tile's M6 straps. so the M6 pins, which would make every M6 node a
  # source, are taken off, and the solver feeds the M6 straps under a pattern of M7 straps
  # at that pitch.
  set track_pitch [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / double($micron)}]
  set tracks [expr {round(5.4 / $track_pitch)}]
  set_pdnsim_source_settings -strap_track_pitch $tracks
  foreach net {VDD VSS} {
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    dict set feed $net {-source_type STRAPS}
  }
  set feed_description [format "M6 straps under M7 straps %.3f um apart" [expr {$tracks * $track_pitch}]]
}

# static drop of each net
set limits {stage_tile 0.6 action_pipeline 1.8}
set limit [expr {$load_factor * [dict get $limits $level]}]
set block_limit 3.0
set tile_names {}
if {$level eq "action_pipeline"} {
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "stage_tile"} {
      dict set tile_names [$instance getName] [$instance getBBox]
    }
  }
}
set failed 0
foreach net {VDD VSS} {
  set voltages ${stem}_$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net {*}[dict get $feed $net] -voltage_file $voltages

  # drop at each instance pin
  set worst 0.0
  set sum 0.0
  set count 0
  set where ""
  set worst_cell 0.0
  set cell_where ""
  set file [open [require_file $voltages]]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y voltage
    if {![string is double -strict $voltage]} {
      fail "unparsed line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set where "[join [lrange $fields 0 end-5] ,] ($x, $y)"
    }
    if {$drop > $worst_cell && ![dict exists $tile_names [lindex $fields 0]]} {
      set worst_cell $drop
      set cell_where "[join [lrange $fields 0 end-5] ,] ($x, $y)"
    }
  }
  close $file
  if {$count == 0} {
    fail "no instance pin on $net in $voltages"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict PASS
  if {$percent > $limit} {
    set verdict FAIL
    set failed 1
  }
  dict set results $net [list $worst [expr {$sum / $count}] $count $where $verdict]
  dict set cell_drops $net $worst_cell
  dict set cell_places $net $cell_where
  puts [format "ir map %s %s: worst %.1f mV (%.2f %%) at %.2f times full load, limit %.2f %%: %s" \
    $level $net [expr {1e3 * $worst}] $percent $load_factor $limit $verdict]
}

# drop map of VDD
# the top is shown on M6, the layer of the tile pins, because its M1 holds the spine's
# cells only. the colour scale runs up to the worst drop on any layer.
# the top's map on M6 of each net is also written out, in 1 um bins that keep their worst
# node, because the solver gives no node voltages and fills its map only in the GUI
set die [$block getDieArea]
set grid [expr {max(1.0, round([$die dx] / double($micron) / 60.0))}]
set map_layer [dict get {stage_tile M1 action_pipeline M6} $level]
set view {
  if {$level eq "action_pipeline"} {
    foreach net {VDD VSS} {
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop Layer M6
      gui::set_heatmap IRDrop GridX 1.0
      gui::set_heatmap IRDrop GridY 1.0
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop ${stem}_$net.M6.csv
    }
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Net VDD
  gui::set_heatmap IRDrop Layer $map_layer
  gui::set_heatmap IRDrop GridX $grid
  gui::set_heatmap IRDrop GridY $grid
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 800 $image
}
file delete $image ${stem}_VDD.M6.csv ${stem}_VSS.M6.csv
gui::show $view false
if {![file exists $image]} {
  fail "no drop map in $image"
}
puts "ir map $level: drop map of VDD on $map_layer at $load_factor times full load in $image"

# drop at the tile pins
# in the top, M6 holds only the tile pins inside the tile outlines
if {$level eq "action_pipeline"} {
  foreach net {VDD VSS} {
    set bins ${stem}_$net.M6.csv
    set pin_worst -1.0
    set pin_tile ""
    set file [open [require_file $bins]]
    gets $file header
    if {![regexp {^x0,y0,x1,y1,value \((u|m|)V\)$} $header -> prefix]} {
      fail "unparsed header in $bins: $header"
    }
    set scale [dict get {u 1e-6 m 1e-3 {} 1.0} $prefix]
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      lassign $fields x0 y0 x1 y1 drop
      if {[llength $fields] != 5 || ![string is double -strict $drop]} {
        fail "unparsed line in $bins: $line"
      }
      set drop [expr {$scale * $drop}]
      set x [expr {round(($x0 + $x1) / 2.0 * $micron)}]
      set y [expr {round(($y0 + $y1) / 2.0 * $micron)}]
      dict for {name box} $tile_names {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          if {$drop > $pin_worst} {
            set pin_worst $drop
            set pin_tile [format "%s (%.1f, %.1f)" $name [expr {$x / double($micron)}] \
              [expr {$y / double($micron)}]]
          }
          break
        }
      }
    }
    close $file
    if {$pin_worst < 0.0} {
      fail "no node of the tile pins on M6 in $bins"
    }

    # bump to cell
    # the worst top drop at any tile pin is added to the worst drop inside the tile, even
    # where the two lie in different tiles
    set pin_percent [expr {100.0 * $pin_worst / $supply}]
    set tile_percent [dict get $tile_drops $net]
    set path_percent [expr {$pin_percent + $tile_percent}]
    set path_verdict PASS
    if {$path_percent > $block_limit} {
      set path_verdict FAIL
      set failed 1
    }
    set cell_percent [expr {100.0 * [dict get $cell_drops $net] / $supply}]
    set cell_verdict PASS
    if {$cell_percent > $block_limit} {
      set cell_verdict FAIL
      set failed 1
    }
    dict set paths $net [list $pin_percent $pin_tile $tile_percent $path_percent $path_verdict \
      $cell_percent [dict get $cell_places $net] $cell_verdict]
    puts [format "ir map block %s: bump to tile cell %.2f %% (top %.2f %% at %s, tile %.2f %%) at %.2f times full load, limit %.2f %%: %s" \
      $net $path_percent $pin_percent $pin_tile $tile_percent $load_factor $block_limit $path_verdict]
    puts [format "ir map block %s: bump to top cell %.2f %% at %.2f times full load, limit %.2f %%: %s" \
      $net $cell_percent $load_factor $block_limit $cell_verdict]
  }
}

# report
set file [open $report w]
puts $file "ir map $level"
puts $file ""
puts $file "database    $database"
puts $file "parasitics  $parasitics"
puts $file "activity    $activity, scope $scope"
puts $file [format "annotated   %d pins, %d (%.1f %%) not" $annotated $unannotated $missing]
puts $file "supply      $supply V, fed at the $feed_description"
puts $file ""
puts $file [format "full-load power %.3f mW" $full_load_mw]
puts $file [format "  standard cells %.3f mW, from the activity" [dict get $totals cells]]
if {$level eq "action_pipeline"} {
  puts $file [format "  staging SRAMs %.3f mW, %.1f mW each" [dict get $totals srams] $sram_mw]
  puts $file [format "  tiles %.3f mW, %.3f mW each from the tile's analysis" \
    [dict get $totals tiles] $tile_mw]
}
puts $file ""
puts $file "The power of every instance was scaled to $load_factor times full load and the grid solved once."
puts $file "The full-load drops are the solved ones divided by $load_factor, since the static grid is linear."
puts $file ""
puts $file [format "%-4s %-5s %9s %8s %11s %10s" net load worst_mV worst_% average_mV average_%]
dict for {net result} $results {
  lassign $result worst average count where verdict
  foreach load {full 1.25} factor [list [expr {1.0 / $load_factor}] 1.0] {
    set line [format "%-4s %-5s %9.2f %8.3f %11.2f %10.3f" $net $load \
      [expr {1e3 * $factor * $worst}] [expr {100.0 * $factor * $worst / $supply}] \
      [expr {1e3 * $factor * $average}] [expr {100.0 * $factor * $average / $supply}]]
    if {$load eq "1.25"} {
      append line [format "  limit %.2f %%: %s" $limit $verdict]
    }
    puts $file $line
  }
}
puts $file ""
puts $file [format "limit %.2f %% at full load, %.2f %% at %.2f times full load" \
  [dict get $limits $level] $limit $load_factor]
dict for {net result} $results {
  lassign $result worst average count where verdict
  puts $file "worst $net drop of $count instance pins at $where"
}
if {$level eq "action_pipeline"} {
  puts $file ""
  puts $file [format "bump to cell at %.2f times full load, limit %.2f %%" $load_factor $block_limit]
  puts $file [format "%-4s %11s %7s %12s %12s" net tile_pins_% tile_% tile_path_% top_cells_%]
  dict for {net path} $paths {
    lassign $path pin_percent pin_tile tile_percent path_percent path_verdict \
      cell_percent cell_where cell_verdict
    puts $file [format "%-4s %11.3f %7.3f %7.3f %4s %7.3f %4s" $net $pin_percent $tile_percent \
      $path_percent $path_verdict $cell_percent $cell_verdict]
  }
  dict for {net path} $paths {
    lassign $path pin_percent pin_tile tile_percent path_percent path_verdict \
      cell_percent cell_where cell_verdict
    puts $file "worst $net drop at the tile pins at $pin_tile, at the top's cells at $cell_where"
  }
  puts $file ""
  puts $file "The path through a tile adds the worst top drop at any tile's M6 supply pins to the worst"
  puts $file "drop inside the tile, from $tile_report, whichever tiles the two occur in. The drop at"
  puts $file "the pins is the worst node of the drop map on M6 in 1 um bins whose centre lies inside a"
  puts $file "tile outline. The path to the top's own cells is the worst drop at an instance pin other"
  puts $file "than a tile."
}
close $file

exit $failed
