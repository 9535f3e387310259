# inputs
foreach name {TOP_CHAINS TILE_CHAINS FLOPS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(TOP_CHAINS) $::env(TILE_CHAINS)] {
  if {![file readable $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
  puts "read: $path"
}

# tile segments
# the tile's report escapes brackets and lists only flops, so every flop is taken to
# invert once, which holds only while the chain's inversion count equals its flop count
set file [open $::env(TILE_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\d+) flops\s+(\d+) inversions} $line -> chain flops inversions]} {
    set tile_flops($chain) $flops
    set tile_inversions($chain) $inversions
  } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    set tile_flop($chain,$position) [string map {"\\\[" "\[" "\\\]" "\]"} $name]
  } elseif {$line ne "" && ![string match "chain position*" $line]} {
    puts "FAIL: unparsed line in $::env(TILE_CHAINS): $line"
    exit 1
  }
}
close $file

foreach chain [array names tile_flops] {
  if {$tile_inversions($chain) != $tile_flops($chain)} {
    puts "FAIL: tile chain $chain has $tile_inversions($chain) inversions over $tile_flops($chain) flops"
    exit 1
  }
  for {set position 0} {$position < $tile_flops($chain)} {incr position} {
    if {![info exists tile_flop($chain,$position)]} {
      puts "FAIL: tile chain $chain has no flop at position $position"
      exit 1
    }
  }
}

# top order, scan_in first
# an element is its path below the bench's dut, its output pin, whether it inverts and
# whether it is a flop
set file [open $::env(TOP_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    puts "FAIL: unparsed line in $::env(TOP_CHAINS): $line"
    exit 1
  }
  lassign $line chain kind instance inverts
  switch $kind {
    flop {
      set pin [expr {$inverts ? "QN" : "Q"}]
      lappend elements($chain) [list "\\$instance " $pin $inverts 1]
    }
    latch {
      lappend elements($chain) [list "\\$instance " Q $inverts 0]
    }
    segment {
      if {![info exists tile_flops($chain)]} {
        puts "FAIL: the tile's chain file has no chain $chain"
        exit 1
      }
      for {set position 0} {$position < $tile_flops($chain)} {incr position} {
        lappend elements($chain) [list "$instance.\\$tile_flop($chain,$position) " QN 1 1]
      }
    }
    default {
      puts "FAIL: unknown element $kind in chain $chain"
      exit 1
    }
  }
}
close $file

set chains [lsort -integer [array names elements]]
if {$chains ne [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15]} {
  puts "FAIL: the top's chain file gives chains $chains, not 0 to 15"
  exit 1
}

# polarity of each flop's output pin
# a flop's output holds the bit from scan_in inverted once per inverting element up to and
# including the flop, and reaches scan_out inverted once per inverting element after it
set longest 0
foreach chain $chains {
  set total 0
  foreach element $elements($chain) {
    incr total [lindex $element 2]
  }
  set before 0
  set flops {}
  foreach element $elements($chain) {
    lassign $element path pin inverts is_flop
    incr before $inverts
    if {$is_flop} {
      lappend flops [list $path $pin [expr {$before % 2}] [expr {($total - $before) % 2}]]
    }
  }
  set chain_flops($chain) $flops
  set length($chain) [llength $flops]
  if {$length($chain) > $longest} {
    set longest $length($chain)
  }
  puts "chain $chain: $length($chain) flops"
}

# bench include, one task a chain
set file [open $::env(FLOPS) w]
puts $file "localparam int LONGEST = $longest;"
set lengths {}
foreach chain $chains {
  lappend lengths $length($chain)
}
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
foreach chain $chains {
  puts $file ""
  puts $file "task automatic read_chain_$chain;"
  set position 0
  foreach flop $chain_flops($chain) {
    lassign $flop path pin load_inverted unload_inverted
    puts $file "  record($chain, $position, $load_inverted, $unload_inverted, dut.$path.$pin);"
    incr position
  }
  puts $file "endtask"
}
puts $file ""
puts $file "task automatic read_flops;"
foreach chain $chains {
  puts $file "  read_chain_$chain;"
}
puts $file "endtask"
close $file
