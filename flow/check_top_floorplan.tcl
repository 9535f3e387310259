set design $::env(CHECK_DATABASE)
source flow/top/open.tcl

set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc first_ten {names} {
  if {[llength $names] == 0} {
    return none
  }
  return [lrange $names 0 9]
}

# targets
set channel_limit 10.0
set uturn_minimum 15.0
set spine_utilization_limit 60.0
set clock_corner_distance 5.0
set register_tolerance 2.0
set top_layer M7

# flow settings
check "channel setting" [expr {$::env(TOP_CHANNEL) <= $channel_limit}] \
  "TOP_CHANNEL is $::env(TOP_CHANNEL) um, at most $channel_limit"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set middle [expr {$die_height / 2}]
puts [format "info  die %.3f x %.3f um" $die_width $die_height]

# macros
set tiles {}
set rams {}
foreach instance [$block getInsts] {
  switch [[$instance getMaster] getName] {
    stage_tile { lappend tiles [list [$instance getName] $instance] }
    fakeram7_256x32 { lappend rams [list [$instance getName] $instance] }
  }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] {lindex $entry 1}]
set rams [lmap entry [lsort -dictionary -index 0 $rams] {lindex $entry 1}]
check "macros" [expr {[llength $tiles] == 8 && [llength $rams] == 2}] \
  "[llength $tiles] tiles and [llength $rams] staging SRAMs, expected 8 and 2"
if {[llength $tiles] != 8 || [llength $rams] != 2} {
  puts "FAILED $failures checks"
  exit 1
}

# tile rows
# tiles 0 to 3 west to east in the north row in R0, tiles 4 to 7 east to west in the
# south row mirrored (MY), tile k above tile 7 - k
set faults {}
for {set index 0} {$index < 8} {incr index} {
  set instance [lindex $tiles $index]
  set box [$instance getBBox]
  set orientation [$instance getOrient]
  set expected [expr {$index < 4 ? "R0" : "MY"}]
  if {$orientation ne $expected} {
    lappend faults "[$instance getName] is $orientation, not $expected"
  }
  if {![$instance isFixed]} {
    lappend faults "[$instance getName] is not fixed"
  }
  if {$index < 4 && [microns [$box yMin]] < $middle} {
    lappend faults "[$instance getName] is not in the north row"
  }
  if {$index >= 4 && [microns [$box yMax]] > $middle} {
    lappend faults "[$instance getName] is not in the south row"
  }
  if {$index % 4 != 0} {
    set previous [[lindex $tiles [expr {$index - 1}]] getBBox]
    set east [expr {$index < 4}]
    set ahead [expr {$east ? [$box xMin] > [$previous xMax] : [$box xMax] < [$previous xMin]}]
    if {!$ahead || [$box yMin] != [$previous yMin]} {
      lappend faults "[$instance getName] does not follow tile [expr {$index - 1}] [expr {$east ? "eastward" : "westward"}] in its row"
    }
  }
  if {$index < 4} {
    set below [[lindex $tiles [expr {7 - $index}]] getBBox]
    if {[$box xMin] != [$below xMin]} {
      lappend faults "[$instance getName] does not stand above tile [expr {7 - $index}]"
    }
  }
}
check "tile positions" [expr {[llength $faults] == 0}] "faults: [first_ten $faults]"

# channels
set widths {}
foreach row {{0 1 2 3} {7 6 5 4}} {
  foreach west [lrange $row 0 2] east [lrange $row 1 3] {
    set gap [microns [expr {[[[lindex $tiles $east] getBBox] xMin] - [[[lindex $tiles $west] getBBox] xMax]}]]
    lappend widths [format %.3f $gap]
  }
}
set row_gap [microns [expr {[[[lindex $tiles 0] getBBox] yMin] - [[[lindex $tiles 7] getBBox] yMax]}]]
lappend widths [format %.3f $row_gap]
set worst [tcl::mathfunc::max {*}$widths]
set least [tcl::mathfunc::min {*}$widths]
check "channels" [expr {$worst <= $channel_limit && $least > 0}] \
  "between tiles and rows $least to $worst um, at most $channel_limit"

