# Supply feed points of the top

# Place the bumps in columns on every eighth pair of M9 straps, 48 um apart.
# Along a column the bumps stand 25 um apart and alternate between VDD and
# VSS, and each column's rows are offset by half a row from its neighbours',
# so that bumps of one rail stand at least 50 um apart (48 um across and
# 25 um along, 54 um) and each rail gets as many bumps as the other. A bump
# feeds every strap of its rail under its 16 um pad at five points along the
# strap, since one point a bump overstates the drop on the thin M9. Prints
# the [power] sources table of the top's sign-off configuration.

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

# Write the table straight to standard output
# OpenROAD's own puts repeats a few characters in lines of more than about
# 4 kB, and each rail's line is about 10 kB. Each line is flushed at once, so
# that the progress lines on standard error cannot land inside it.
set table [open /dev/stdout w]

set row_pitch 50.0
set strap_step 8
set pad_half 8.0
set pad_offsets {-8.0 -4.0 0.0 4.0 8.0}
foreach rail {VDD VSS} first_rows {{45.0 20.0} {20.0 45.0}} {
  set centres [strap_centres $block $rail]
  if {[llength $centres] < $strap_step} {
    error "sources: $rail has only [llength $centres] M9 straps"
  }
  # Shift the columns east
  # Starting at each rail's first strap left 8 um at the west edge and 29 um
  # at the east edge, where the walkers' tree macros stand: the top's run of
  # 16fbbb3 read its worst drop there (2.18% on VDD, 2.30% on VSS). Each
  # rail's first column is the strap given below, which keeps eight columns.
  # Sign-off's ir check on that routed top read, for the first column at
  # strap 0 to 4 (6 um apart), 2.18, 2.09, 2.01, 1.99 and 2.01% on VDD (the
  # tree macros worst at every offset), and 2.30, 2.17, 2.06, 2.04 and 1.91%
  # on VSS (u_lane3 worst at straps 2 to 4); strap 5 read 1.90% on VSS, and
  # strap 6, with seven columns, 2.60%. runs/pass6.rst has the table.
  set first [dict get {VDD 3 VSS 4} $rail]
  set points {}
  set bumps 0
  set column 0
  for {set index $first} {$index < [llength $centres]} {incr index $strap_step} {
    set x [lindex $centres $index]
    set start [lindex $first_rows [expr {$column % 2}]]
    incr column

    # Feed the rail's straps under the pad
    set pad_straps {}
    foreach centre $centres {
      if {abs($centre - $x) <= $pad_half} {
        lappend pad_straps $centre
      }
    }
    for {set y $start} {$y + $pad_half < $die_height} {set y [expr {$y + $row_pitch}]} {
      foreach strap $pad_straps {
        foreach offset $pad_offsets {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
      incr bumps
    }
  }
  puts stderr [format "sources: %s has %d M9 straps and %d bumps, columns from x = %.3f um" $rail [llength $centres] $bumps [lindex $centres $first]]
  puts $table "sources.$rail = \[[join $points {, }]\]"
  flush $table
}
close $table
