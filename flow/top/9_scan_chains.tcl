set design build/action_pipeline/8_detail_place.odb
source flow/top/open.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# clock of a flop
# the CLK net is followed back through buffers, inverters and clock gates. flops behind
# the clock unit's buffer are on the AXI clock, which in test mode is clk through the open
# gate before it.
proc clock_domain {instance} {
  set net [[$instance findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set cell [$driver getInst]
    if {[$cell getName] eq "u_clock_unit.axi_buffer"} {
      return axi_clk
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "clock of [$instance getName] not found"
}

proc center {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {instance pin} {
  global block
  set iterm [$instance findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$instance getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# top scan flops by half and clock
# flops in the north half of the die lead into tile 0, and those in the south half follow
# tile 7, so that each share lies between its scan pins and its tile
set flops [dict create]
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  lassign [center $instance] x y
  set half [expr {$y > $die_middle ? "north" : "south"}]
  dict lappend flops $half [list $y $x [clock_domain $instance] $instance]
}

# chains in the order of the tile pins that they meet
# tile 0's scan_in and tile 7's scan_out pins are ordered from the north down, and the
# flops of each half are cut into sixteen bands by height in the same order
set chains 16
proc pins_by_height {tile pin_name} {
  global block chains
  set found {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set iterm [[$block findInst $tile] findITerm "$pin_name\[$chain\]"]
    set box [$iterm getBBox]
    lappend found [list [expr {[$box yMin] + [$box yMax]}] $chain]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
}

proc bands {half order} {
  global flops chains
  set sorted [lsort -integer -decreasing -index 0 [dict get $flops $half]]
  set total [llength $sorted]
  set result [dict create]
  for {set band 0} {$band < $chains} {incr band} {
    set first [expr {$band * $total / $chains}]
    set last [expr {($band + 1) * $total / $chains - 1}]
    dict set result [lindex $order $band] [lrange $sorted $first $last]
  }
  return $result
}

set front [bands north [pins_by_height u_tile0 scan_in]]
set back [bands south [pins_by_height u_tile7 scan_out]]

# stitching
# each share runs from its entry towards its exit, the AXI flops first and then the core
# flops, so that a chain changes clock at most once in each share. a lockup latch on the
# AXI clock, open while that clock is low, holds the last AXI bit for half a shift cycle,
# because in test mode the AXI flops are clocked through the mux later than the core
# flops.
set latch_master [$database findMaster DLLx1_ASAP7_75t_R]
set latches 0
set records {}
proc stitch {chain share entry_net westward} {
  global block latch_master latches records
  set order [expr {$westward ? "-decreasing" : "-increasing"}]
  set previous $entry_net
  set previous_domain ""
  set previous_flop ""
  foreach domain {axi_clk clk} {
    set group {}
    foreach flop $share {
      if {[lindex $flop 2] eq $domain} {
        lappend group $flop
      }
    }
    foreach flop [lsort -integer $order -index 1 $group] {
      set instance [lindex $flop 3]
      if {$previous_domain eq "axi_clk" && $domain ne "axi_clk"} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        lassign [center $previous_flop] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $previous
        lappend records [list $chain latch [$latch getName] 0]
        incr latches
      }
      [$instance findITerm SI] connect $previous
      set previous [output_net $instance QN]
      set previous_domain $domain
      set previous_flop $instance
      lappend records [list $chain flop [$instance getName] 1]
    }
  }
  return $previous
}

for {set chain 0} {$chain < $chains} {incr chain} {
  # from scan_in through the north share into tile 0
  set tile_input [[$block findInst u_tile0] findITerm "scan_in\[$chain\]"]
  set entry [$tile_input getNet]
  $tile_input disconnect
  set exit [stitch $chain [dict get $front $chain] $entry 0]
  $tile_input connect $exit

  for {set tile 0} {$tile < 8} {incr tile} {
    lappend records [list $chain segment u_tile$tile -]
  }

  # from tile 7 through the south share to scan_out
  set tile_output [[$block findInst u_tile7] findITerm "scan_out\[$chain\]"]
  set entry [$tile_output getNet]
  set loads {}
  foreach iterm [$entry getITerms] {
    if {$iterm ne $tile_output} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  foreach bterm [$entry getBTerms] {
    error "scan_out\[$chain\] is not buffered"
  }
  set exit [stitch $chain [dict get $back $chain] $entry 1]
  foreach iterm $loads {
    $iterm connect $exit
  }
}

# legalization and repair of the stitched nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# chain order for the scan shift simulation
# one line per element from scan_in to scan_out, with instance names as the written
# netlist spells them. a scan flop's QN inverts, a lockup latch passes its bit unchanged,
# and each tile segment is as the tile's own chain file gives it.
set file [open build/action_pipeline/scan_chains.txt w]
puts $file "# chain kind instance inverts"
foreach record $records {
  lassign $record chain kind name inverts
  puts $file "$chain $kind [string map {\\ {}} $name] $inverts"
}
close $file

set report [open build/action_pipeline/9_scan_chains/report.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set north [llength [dict get $front $chain]]
  set south [llength [dict get $back $chain]]
  set chain_latches [llength [lsearch -all -index 1 [lsearch -all -inline -index 0 $records $chain] latch]]
  puts $report [format "chain %2d: %3d flops before tile 0, %3d after tile 7, %d lockup latches" \
    $chain $north $south $chain_latches]
}
puts $report "lockup latches: $latches"
close $report
report_tns -digits 1 >> build/action_pipeline/9_scan_chains/report.txt
report_wns -digits 1 >> build/action_pipeline/9_scan_chains/report.txt

write_db build/action_pipeline/9_scan_chains.odb
