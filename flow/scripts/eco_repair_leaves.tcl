# Round 4 of the repair on the routed wires, a trial: new registers moved
# into the clock window of the base registers (eco_repair.tcl sources it)
# The ECO stage hangs each new register on the nearest leaf of its clock,
# by distance only, and round 2 moves one only when it misses setup. On
# sca_stats_eco four new registers of ECO 2 stayed on early leaves:
# neighbour_threshold[2] on clknet_leaf_14_core_clk (250 ps at SS) and
# neighbour_threshold[7] and the trail_end of quadrants 0 and 1 on
# delaynet_1_core_clk (266 ps), against 305 to 362 ps for the base
# registers, which made 112.5 ps of skew inside the partition against 80.
# Each new register (a register line of the ECO's patch) whose arrival
# lies outside the base registers' window moves to the leaf of a base
# register within reach, on a leaf with no clock gate above it, whose
# arrival lies in the window, the one that gives the
# best of its worse setup side (the slack at its input plus the later
# arrival, or the slack of the paths that it launches less it). The shift
# takes hold from its input, which the hold repair after it restores: a
# first form that kept 10 ps of hold without repair moved only one of the
# four, and a second that took only the first 20 ps of the window found
# no ungated leaf there within reach.
# Whether a clock net reaches the clock port through buffers and inverters
# alone, with no clock gate on the way
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
proc window_leaves {patch reach} {
  set new [dict create]
  set handle [open $patch]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "register"} {
      dict set new [lindex $fields 1] 1
    }
  }
  close $handle
  # Every register's clock arrival, late, at SS (clock gates left out)
  set base {}
  set added {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set arrival [pin_arrival [get_pins [$inst getName]/CLK] ss core_clk]
    if {$arrival eq ""} continue
    if {[dict exists $new [$inst getName]]} {
      lappend added [list $inst $arrival]
    } else {
      lappend base [list $inst $arrival]
    }
  }
  set arrivals [lsort -real [lmap item $base {lindex $item 1}]]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts [format "eco: base registers' clock window %.1f to %.1f ps at SS" $low $high]
  set dbu [[block] getDbUnitsPerMicron]
  set moved 0
  foreach item $added {
    lassign $item inst arrival
    if {$arrival >= $low && $arrival <= $high} continue
    set sta_inst [get_cells [$inst getName]]
    set input 1e6; set output 1e6
    foreach path [find_timing_paths -path_delay max -scenes ss -to $sta_inst -group_path_count 1] {
      set input [sta::time_sta_ui [$path slack]]
    }
    foreach path [find_timing_paths -path_delay max -scenes ss -from $sta_inst -group_path_count 1] {
      set output [sta::time_sta_ui [$path slack]]
    }
    if {![ungated [[$inst findITerm CLK] getNet]]} {
      puts "eco: [$inst getName] hangs on a gated leaf and stays"
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_score -1e9
    foreach other $base {
      lassign $other flop flop_arrival
      lassign [$flop getLocation] fx fy
      if {abs($fx - $x) + abs($fy - $y) > $reach * $dbu} continue
      if {![ungated [[$flop findITerm CLK] getNet]]} continue
      set shift [expr {$flop_arrival - $arrival}]
      set score [expr {min($input + $shift, $output - $shift)}]
      if {$score > $best_score} {
        set best $flop
        set best_score $score
        set best_arrival $flop_arrival
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s stays at %.1f ps: no base register within %.0f um on an ungated leaf" \
              [$inst getName] $arrival $reach]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    set leaf [[$best findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf
    incr moved
    puts [format "eco: %s from %s (%.1f ps) to %s (%.1f ps), setup %.1f ps to %.1f ps (estimate)" \
            [$inst getName] [$old getName] $arrival [$leaf getName] $best_arrival \
            [expr {min($input, $output)}] $best_score]
  }
  return $moved
}

puts "eco: [window_leaves $::env(ECO_PATCH) 30.0] new registers moved into the base clock window"
# Sign-off's extraction read 0.7 ps less hold than the flow's at FF
free_hold_cells
repair_timing -hold -hold_margin 10 -skip_last_gasp
