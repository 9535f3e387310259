read_db build/action_pipeline/4_power_grid.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]

# M9 straps of each net
foreach net {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      }
    }
  }
  dict set straps $net [lsort -real -unique $centers]
}

# feed points
# 16 um pads on a 50 um grid from (25 um, 25 um), VDD where the column and row numbers
# add up to an even number. the pad meets each strap of its net beneath it over its whole
# height, so each such strap gets a point every 2 um along it.
set file [open build/action_pipeline/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  for {set row 0} {25 + 50 * $row < $height} {incr row} {
    for {set column 0} {25 + 50 * $column < $width} {incr column} {
      if {(($row + $column) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      set x [expr {25 + 50 * $column}]
      set y [expr {25 + 50 * $row}]
      set points {}
      foreach strap [dict get $straps $net] {
        if {abs($strap - $x) < 8.0} {
          foreach offset {-7 -5 -3 -1 1 3 5 7} {
            # a pad near the die edge overhangs it, and a point past the strap's end
            # would lie on no wire
            if {$y + $offset < $height - 0.5} {
              lappend points [format {["M9", %.1f, %.1f]} $strap [expr {$y + $offset}]]
            }
          }
        }
      }
      if {[llength $points] == 0} {
        error "no $net strap under the pad at ($x, $y) um"
      }
      puts $file "  [join $points {, }],"
    }
  }
  puts $file "\]"
}
close $file
