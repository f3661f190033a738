# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
puts "load 11_place"
read_corners
read_db $build/11_place.odb
file mkdir $build/reports

# Define only the clock for the tree builder
# The constraints are read once, on the built tree, so that every port budget
# is set a single time against the mean register arrival.
create_clock -name core_clk -period 1000 [get_ports core_clk]
if {$level eq "inhassoro_sca"} {
  create_clock -name enc_clk -period 1250 [get_ports enc_clk]
}
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M4
# to M6 and M5 has 19 ohm/um, so the stock figure would overbuild the tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the macros off the clock net
# The tree builder would put them on a macro tree of their own, clocked well
# apart from the flops. They are hung on the register tree below instead.
set macro_clocks {}
foreach inst [instances_of [lindex $macro_masters 0]] {
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_clocks $iterm
    }
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Take the partitions off the clock net
# Each is hung on the top's tree below at the point that balances its own
# insertion against the top's flops.
set partition_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set iterm [$inst findITerm core_clk]
    lappend partition_clocks $iterm
    $iterm disconnect
  }
}
if {[llength $partition_clocks]} {
  puts "cts: [llength $partition_clocks] partition clock pins taken off the tree"
}

# Split large clock gates into clones beside their flops
# A gate with a hundred flops gets a subtree of its own and is then clocked
# over 100 ps ahead of them, which its enable path loses (the lane's parked
# color enables missed by 110 ps at global route). Clones of at most 24 flops,
# in ICGx4 to drive them, sit at the leaves of the tree instead.
set gate_limit 24
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set key [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $key $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

proc centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set count [llength $group]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Split a gate's sinks by location into groups of at most limit: the gate
# moves to the first group, and a clone of it in master, named with suffix
# and a number, drives each further group. Returns the number of clones.
proc clone_gate {gate master sinks limit suffix} {
  set output [[$gate findITerm GCLK] getNet]
  set groups [split_sinks $sinks $limit]
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create [block] $master "[$gate getName]_$suffix$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] "[$output getName]_$suffix$index"]
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
  return $index
}

set clones 0
foreach gate [instances_of ICGx1_ASAP7_75t_*] {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] eq $gate} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  $gate swapMaster $gate_master
  incr clones [clone_gate $gate $gate_master $sinks $gate_limit clone]
}
puts "cts: [llength [instances_of ICGx4_ASAP7_75t_*]] clock gates in ICGx4, $clones of them clones"

# Build the tree from SLVT BUFx12
# The LVT tree of sca_stats reached 387 ps against the 350 ps limit; SLVT
# buffers are about 15% faster and add under 2% to the SLVT share of cells.
# No non-default rule is applied, because repair_timing after a tree with the
# root rule can stop with ODB-0445.
set buffer BUFx12_ASAP7_75t_SL
top_step before_tree
clock_tree_synthesis -root_buf $buffer -buf_list $buffer \
  -sink_clustering_enable -balance_levels -apply_ndr none
set clock_buffers [instances_of $buffer]
puts "cts: [llength $clock_buffers] tree buffers"

# Keep register clock pins off the trunk nets
# The global router keeps a clock net on the clock layers (M4 up) only while
# no register clock pin hangs on it. The top's tree builder left one flop on
# a trunk net with 14 leaf buffers, which then ran 90 um on M3 and 54 um on
# M2: 517 ps of slew at the leaf buffers and 342 ps at the flop. Such pins
# move to a new leaf buffer of their own, placed at their centre.
set buffer_master [[ord::get_db] findMaster $buffer]
set trunk_leaves 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set tree_loads 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $buffer} {
      incr tree_loads
    } elseif {[$master isBlock] || [string match {SDF*} [$master getName]] ||
              [string match {DFF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$tree_loads || ![llength $registers]} continue
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set leaf [odb::dbInst_create [block] $buffer_master clkbuf_trunk_leaf_$trunk_leaves]
  $leaf setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $net
  set leaf_net [odb::dbNet_create [block] clknet_trunk_leaf_$trunk_leaves]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  puts "cts: [llength $registers] register clock pins moved off [$net getName] ($tree_loads tree buffers)"
  incr trunk_leaves
}
puts "cts: $trunk_leaves trunk nets cleared of register clock pins"

# Check that a buffer is fed from core_clk through buffers alone
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Read the constraints on the built tree
# The port budgets now count from the mean register arrival at each corner.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the early gated branches of the top
# The top's gates and flops are spread over strips and channels around the
# partitions, and the tree builder balanced the gated branches against the
# free ones to within about 140 ps (gated flops 373 to 430 ps, free ones 455
# to 514 ps at SS), which the scan paths between them could not hold. Each
# gate whose flops come more than 15 ps ahead of the mean free flop gets
# buffers in front of its clock pin, one for about every 20 ps, in two rounds.
proc subtree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $driver} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [pin_arrival $pin ss core_clk]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