# U-turn channel
# tiles 3 and 4 are the east-most, with the channel between them and the core's edge
set uturn [microns [expr {[$core xMax] - max([[[lindex $tiles 3] getBBox] xMax], [[[lindex $tiles 4] getBBox] xMax])}]]
set east_most 1
foreach instance $tiles {
  if {[[$instance getBBox] xMax] > [[[lindex $tiles 3] getBBox] xMax]} {
    set east_most 0
  }
}
check "U-turn channel" [expr {$east_most && $uturn >= $uturn_minimum}] \
  [format "%.3f um east of tiles 3 and 4, at least %.1f" $uturn $uturn_minimum]

# spine
# both SRAMs west of the tiles, mirrored so that their pin edge faces east, slot 0 in the
# north half and slot 1 in the south half
set tile_west [[[lindex $tiles 0] getBBox] xMin]
set faults {}
foreach ram $rams half {north south} {
  set box [$ram getBBox]
  if {[$box xMax] >= $tile_west} {
    lappend faults "[$ram getName] is not in the spine"
  }
  set center_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {($half eq "north") != ($center_y > $middle)} {
    lappend faults "[$ram getName] is not in the $half half"
  }
  set west_pins 0
  set east_pins 0
  foreach iterm [$ram getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] == [$box xMax]} {
      incr east_pins
    } else {
      incr west_pins
    }
  }
  if {$west_pins > 0} {
    lappend faults "[$ram getName] ([$ram getOrient]) has $west_pins pins away from its east edge"
  }
}
check "SRAMs" [expr {[llength $faults] == 0}] "faults: [first_ten $faults]"

# port registers
# the flops between the header ports and tile 0, and between tile 7 and the header
# ports, stand in the spine level with those tiles
proc sequential {instance} {
  return [string match *DF* [[$instance getMaster] getName]]
}
proc registers_at {tile prefix direction} {
  global block
  set found {}
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match $prefix* $name] || [$block findBTerm $name] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set instance [$other getInst]
          if {[[$instance getMaster] isBlock]} {
            continue
          }
          set wanted [expr {$direction eq "driver" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {!$wanted} {
            continue
          }
          if {[sequential $instance]} {
            lappend found $instance
          } elseif {$direction eq "driver"} {
            foreach input [$instance getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          } else {
            foreach output [$instance getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}
foreach {label tile prefix direction} [list \
    "stamping register" [lindex $tiles 0] hdr_in_ driver \
    "output register" [lindex $tiles 7] hdr_out_ load] {
  set tile_box [$tile getBBox]
  set low [expr {[microns [$tile_box yMin]] - $register_tolerance}]
  set high [expr {[microns [$tile_box yMax]] + $register_tolerance}]
  set flops [registers_at $tile $prefix $direction]
  set outside {}
  foreach flop $flops {
    set box [$flop getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMax] > $tile_west || $y < $low || $y > $high} {
      lappend outside [$flop getName]
    }
  }
  check $label [expr {[llength $flops] >= 380 && [llength $outside] == 0}] \
    "[llength $flops] flops at [$tile getName], away from it: [first_ten $outside]"
}

# keep-outs
# no standard cell within the halo of a macro
set halo [expr {round($::env(TOP_MACRO_HALO) * $micron)}]
set intruders {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  foreach macro [concat $tiles $rams] {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders [$instance getName]
    }
  }
}
check "keep-outs" [expr {[llength $intruders] == 0}] \
  "cells within $::env(TOP_MACRO_HALO) um of a macro: [first_ten $intruders]"

# utilization
# standard cells and taps west of the tiles over the spine's rows
set spine_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $tile_west} {
    set spine_area [expr {$spine_area + [microns [expr {min([$box xMax], $tile_west) - [$box xMin]}]] * [microns [$box dy]]}]
  }
}
set spine_cells 0.0
set placed_cells 0.0
set unplaced 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  if {![$instance isPlaced]} {
    incr unplaced
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed_cells [expr {$placed_cells + $area}]
  if {[[$instance getBBox] xMax] <= $tile_west} {
    set spine_cells [expr {$spine_cells + $area}]
  }
}
set spine_utilization [expr {$spine_area > 0 ? 100.0 * $spine_cells / $spine_area : 100.0}]
check "placed" [expr {$unplaced == 0}] "$unplaced instances unplaced"
check "spine utilization" [expr {$spine_utilization <= $spine_utilization_limit}] \
  [format "%.1f %% (%.1f of %.1f um2 of rows), at most %.0f; %.1f um2 of cells in all" \
    $spine_utilization $spine_cells $spine_area $spine_utilization_limit $placed_cells]

