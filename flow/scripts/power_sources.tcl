# Supply feed points of the top

# Place bumps for each rail on a grid of every third M9 strap across and
# 50 um along the straps, VSS offset by one strap and half a row from VDD.
# Each bump feeds its strap at three points across a 16 um pad, since one
# point a bump overstates the drop on the thin M9. Prints the [power]
# sources table of the top's sign-off configuration.

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(LEVEL_BUILD)/5_pdn.odb
set block [[[ord::get_db] getChip] getBlock]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / 1000.0}]

# Collect the centres of each rail's M9 straps
proc strap_centres {block net_name} {
  set centres {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
  }
  return [lsort -real -unique $centres]
}

set row_pitch 50.0
set strap_step 3
set pad_offsets {-6.0 0.0 6.0}
foreach rail {VDD VSS} first_strap {0 1} first_row {25.0 50.0} {
  set centres [strap_centres $block $rail]
  if {[llength $centres] < $strap_step} {
    error "sources: $rail has only [llength $centres] M9 straps"
  }
  set points {}
  set bumps 0
  for {set index $first_strap} {$index < [llength $centres]} {incr index $strap_step} {
    set x [lindex $centres $index]
    for {set y $first_row} {$y + 8.0 < $die_height} {set y [expr {$y + $row_pitch}]} {
      foreach offset $pad_offsets {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
      incr bumps
    }
  }
  puts stderr "sources: $rail has [llength $centres] M9 straps and $bumps bumps"
  puts "sources.$rail = \[[join $points {, }]\]"
}
