# wires cut over their own pins
# destroy the wires of every net that the router cut on a gcell line over one of the net's
# own pins (the M2 shapes of SI, SE and D on SDFHx1) before an ECO routes. a later router
# run whose work area begins on that line takes in the pin without any of its access
# points and stops with DRT-1231.
proc unroute_split_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }

  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # wire points on a gcell line
    set points {}
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$operation == $odb::dbWireDecoder_POINT || $operation == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend points [list $x $y [$decoder getLayer]]
        }
      }
    }
    if {![llength $points]} {
      continue
    }

    # pin shapes of the net
    set shapes {}
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      set box [$instance getBBox]
      set orient [$instance getOrient]
      set width [[$instance getMaster] getWidth]
      set height [[$instance getMaster] getHeight]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL"} {
            continue
          }
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          lappend shapes [list [$shape getTechLayer] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
      }
    }

    set split 0
    foreach point $points {
      lassign $point x y layer
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set split 1
        }
      }
    }
    if {$split} {
      lappend nets [$net getName]
      odb::dbWire_destroy $wire
    }
  }
  return $nets
}