if {[llength $partition_clocks]} {
  set gates [instances_of ICGx4_ASAP7_75t_*]
  set gate_sinks {}
  foreach gate $gates {
    lappend gate_sinks [subtree_sinks [[$gate findITerm GCLK] getNet]]
  }
  set free {}
  foreach iterm [subtree_sinks [[[block] findBTerm core_clk] getNet]] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend free $iterm
  }
  set free_mean [mean_arrival $free]
  set added 0
  for {set round 1} {$round <= 2} {incr round} {
    foreach gate $gates sinks $gate_sinks {
      set mean [mean_arrival $sinks]
      if {$mean eq "" || $free_mean - $mean < 15.0} continue
      set stages [expr {int(round(($free_mean - $mean) / 20.0))}]
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      $clock_pin disconnect
      lassign [$gate getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [odb::dbInst_create [block] $buffer_master clkgate_delay_$added]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create [block] clknet_gate_delay_$added]
        $net setSigType CLOCK
        [$delay findITerm Y] connect $net
        incr added
      }
      $clock_pin connect $net
    }
    estimate_parasitics -placement
    puts [format "cts: gate delay round %d, %d buffers in all, free flops at %.1f ps" $round $added $free_mean]
  }
}

# Delay the top's own tree behind the partitions
# A partition's flops come its own insertion after its clock pin (sca_stats
# about 330 ps at SS), more than the top's tree takes to its flops, so even a
# partition pin fed from the clock port would clock its flops after the top's.
# A chain of buffers between the port and the top's tree delays the top's
# flops and macros until the latest partition can be fed from the port side
# at its wanted time: about 60 ps to reach the pin, plus its insertion.
if {[llength $partition_clocks]} {
  set latest 0.0
  foreach iterm $partition_clocks {
    set partition [[[$iterm getInst] getMaster] getName]
    set handle [open $::env(VIEW_DIR)/${partition}_clock_ss.txt]
    set internal [lindex [read $handle] end]
    close $handle
    if {$internal > $latest} {
      set latest $internal
    }
  }
  set top_mean [mean_flop_arrival ss core_clk]
  set needed [expr {60.0 + $latest - $top_mean}]
  set stages [expr {$needed > 0 ? int(ceil($needed / 25.0)) : 0}]
  puts [format "cts: top flops at %.1f ps, latest partition insertion %.1f ps, %d delay buffers" \
          $top_mean $latest $stages]
  if {$stages} {
    set port_net [[[block] findBTerm core_clk] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set pin_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$pin_box yMax] + 3000}]
    set net $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay [odb::dbInst_create [block] $buffer_master clkdelay_$stage]
      $delay setLocation [expr {$x + 1000 * ($stage % 4)}] [expr {$y + 1000 * ($stage / 4)}]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create [block] clknet_delay_$stage]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    puts [format "cts: top flops at %.1f ps behind the delay buffers" [mean_flop_arrival ss core_clk]]
  }
}
set clock_buffers [instances_of $buffer]

# Tree buffers fed from core_clk through buffers alone, with their arrivals
set candidates {}
foreach inst $clock_buffers {
  # The tree builder's dummy loads (clkload*) have no output net
  if {![ungated $inst] || [[$inst findITerm Y] getNet] eq "NULL"} continue
  set arrival [pin_arrival [get_pins [$inst getName]/Y] ss core_clk]
  if {$arrival ne ""} {
    lappend candidates [list $inst $arrival]
  }
}

# Feed clock pins through a new buffer from the tree buffer whose arrival
# comes nearest the target, counting about 20 ps for the new buffer and
# 0.12 ps for each um of wire, plus a correction that refine_feeds learns
# The top also pays 0.3 ps for each um in the choice, since its long feeds
# ran round the partitions in global route: a macro's feed of 222 um took
# 507 um of route and came 237 ps after this stage's estimate.
proc pick_source {x y target correction} {
  global candidates level
  set penalty [expr {$level eq "inhassoro_sca" ? 0.3 : 0.0}]
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate source arrival
    lassign [$source getLocation] source_x source_y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / 1000.0}]
    set predicted [expr {$arrival + 20 + 0.12 * $distance + $correction}]
    set cost [expr {abs($predicted - $target) + $penalty * $distance}]
    if {$cost < $best_cost} {
      set best [list $source $arrival $predicted]
      set best_cost $cost
    }
  }
  return $best
}

