# tile insertion delay
# the tile's slow view gives the earliest and latest clock arrival at its registers from
# its clock pin
proc clock_tree_path {path kind} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set start [string first "timing_type : $kind" $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    error "no $kind at the clock pin of $path"
  }
  return $value
}
set tile_earliest [clock_tree_path $tile_views/stage_tile_slow.lib min_clock_tree_path]
set tile_latest [clock_tree_path $tile_views/stage_tile_slow.lib max_clock_tree_path]
set tile_insertion [expr {($tile_earliest + $tile_latest) / 2.0}]

# rising clock arrival at the slow corner, in ps
proc arrival {pin} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock reaches $pin"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock figures at the slow corner
# tile registers are counted as the tile's clock pin plus the earliest and latest
# arrival inside the tile from its view. the clock unit, which makes the AXI clock,
# and tck are left out.
proc clock_figures {file} {
  global tile_earliest tile_latest
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set instance [sta::get_full_name [$pin instance]]
    if {[string match u_clock_unit.* $instance]} {
      continue
    }
    if {[string match u_tile* $instance]} {
      dict lappend groups tiles [arrival $name]
      continue
    }
    if {[string match u_ram* $instance]} {
      dict lappend groups rams [arrival $name]
      continue
    }
    set clock [get_full_name [get_property $pin clocks]]
    if {$clock in {clk axi_clk}} {
      dict lappend groups $clock [arrival $name]
    }
  }
  puts $file [format "tile insertion from the view: %.1f to %.1f ps" $tile_earliest $tile_latest]
  dict for {group times} $groups {
    puts $file [format "%-8s %4d pins, arrival %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" $group \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  set earliest {}
  set latest {}
  foreach group {clk axi_clk} {
    if {[dict exists $groups $group]} {
      lappend earliest [tcl::mathfunc::min {*}[dict get $groups $group]]
      lappend latest [tcl::mathfunc::max {*}[dict get $groups $group]]
    }
  }
  set tiles [dict get $groups tiles]
  lappend earliest [expr {[tcl::mathfunc::min {*}$tiles] + $tile_earliest}]
  lappend latest [expr {[tcl::mathfunc::max {*}$tiles] + $tile_latest}]
  set insertion [tcl::mathfunc::max {*}$latest]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$earliest]}]
  puts $file [format "core clock across the hierarchy: insertion %.1f ps, skew %.1f ps" $insertion $skew]
}

# stage report: cells, utilization, slack at both corners and the clock figures
proc stage_report {path} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set file [open $path w]
  puts $file [format "cells %d, cell area %.1f um2, utilization %.1f %% of the core less the macros" \
    $cells $area [expr {100 * $area / ($core_area - $macro_area)}]]
  foreach corner [lmap {c p r} $::corners {set c}] {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
      puts $file [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack $total]
    }
  }
  # with test_mode held at 1 OpenSTA passes no edge through a clock gate, so the gated
  # registers have no arrival in the shift mode
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    puts $file "clock figures: flow mode only"
  } else {
    clock_figures $file
  }
  close $file
}

# hops between the top's registers and the tiles
# the top's register trees are aimed at a lead on the tiles' registers, so the hops that
# cross between them, from the header and loader registers into tile 0 and from tile 7
# into the output and drain registers, are the first to show a tree that came out too
# early or too late. each must keep TOP_HOP_MARGIN of setup slack at SS and of hold
# slack at FF. the scan hops leave through lockup latches and are not counted.
proc check_hops {path corner} {
  set margin $::env(TOP_HOP_MARGIN)
  set delay [dict get {ss max ff min} $corner]
  set check [dict get {max setup min hold} $delay]
  set into [get_pins -quiet {u_tile0/hdr_in_* u_tile0/cfg_in_*}]
  set out [get_pins -quiet {u_tile7/hdr_out_* u_tile7/cfg_out_*}]
  set file [open $path w]
  set failed {}
  foreach name {"into tile 0" "out of tile 7"} pins [list $into $out] {
    if {$name eq "into tile 0"} {
      set paths [find_timing_paths -path_delay $delay -from [all_registers] -to $pins -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -through $pins -to [all_registers -data_pins] \
        -group_path_count 1]
    }
    if {![llength $pins] || ![llength $paths]} {
      close $file
      error "no timed path $name at $corner"
    }
    set worst ""
    foreach timing_path $paths {
      set path_slack [get_property $timing_path slack]
      if {$worst eq "" || $path_slack < $worst} {
        set worst $path_slack
        set where "[get_full_name [get_property $timing_path startpoint]] to [get_full_name [get_property $timing_path endpoint]]"
      }
    }
    set verdict [expr {$worst >= $margin ? "met" : "missed"}]
    puts $file [format "%s hop %-13s %s slack %7.1f ps, margin %.1f ps: %s, %s" $corner $name $check \
      $worst $margin $verdict $where]
    if {$verdict eq "missed"} {
      lappend failed $name
    }
  }
  close $file
  return $failed
}
