source signoff/scripts/flat_design.tcl

set report [require REPORT]
set insertion_limit 595.0
set skew_limit 100.0

# clock generators
# the registers that reach a generated clock's source through a few cells of logic make
# that clock, and are left out
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc driving_registers {pin depth} {
  global registers
  set instance [$pin instance]
  if {[dict exists $registers [get_full_name $instance]]} {
    return [list [get_full_name $instance]]
  }
  set found {}
  if {$depth == 0} {
    return $found
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set input [$pins next]
    if {![$input is_load]} {
      continue
    }
    set connected [$input connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_driver]} {
        lappend found {*}[driving_registers $other [expr {$depth - 1}]]
      }
    }
    $connected finish
  }
  $pins finish
  return $found
}

set generators [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach name [driving_registers $source 4] {
      dict set generators $name 1
    }
  }
}

# clock arrival at every core-clock flop
# each flop's arrival is taken midway between its early and late arrival, which takes out
# the 5% derates that the slack checks already carry
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  if {[dict exists $generators [get_full_name $cell]]} {
    puts "clock tree $corner: [get_full_name $cell] left out, it makes a generated clock"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts "FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  set level top
  regexp {^(u_tile\d+)/} $name -> level
  lappend arrivals [list [expr {($early + $late) / 2.0}] $level $name]
}
if {[llength $arrivals] == 0} {
  puts "FAIL: no flop is clocked by clk"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]

# spread by level
set file [open $report w]
puts $file [format "%-10s %7s %9s %9s %9s" level flops earliest latest spread]
foreach level [lsort -dictionary [lsort -unique [lmap arrival $arrivals {lindex $arrival 1}]]] {
  set times [lmap arrival $arrivals {
    if {[lindex $arrival 1] ne $level} continue
    lindex $arrival 0
  }]
  puts $file [format "%-10s %7d %9.1f %9.1f %9.1f" $level [llength $times] [lindex $times 0] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
close $file
report_clock_latency -clocks clk -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# figures
lassign [lindex $arrivals 0] earliest - earliest_pin
lassign [lindex $arrivals end] latest - latest_pin
set spread [expr {$latest - $earliest}]
puts "clock tree $corner: [llength $arrivals] core-clock flops"
puts [format "clock tree %s: earliest %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "clock tree %s: latest %.1f ps at %s" $corner $latest $latest_pin]

set failed 0
set verdict PASS
if {$latest > $insertion_limit} {
  set verdict FAIL
  set failed 1
}
puts [format "clock tree %s insertion delay: %.1f ps, limit %.0f ps: %s" \
  $corner $latest $insertion_limit $verdict]

set verdict PASS
if {$spread > $skew_limit} {
  set verdict FAIL
  set failed 1
}
puts [format "clock tree %s skew across the hierarchy (spread over all core-clock flops): %.1f ps, limit %.0f ps: %s" \
  $corner $spread $skew_limit $verdict]

# communicating pairs, for information
# report_clock_skew -clocks stops on an unset variable in this sta, so every clock is
# reported and clk is picked out. the pair's skew is taken with its reconvergence credit
# and without the clock uncertainty.
foreach side {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$side -digits 1
  set text [sta::redirect_string_end]
  set pattern {Clock clk\n\s*(-?[\d.]+) source latency[^\n]*\n\s*(-?[\d.]+) target latency.*?(-?[\d.]+) CRPR}
  if {![regexp $pattern $text -> source target credit]} {
    puts "FAIL: report_clock_skew -$side gave no latencies for clk"
    exit 1
  }
  puts [format "clock tree %s skew between communicating registers (%s, derated): %.1f ps, not judged" \
    $corner $side [expr {$source + $target + $credit}]]
}
exit $failed
