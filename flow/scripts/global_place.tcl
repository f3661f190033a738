# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 7_scan

set_dont_use $dont_use_cells

# Block the top's channels for this stage alone (top_strips.tcl)
top_step block_channels

# Measure the utilization of the free core
# Every macro stands inside its keep-out blockage, which counts it, and the
# top's channel blockages count as fixed area too.
set movable 0.0
set fixed 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match TAPCELL* [$master getName]]} {
    set fixed [expr {$fixed + $area}]
  } elseif {![$master isBlock]} {
    set movable [expr {$movable + $area}]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set fixed [expr {$fixed + [$box getDX] * [$box getDY] / 1e6}]
}
set core [[block] getCoreArea]
set free [expr {[$core dx] * [$core dy] / 1e6 - $fixed}]
set density [expr {max($::env(PLACE_DENSITY), $movable / $free + 0.10)}]
puts [format "movable %.1f um2 on %.1f um2 free, density %.2f" $movable $free $density]

# Spread cells over the core with timing weights
# The top is placed by wire length alone: with its strips fenced as placement
# regions, the timing mode's trial buffering stopped on a walker pin
# (RSZ-2008, wire step options empty), and the repair stage that follows
# buffers and sizes the top anyway.
if {$level eq "inhassoro_sca"} {
  global_placement -density $density
} else {
  global_placement -timing_driven -density $density
}

# Bring split modules of the top to their side of u_stats (top_strips.tcl)
top_step gather_east

save_stage 8_gpl