set feeds {}
# A feed with near_source set stands beside its source instead of its pins,
# so that the long wire to the pins loads the feed and not the tree: at the
# top, partition feeds placed at the partitions' pins slowed the tree
# buffers that they hung on, and with them the free flops, by up to 50 ps.
set near_source {}
proc place_feed {feed source name x y} {
  global near_source
  if {[lsearch -exact $near_source $name] >= 0} {
    lassign [$source getLocation] x y
    set y [expr {$y + 540}]
  }
  $feed setLocation $x $y
}

# The top's feeds get a second buffer beside the source, and the feed
# itself stands at its pins. The global router takes a clock net with a
# partition or macro pin on it for a leaf net and routes it on the signal
# layers: a lane's feed of 230 um ran on M2 and M3 and clocked the lane
# 180 ps later than this stage's estimate. A net between two buffers keeps
# to the clock layers, and the tree's buffer drives only the head buffer.
proc feed_from_tree {pins name x y target {near 0}} {
  global buffer_master feeds near_source level
  set split [expr {$level eq "inhassoro_sca"}]
  if {$near || $split} {
    lappend near_source $name
  }
  lassign [pick_source $x $y $target 0.0] source arrival predicted
  set feed [odb::dbInst_create [block] $buffer_master clkbuf_$name]
  place_feed $feed $source $name $x $y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect [[$source findITerm Y] getNet]
  set net [odb::dbNet_create [block] clknet_$name]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  if {$split} {
    set tail [odb::dbInst_create [block] $buffer_master clkbuf_${name}_pin]
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
    [$tail findITerm A] connect $net
    set net [odb::dbNet_create [block] clknet_${name}_pin]
    $net setSigType CLOCK
    [$tail findITerm Y] connect $net
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend feeds [list $feed $pins $name $x $y $target 0.0 $predicted]
  puts [format "cts: %s wanted at %.1f ps, fed from %s at %.1f ps" $name $target [$source getName] $arrival]
}

# Move each feed to a better source once the fed pins' arrivals are known
# The first pick misses by the load that the new buffer and its wire put on
# the source (the lane's register files came 65 ps late in the tree stage),
# so each round adds the miss of the last pick to that feed's prediction and
# picks again, until every feed is within 10 ps or the rounds are done. The
# top's feeds hang far from their sources and took more than three rounds
# once the tree was driven from the core_clk pin (75.8 ps left after three).
proc fed_arrival {pins} {
  set total 0.0
  set count 0
  foreach iterm $pins {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [pin_arrival $pin ss core_clk]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clock arrival at [[[lindex $pins 0] getInst] getName]"
  }
  return [expr {$total / $count}]
}

proc refine_feeds {} {
  global feeds level
  set rounds [expr {$level eq "inhassoro_sca" ? 8 : 3}]
  set best [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set worst 0.0
    set updated {}
    foreach entry $feeds {
      lassign $entry feed pins name x y target correction predicted
      set measured [fed_arrival $pins]
      set miss [expr {$measured - $target}]
      if {abs($miss) > $worst} {
        set worst [expr {abs($miss)}]
      }
      if {![dict exists $best $name] || abs($miss) < [lindex [dict get $best $name] 0]} {
        dict set best $name [list [expr {abs($miss)}] [[$feed findITerm A] getNet] [$feed getLocation]]
      }
      set correction [expr {$correction + $measured - $predicted}]
      if {abs($miss) > 10.0} {
        lassign [pick_source $x $y $target $correction] source arrival predicted
        set input [$feed findITerm A]
        if {[$input getNet] ne [[$source findITerm Y] getNet]} {
          $input disconnect
          $input connect [[$source findITerm Y] getNet]
          place_feed $feed $source $name $x $y
          incr moved
        }
      } else {
        set predicted $measured
      }
      lappend updated [list $feed $pins $name $x $y $target $correction $predicted]
    }
    set feeds $updated
    puts [format "cts: feed round %d, worst miss %.1f ps, %d feeds moved" $round $worst $moved]
    if {!$moved} break
  }

  # Go back to each feed's best source if the last moves made it worse
  # Each move changes the load on the sources of other feeds, so the rounds
  # need not converge: the top's worst miss rose from 33.7 ps to 217.9 ps
  # between its sixth and seventh rounds. The partitions keep their three
  # rounds as they were signed off.
  if {$moved && $level eq "inhassoro_sca"} {
    estimate_parasitics -placement
    set restored 0
    foreach entry $feeds {
      lassign $entry feed pins name
      set miss [expr {abs([fed_arrival $pins] - [lindex $entry 5])}]
      lassign [dict get $best $name] best_miss best_net best_location
      if {$miss > $best_miss + 5.0} {
        set input [$feed findITerm A]
        $input disconnect
        $input connect $best_net
        $feed setLocation {*}$best_location
        incr restored
      }
    }
    puts "cts: $restored feeds back on their best sources"
  }
}

# Clock the macros with the clock gates
# The macro reads feed the clock gates' enables, and a gate is clocked about
# 110 ps ahead of its flops, so a macro clocked with the flops loses that
# time on its read path. The writes into the macros have slack to spare.
set gate_total 0.0
set gate_count 0
foreach gate [instances_of ICGx4_ASAP7_75t_*] {
  set arrival [pin_arrival [get_pins [$gate getName]/CLK] ss core_clk]
  if {$arrival eq ""} continue
  set gate_total [expr {$gate_total + $arrival}]
  incr gate_count
}
if {$gate_count} {
  set macro_target [expr {$gate_total / $gate_count}]
} else {
  set macro_target [mean_flop_arrival ss core_clk]
}
set index 0
foreach macro [instances_of [lindex $macro_masters 0]] {
  set clock_pins {}
  foreach iterm $macro_clocks {
    if {[$iterm getInst] eq $macro} {
      lappend clock_pins $iterm
    }
  }

  # Place the buffer beside the macro's clock pins, outside its halo
  # Below the macro, the register files' pins near their upper corner were
  # 28 um away: 70 fF on one BUFx12 gave 269 ps of slew and 118 ps of wire
  # delay at the lane's read clocks, the start of its worst paths.
  set box [$macro getBBox]
  set pin_box [[lindex $clock_pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer_width [$buffer_master getWidth]
  if {$x - [$box xMin] < 500} {
    set x [expr {[$box xMin] - 1200 - $buffer_width}]
  } elseif {[$box xMax] - $x < 500} {
    set x [expr {[$box xMax] + 1200}]
  } elseif {$y - [$box yMin] < 500} {
    set y [expr {[$box yMin] - 1500}]
  } else {
    set y [expr {[$box yMax] + 1200}]
  }
  feed_from_tree $clock_pins macro_$index $x $y $macro_target
  incr index
}

# Hang each partition on the top's tree
# A partition's flops see its pin's arrival plus its own insertion, which its
# routed view gives, so its pin is wanted at the top's mean flop arrival less
# that insertion.
if {[llength $partition_clocks]} {
  set top_mean [mean_flop_arrival ss core_clk]
  set index 0
  foreach iterm $partition_clocks {
    set inst [$iterm getInst]
    set partition [[$inst getMaster] getName]
    set handle [open $::env(VIEW_DIR)/${partition}_clock_ss.txt]
    set internal [lindex [read $handle] end]
    close $handle

    # Place the buffer just outside the partition's edge at the pin
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y - [$box yMin] < 500} {
      set y [expr {[$box yMin] - 1500}]
    } elseif {[$box yMax] - $y < 500} {
      set y [expr {[$box yMax] + 500}]
    } elseif {$x - [$box xMin] < 500} {
      set x [expr {[$box xMin] - 3000}]
    } else {
      set x [expr {[$box xMax] + 500}]
    }
    puts [format "cts: %s has %.1f ps of its own insertion against the top's mean of %.1f ps" \
            [$inst getName] $internal $top_mean]
    feed_from_tree [list $iterm] partition_$index $x $y [expr {$top_mean - $internal}] 1
    incr index
  }
}
refine_feeds
estimate_parasitics -placement
foreach iterm [concat $macro_clocks $partition_clocks] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "cts: %s at %.1f ps" [get_full_name $pin] [pin_arrival $pin ss core_clk]]
}
report_corners "after tree"
report_clock_tree $build/reports/cts_clock_before_repair.txt

top_step after_tree

# Repair setup, then hold at both corners
# The hold margin covers the few ps that flat timing across the levels
# loses against the partition alone.
repair_timing -setup -repair_tns 100
# The top's scan paths between its strips hold over about 100 ps of skew, so
# its hold repair may add buffers up to half the instance count; the
# partitions keep the default fifth.
set hold_buffers [expr {[llength $partition_clocks] ? 50 : 20}]
free_hold_cells
repair_timing -hold -hold_margin 6 -max_buffer_percent $hold_buffers
report_corners "after repair"

# Legalize the repair buffers
top_step adopt_new_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after legalizing"
report_clock_tree $build/reports/cts_clock.txt
report_clock_skew
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
report_checks -path_delay min -scenes ss -format end -group_path_count 5

save_stage 12_cts
