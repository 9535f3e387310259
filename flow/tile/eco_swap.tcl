# threshold swaps of the routed tile's ECO, shared by flow/tile/13_eco.tcl and
# flow/tile/13_eco_setup.tcl

# setup paths under the margin at SS take the LVT twin of every RVT cell on them, round by
# round until none is left or no cell can change. an LVT cell has the layout of its RVT
# twin, so the swap needs no new wires. the margin keeps the tile's worst slack from
# ending wherever the last swap happened to leave it.
proc swap_setup_paths {margin} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    set candidates [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set instance [[get_property $point pin] instance]
        if {$instance ne "NULL" && $instance ne ""} {
          dict set candidates [get_full_name $instance] 1
        }
      }
    }
    set count 0
    foreach name [dict keys $candidates] {
      set instance [$block findInst $name]
      if {$instance eq "NULL"} {
        continue
      }
      set master [[$instance getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_R$} $master -> base] || [string match SDF* $base] || [string match ICG* $base]} {
        continue
      }
      set twin [$database findMaster ${base}_ASAP7_75t_L]
      if {$twin ne "NULL"} {
        $instance swapMaster $twin
        incr count
      }
    }
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# pins over their slew limit, from the checks report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
