# Pin placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_macros

set die [[block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

# Names of the ports that match, in bit order
proc ports {args} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Bits lo to hi of a bus
proc bits {bus lo hi} {
  set found {}
  for {set i $lo} {$i <= $hi} {incr i} {
    lappend found "$bus\[$i\]"
  }
  return $found
}

# Pin a set of ports to a stretch of one edge
proc edge_group {edge from to names} {
  if {![llength $names]} { return }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
}

# Spread a bus evenly over a stretch of the west edge, in bit order
# place_pins packed the pixel buses of the top and sca_stats near the middle
# of their edges, in orders of their own, so the 480 nets from the top's
# input strip to sca_stats ran up to 100 um along a 12 um strip and global
# route overflowed into sca_stats. Bit i goes the same fraction up its stretch
# at both levels, on the nearest M4 track; place_pins leaves such pins alone.
proc ordered_group {from to names} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  set tracks [[block] findTrackGrid $layer]
  set grid [$tracks getGridY]
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $origin}]
  set count [llength $names]
  set index 0
  foreach name $names {
    set y [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
    set track [expr {round(($y * 1000 - $origin) / double($pitch))}]
    set y [expr {($origin + $track * $pitch) / 1000.0}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.084 0.024} -force_to_die_boundary
    incr index
  }
}

# Put the clock at the middle of an edge
# The pin has the minimum width, centred on a track. The kit's width table
# allows only 0.024 um plus whole steps of 0.096 um on M4 and M5 (M5.W.3
# failed on a 0.048 um pin), and the top's detailed router found no access
# point on a 0.072 um pin (DRT-0073 on u_lane0, u_lane2 and u_stats), while a
# 0.024 um pin in the same abstract gave every copy its access point.
proc clock_pin {name edge position} {
  global width height
  set layer [expr {$edge in {bottom top} ? "M5" : "M4"}]
  switch $edge {
    bottom { set location [list $position 0] }
    top { set location [list $position $height] }
    left { set location [list 0 $position] }
    right { set location [list $width $position] }
  }
  set size [expr {$edge in {bottom top} ? {0.024 0.4} : {0.4 0.024}}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

switch $level {
  sca_hash_lane {
    # Take the partition channel on the west edge below the macro row
    # The lane sits in its row with the macros on the outer edge, so the
    # lower part of the west edge faces the feeding channel in every copy.
    set macro_row [expr {$height - 30.0}]
    edge_group left 1.0 $macro_row [concat [ports in_valid in_first in_last in_abort] [bits in_data 0 119] [ports cfg_*]]

    # Send counts and credits from the east edge towards the decision logic
    edge_group right 1.0 $macro_row [ports in_ready in_credit in_idle cnt_*]

    # Put clock, reset and scan on the inner edge
    clock_pin core_clk bottom [expr {$width / 2}]
    edge_group bottom [expr {$width / 2 + 2}] [expr {$width / 2 + 12}] [ports rst_n scan_en scan_in scan_out]
  }
  sca_stats {
    # Line the forwarded quadrants up with the lanes' channel pins
    # u_stats is as tall as both lane rows and the channel between them. Each
    # lane takes its channel on the inner part of its west edge, below its
    # macro row, so quadrants 0 and 2 cross the channel beside u_stats
    # straight. Quadrants 1 and 3 leave above and below them and run along
    # that channel to the middle one. Control, configuration and the feature
    # ports face the middle channel.
    set channel 11.88
    set lane [expr {($height - $channel) / 2}]
    set north_lane [expr {$lane + $channel}]
    edge_group right [expr {$north_lane + 1}] [expr {$height - 30}] [bits fwd_data 0 119]
    edge_group right [expr {$height - 30}] [expr {$height - 2}] [bits fwd_data 120 239]
    edge_group right [expr {$lane - 1}] [expr {$north_lane + 1}] [ports fwd_valid fwd_first fwd_last fwd_abort fwd_cfg_* ft_* ft0_* ft1_*]
    edge_group right 30 [expr {$lane - 1}] [bits fwd_data 240 359]
    edge_group right 2 30 [bits fwd_data 360 479]

    # Take the pixel beat on the west edge, quadrants 0 and 1 north
    set middle [expr {$height / 2}]
    ordered_group [expr {$middle + 6}] [expr {$height - 2}] [bits in_data 0 239]
    edge_group left [expr {$middle - 6}] [expr {$middle + 6}] [ports in_valid in_first in_last in_abort cfg_*]
    ordered_group 2 [expr {$middle - 6}] [bits in_data 240 479]

    # Put clock, reset and scan on the south edge
    clock_pin core_clk bottom [expr {$width / 2}]
    edge_group bottom [expr {$width / 2 + 2}] [expr {$width / 2 + 12}] [ports rst_n scan_en scan_in scan_out]
  }
  inhassoro_sca {
    # Take the pixel stream on the west edge, quadrants 0 and 1 north
    set middle [expr {$height / 2}]
    ordered_group [expr {$middle + 8}] [expr {$height - 3}] [bits pix_data 0 239]
    edge_group left [expr {$middle - 8}] [expr {$middle + 8}] [concat [ports pix_valid pix_ready core_rst_n] [bits pix_data 480 489]]
    ordered_group 3 [expr {$middle - 8}] [bits pix_data 240 479]

    # Hand decisions out on the east edge beside the output FIFO
    edge_group right [expr {$middle - 15}] [expr {$middle + 15}] [concat [ports enc_clk enc_rst_n dec_valid dec_ready] [bits dec_data 0 31]]

    # Put the clock at the middle of the south edge and scan beside it
    clock_pin core_clk bottom [expr {$width / 2}]
    edge_group bottom [expr {$width / 2 + 3}] [expr {$width / 2 + 30}] [ports scan_*]
  }
}

# Keep the partitions' side pins on M4
# A lane mirrored north to south keeps M4 pins on track at the top, but M4
# and M6 pitches cannot both line up after the flip. The partitions' M6
# straps reach the die edge to form their supply pins, and pins are placed
# before the grid: sca_stats's M6 pins shorted to them (42 violations left
# after 30 detailed-route iterations).
set horizontal [expr {$level in $partitions ? "M4" : "M4 M6"}]
place_pins -hor_layers $horizontal -ver_layers M5

save_stage 4_pins