# pins
# every signal pin on the west edge on M4 or M6. header inputs in the north half,
# header outputs in the south half, the other ports between the two bands, and the clock
# at the north-west corner
set faults {}
set header_in {}
set header_out {}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend faults "$name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$layer ni {M4 M6} || [$box xMin] != [$die xMin]} {
    lappend faults "$name on $layer away from the west edge"
  }
  if {[string match hdr_in_* $name] || $name eq "axi_phase"} {
    lappend header_in $y
  } elseif {[string match hdr_out_* $name]} {
    lappend header_out $y
  } elseif {$name ne "clk"} {
    lappend others $y
  }
}
set lowest_in [tcl::mathfunc::min {*}$header_in]
set highest_out [tcl::mathfunc::max {*}$header_out]
if {$lowest_in <= $middle} {
  lappend faults [format "a header input at %.3f um is in the south half" $lowest_in]
}
if {$highest_out >= $middle} {
  lappend faults [format "a header output at %.3f um is in the north half" $highest_out]
}
if {[tcl::mathfunc::min {*}$others] <= $highest_out || [tcl::mathfunc::max {*}$others] >= $lowest_in} {
  lappend faults "host, test access or scan pins lie outside the band between the headers"
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_distance [expr {hypot([microns [$clock_box xMin]], $die_height - [microns [$clock_box yMax]])}]
if {$clock_distance > $clock_corner_distance} {
  lappend faults [format "clk is %.1f um from the north-west corner" $clock_distance]
}
check "pins" [expr {[llength $faults] == 0}] \
  [format "%d header inputs from %.1f um up, %d header outputs up to %.1f um, %d others, clk %.1f um from the corner; faults: %s" \
    [llength $header_in] $lowest_in [llength $header_out] $highest_out [llength $others] \
    $clock_distance [first_ten $faults]]

# routing layers
# no signal shape above M7 and no supply shape above M9. M8 and M9 straps span the die,
# and M7 straps cross every M6 supply strap of every tile, joined to it by a via.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_top [[$tech findLayer M9] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend above [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $limit} {
        lappend above [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $top_level}]
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
set above [lsort -unique $above]
check "routing layers" [expr {[llength $above] == 0}] \
  "signals above $top_layer or supplies above M9: [first_ten $above]"

set faults {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set spans [dict create M8 0 M9 0]
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8" && [$box getDX] >= 0.95 * [$die dx]} {
        dict incr spans M8
      }
      if {$layer eq "M9" && [$box getDY] >= 0.95 * [$die dy]} {
        dict incr spans M9
      }
    }
  }
  dict for {layer count} $spans {
    if {$count == 0} {
      lappend faults "$net_name has no $layer strap across the die"
    }
  }
  # every M6 supply strap of every tile carries at least one via up to M7
  foreach tile $tiles {
    set pins 0
    set bare 0
    foreach shape [[$tile findITerm $net_name] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M6"} {
        continue
      }
      incr pins
      set joined 0
      foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        if {$x0 >= [$rect xMin] && $x1 <= [$rect xMax] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        incr bare
      }
    }
    if {$pins == 0 || $bare > 0} {
      lappend faults "$net_name of [$tile getName]: $bare of $pins M6 straps without a via to M7"
    }
  }
}
check "supply layers" [expr {[llength $faults] == 0}] "faults: [first_ten $faults]"

# scan flops
# every flop is a scan flop with SE driven from scan_en through buffers alone, except
# the clock unit's divider, the synchronizers and the flops on tck
proc driver_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set plain {}
set kept 0
set scan 0
set enable_faults {}
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  set name [$instance getName]
  if {[string match SDFH* $master_name]} {
    incr scan
    if {[driver_port [[$instance findITerm SE] getNet]] ne "scan_en"} {
      lappend enable_faults $name
    }
    continue
  }
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set clock_port [driver_port [[$instance findITerm CLK] getNet]]
  if {[string match u_clock_unit.* $name] || [string match *synchronizer.stage* $name] ||
      $clock_port eq "tck"} {
    incr kept
  } else {
    lappend plain $name
  }
}
check "scan flops" [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, $kept kept out by design, other plain flops: [first_ten $plain]"
check "scan enable" [expr {[llength $enable_faults] == 0}] \
  "SE not driven by scan_en: [first_ten $enable_faults]"
# scan chains
# once stitched, each chain runs from scan_in through top flops, tiles 0 to 7 in order
# and top flops to scan_out, every top scan flop is in exactly one chain, and a chain
# passes from AXI flops to core flops only through a lockup latch
proc follow_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[string match BUF* [[$instance getMaster] getName]]} {
      lappend loads {*}[follow_buffers [[$instance findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc flop_clock {instance} {
  set net [[$instance findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return clk
    }
    if {[$driver getName] eq "u_clock_unit.axi_buffer"} {
      return axi_clk
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return clk
}

set stitched 0
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]] && [[$instance findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  set faults {}
  set seen [dict create]
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tiles_met {}
    set domain ""
    set length 0
    set ended 0
    for {set step 0} {$step < 5000 && !$ended} {incr step} {
      set loads {}
      foreach load [follow_buffers $net] {
        if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] in {SI D} ||
            [[[$load getInst] getMaster] getName] eq "stage_tile"} {
          lappend loads $load
        }
      }
      set next ""
      foreach load $loads {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
          continue
        }
        set instance [$load getInst]
        set master [[$instance getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {$master eq "stage_tile" && $pin eq "scan_in\[$chain\]"} {
          set next $load
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
          set next $load
        } elseif {[string match DLL* $master] && $pin eq "D" && [string match scan_lockup_* [$instance getName]]} {
          set next $load
        }
      }
      if {$ended} {
        break
      }
      if {$next eq ""} {
        lappend faults "chain $chain stops at [$net getName]"
        break
      }
      set instance [$next getInst]
      set master [[$instance getMaster] getName]
      if {$master eq "stage_tile"} {
        lappend tiles_met [$instance getName]
        set net [[$instance findITerm "scan_out\[$chain\]"] getNet]
        set domain ""
      } elseif {[string match DLL* $master]} {
        set net [[$instance findITerm Q] getNet]
        set domain latch
      } else {
        if {[dict exists $seen [$instance getName]]} {
          lappend faults "[$instance getName] is in chains [dict get $seen [$instance getName]] and $chain"
        }
        dict set seen [$instance getName] $chain
        set clock [flop_clock $instance]
        if {$domain eq "axi_clk" && $clock eq "clk"} {
          lappend faults "chain $chain passes from AXI to core flops at [$instance getName] without a lockup latch"
        }
        set domain $clock
        set net [[$instance findITerm QN] getNet]
        incr length
      }
    }
    set expected [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile $index}]
    if {$tiles_met ne $expected} {
      lappend faults "chain $chain meets the tiles as {$tiles_met}"
    }
    if {!$ended} {
      lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  set missing {}
  foreach instance [$block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]] && ![dict exists $seen [$instance getName]]} {
      lappend missing [$instance getName]
    }
  }
  if {[llength $missing]} {
    lappend faults "[llength $missing] scan flops in no chain: [first_ten $missing]"
  }
  check "scan chains" [expr {[llength $faults] == 0}] \
    "top flops per chain [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]; faults: [first_ten $faults]"
} else {
  puts "info  scan chains are not stitched in this database"
}

if {$failures} {
  puts "FAILED $failures checks"
  exit 1
}
puts "PASSED"
