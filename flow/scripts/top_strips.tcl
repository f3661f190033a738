# Top-level placement and routing steps
# Sourced by setup.tcl at the top only, so that the partitions' stages never
# read it. The shared stage scripts call these procedures through top_step or
# under a test of the level, and the top's stage sums count this file.

# Steer the top's global placement into its strips
# Without steering the placer spread the counts, the walkers and the tree
# queue over the channels between the partitions (2,896 cells of u_counts in
# the channel between lanes 1 and 3 alone), which then had no room for the
# wires that must run there. The placer's own fences do not serve here: with
# the partitions in the core it took every fence's free area as negative and
# diverged (GPL-0302, GPL-0305). So for global placement alone, hard
# blockages cover the channel between the lane rows, the one between the lane
# columns and the edge channels; the cells then go to the input strip, the
# channel beside u_stats and the decision strip. The blockages are removed
# before repair (release_steering), so that repeaters, tree buffers and hold
# buffers can still stand in the channels.
proc steering_boxes {} {
  set core [[block] getCoreArea]
  set halo 1000
  set stats [[[block] findInst u_stats] getBBox]
  set lane0 [[[block] findInst u_lane0] getBBox]
  set lane1 [[[block] findInst u_lane1] getBBox]
  set lane2 [[[block] findInst u_lane2] getBBox]
  set boxes [list \
    [list [expr {[$lane0 xMin] - $halo}] [$lane2 yMax] [expr {[$lane1 xMax] + $halo}] [$lane0 yMin]] \
    [list [$lane0 xMax] [$core yMin] [$lane1 xMin] [$core yMax]] \
    [list [expr {[$stats xMin] - $halo}] [$core yMin] [expr {[$lane1 xMax] + $halo}] [$stats yMin]] \
    [list [expr {[$stats xMin] - $halo}] [$stats yMax] [expr {[$lane1 xMax] + $halo}] [$core yMax]]]
  return $boxes
}

proc block_channels {} {
  set boxes [steering_boxes]
  foreach box $boxes {
    odb::dbBlockage_create [block] {*}$box
    lassign $box x0 y0 x1 y1
    puts [format "steer: placement blocked over %.1f %.1f %.1f %.1f for global placement" \
            [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  }
}

# Remove the steering blockages after global placement
# They are found again by their boxes, since the stages run in separate
# sessions.
proc release_steering {} {
  set boxes [steering_boxes]
  set removed 0
  foreach blockage [[block] getBlockages] {
    set b [$blockage getBBox]
    if {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] in $boxes} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != [llength $boxes]} {
    error "steer: found $removed of [llength $boxes] steering blockages"
  }
  puts "steer: $removed steering blockages removed"
}

# Place the top a second time, from its first placement
# The global placer starts from a quadratic placement that packs the cells
# by connectivity alone, and its result follows small changes of the
# netlist. On the run of c8164d6 it stretched the output FIFO into a column
# about 10 um wide along the east edge, beside the tree macros from y = 56
# to 143 um, with u_counts packed west of it: the FIFO's 1,024 storage
# outputs converged on its read mux beside the decision pins, between the
# two macros, through the counts, and global route after the tree left 350
# units of overflow there. A second global placement that starts from the
# first one's spread cells (-skip_initial_place) put the FIFO in one block at
# the north end of the decision strip, the walkers beside their tree macros
# and u_counts south of them, with 13% less wire (HPWL 193,800 um against
# 224,000 um). The steering blockages still stand for it.
proc place_again {} {
  global_placement -skip_initial_place -density $::density
}

# Bring the western cells of the top's eastern modules to the east of u_stats
# The global placer balances a module's pulls from both sides of u_stats and
# left some cells of u_sets over u_stats or in the input strip (24 of 194 in
# the run of 16fbbb3), which legalization then put on the west side. Every
# path through such a cell crosses u_stats twice, each time by an edge
# channel: u_sets's walk start logic ran from its flops beside u_stats to
# an OR4 in the input strip and back (0.45 ns of the 1.1 ns path) before
# the die-wide wire to the counts, and its 60 worst setup endpoints missed
# by up to 189.5 ps. A module with at least 85% of its cells east of
# u_stats's centre, counting the cells level with u_stats, gets its western
# cells moved to the channel east of u_stats, at the mean height of its
# eastern cells there. Modules of the input strip are left alone: their
# eastern cells feed the tree queue and the sets beside u_stats.
proc gather_east {} {
  place_again
  set stats [[[block] findInst u_stats] getBBox]
  set centre [expr {([$stats xMin] + [$stats xMax]) / 2}]
  set halo 1000
  set by_module [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [$inst getName]
    set slash [string first / $name]
    if {$slash < 0} continue
    set module [string range $name 0 [expr {$slash - 1}]]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < [$stats yMin] || $y > [$stats yMax]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend by_module $module [list $inst $x $y]
  }
  set moved 0
  dict for {module cells} $by_module {
    set west {}
    set east_y {}
    foreach cell $cells {
      lassign $cell inst x y
      if {$x < $centre} {
        lappend west $inst
      } elseif {$x > [$stats xMax]} {
        lappend east_y $y
      }
    }
    set share [expr {1.0 - [llength $west] / double([llength $cells])}]
    if {![llength $west] || $share < 0.85 || ![llength $east_y]} continue
    set y0 [expr {int([tcl::mathop::+ {*}$east_y] / double([llength $east_y]))}]
    set x0 [expr {[$stats xMax] + 2 * $halo}]
    set index 0
    foreach inst $west {
      # A small grid of starting points; legalization packs them
      set x [expr {$x0 + ($index % 4) * 1000}]
      set y [expr {$y0 + ($index / 4 - [llength $west] / 8) * 270}]
      $inst setLocation $x $y
      incr index
    }
    puts [format "top: %d of %d cells of %s moved east of u_stats to (%.1f, %.1f)" \
            [llength $west] [llength $cells] $module [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
    incr moved [llength $west]
  }
  puts "top: $moved cells moved east of u_stats"
  move_to_readers u_sets/walk_set_east*
  separate_ties
}

# Give every load of a tie cell a tie cell of its own
# On the run of 5ca75c3 a walker's TIELO drove 45 fF of wire across the die
# to a buffer beside the counts (470 ps of slew at SS, the worst of 24 pins
# over the limit), and on 7101084 the buffer's net of a constant bit of the
# walkers' read_node reached 1.182 ns: slew repair does not buffer a tie
# cell's net. Each load now gets its own tie cell beside it.
proc separate_ties {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $name -> kind]} {
      dict set masters $name [expr {$kind eq "HI" ? "H" : "L"}]
    }
  }
  dict for {master port} $masters {
    set pins [get_lib_pins */$master/$port]
    if {![llength $pins]} {
      error "top: no Liberty pin $master/$port"
    }
    repair_tie_fanout -separation 0.5 [lindex $pins 0]
  }
  puts "top: tie cells separated for [join [dict keys $masters] {, }]"
}

# Move a register to the readers of its output
# The second walk_set register (u_sets/walk_set_east) exists to stand beside
# its readers in the decision strip, but the global placer put it with the
# rest of u_sets in the channel east of u_stats, since its few small nets
# there outweigh its one net of many pins: on the run of 5ca75c3 setup at
# global route missed by 90.5 ps from it across the die into the walkers'
# x_info. Moving all of u_sets into the strip instead made the tree queue's
# hold logic beside u_stats a round trip (-70.7 ps at placement). So the
# register alone, with the cells that drive only it and a lone inverter or
# buffer on its output, goes to the centre of the loads, and legalization
# packs it there.
proc leaf_loads {inst depth} {
  if {$depth > 20 || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    return 1
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set total 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $inst} {
      incr total [leaf_loads [$load getInst] [expr {$depth + 1}]]
    }
  }
  return [expr {max(1, $total)}]
}

proc move_to_readers {pattern} {
  set found 0
  foreach inst [[block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    incr found
    set x 0.0
    set y 0.0
    set count 0
    set group [list $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        # Follow a lone inverter or buffer on the output, which moves too
        set loads {}
        while 1 {
          set loads {}
          foreach load [$net getITerms] {
            if {[$load getInst] ne $inst && [$load isInputSignal]} {
              lappend loads $load
            }
          }
          if {[llength $loads] != 1} break
          set next [[lindex $loads 0] getInst]
          if {![regexp {^(INV|BUF)} [[$next getMaster] getName]]} break
          lappend group $next
          set net [[$next findITerm Y] getNet]
          if {$net eq "NULL"} break
        }
        # Each load counts with the sinks behind it, through buffers and
        # inverters, so that the counts' selects outweigh the walkers' few
        # flops of ft_set beside u_stats
        foreach load $loads {
          set weight [leaf_loads [$load getInst] 0]
          lassign [[$load getInst] getLocation] load_x load_y
          set x [expr {$x + $weight * $load_x}]
          set y [expr {$y + $weight * $load_y}]
          incr count $weight
        }
      } elseif {[$iterm isInputSignal]} {
        # A driver whose output goes only to this register moves with it
        set driver ""
        set others 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          } elseif {[$other getInst] ne $inst} {
            incr others
          }
        }
        if {$driver ne "" && !$others && ![[$driver getMaster] isBlock] &&
            [string match {u_sets/*} [$driver getName]]} {
          lappend group $driver
        }
      }
    }
    if {!$count} {
      error "top: [$inst getName] drives no load"
    }
    set x [expr {int($x / $count)}]
    set y [expr {int($y / $count)}]
    set index 0
    foreach cell $group {
      $cell setLocation [expr {$x + 1000 * $index}] $y
      incr index
    }
    puts [format "top: %s and %d driver cells moved to the centre of its %d sinks at (%.1f, %.1f)" \
            [$inst getName] [expr {[llength $group] - 1}] $count [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  if {!$found} {
    error "top: no instance matches $pattern"
  }
}

# Order flops column by column, west to east, up one column and down the next
# The top has no east-west layer over a partition, so a chain that runs in
# bands across the whole die crosses u_stats and the lanes at every band (a
# serpentine over 5.4 um bands gave 34 crossings of u_stats). Columns are cut
# at the partitions' west and east edges; inside a column the chain runs in
# bands of height, alternating in x, so it leaves each column at one end and
# enters the next one there, through an edge channel.
proc serpentine_columns {flops band cuts} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column 0
    foreach cut $cuts {
      if {$x >= $cut} { incr column }
    }
    set row [expr {int($y / $band)}]
    if {$column % 2} { set row [expr {-$row}] }
    set along [expr {($row + $column) % 2 ? -$x : $x}]
    lappend keyed [list $column $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Scan order of the top's flops, column by column between the partitions
# The decision strip east of the lanes is cut in two halves, so that the
# chain runs up its west half and down its east half and ends at the south
# edge, where scan_out stands beside scan_in. Ending at the north end of the
# strip, the core_clk chain of the run of 16fbbb3 reached scan_out[5] from a
# walker flop at y = 156 um through ten buffers and missed its 0.5 ns output
# budget in func mode by 60 ps.
proc top_scan_order {flops band} {
  set cuts {}
  foreach partition {u_stats u_lane0 u_lane1} {
    set box [[[block] findInst $partition] getBBox]
    lappend cuts [$box xMin] [$box xMax]
  }
  set lane1 [[[block] findInst u_lane1] getBBox]
  lappend cuts [expr {([$lane1 xMax] + [[[block] getCoreArea] xMax]) / 2}]
  return [serpentine_columns $flops $band [lsort -integer -unique $cuts]]
}

# Lead the nets that cross u_stats through an edge channel
# u_stats stands full height, and the top has no east-west layer over it
# (M7 runs north-south), so a net with pins on both sides must go round it
# through the north or south edge channel. The global router did not find
# that detour: 55 such nets ran straight over u_stats, 121 units of overflow
# each, and 50 iterations did not move them. Each such net gets a buffer in
# the edge channel at the far end of u_stats from its driver, and the sinks
# on the far side move to that buffer, so that neither net has a short way
# over u_stats. A cell that the placer left over u_stats counts on the side
# nearer its centre, where legalization puts it, and a pin in an edge
# channel counts on neither side. Clock nets are left to the
# tree (before_tree). A dont-touch mark would stop repair_design from
# buffering these nets (RSZ-3006), so the buffers stand unmarked. The pass
# runs before repair, before legalization at placement and before global
# routing, since repair and tree buffers land on either side too.
proc stats_side {stats x y} {
  if {$y < [$stats yMin] || $y > [$stats yMax]} {
    # In an edge channel, where either side is reached without crossing
    return ""
  }
  expr {$x < ([$stats xMin] + [$stats xMax]) / 2 ? "west" : "east"}
}

proc is_clock_net {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK}} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK core_clk enc_clk}} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_clk enc_clk}} { return 1 }
  }
  return 0
}

proc lead_round {tag} {
  set stats [[[block] findInst u_stats] getBBox]
  set core [[block] getCoreArea]
  set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set halo 1000
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set count 0
  foreach net [[block] getNets] {
    if {[catch {lead_net $net $tag $count $stats $core $center_y $halo $master} led]} {
      error "top: leading [$net getName] round u_stats: $led\n$::errorInfo"
    }
    incr count $led
  }
  puts "top: $count nets led round u_stats through an edge channel ($tag)"
}

# Lead one net round u_stats, and return 1 if it was
proc lead_net {net tag count stats core center_y halo master} {
  if {[is_clock_net $net]} { return 0 }
  set driver ""
  set sides [dict create west {} east {}]
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # A partition pin counts on the edge that it stands on
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ys $y
    set side [stats_side $stats $x $y]
    if {[$iterm isOutputSignal]} {
      set driver $side
    } elseif {$side ne ""} {
      dict lappend sides $side $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ys $y
    set side [stats_side $stats $x $y]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $side
    } elseif {$side ne ""} {
      dict lappend sides $side $bterm
    }
  }
  if {$driver eq ""} { return 0 }
  set far [expr {$driver eq "west" ? "east" : "west"}]
  set movers [dict get $sides $far]
  if {![llength $movers]} { return 0 }

  # Place the buffer in the edge channel nearer the pins, beyond u_stats
  set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  if {$mean > $center_y} {
    set y [expr {([$stats yMax] + $halo + [$core yMax]) / 2}]
  } else {
    set y [expr {([$core yMin] + [$stats yMin] - $halo) / 2}]
  }
  if {$far eq "east"} {
    set x [expr {[$stats xMax] + 2 * $halo}]
  } else {
    set x [expr {[$stats xMin] - 3 * $halo}]
  }
  set index $count
  while {[[block] findInst "round_${tag}_$index"] ne "NULL" || [[block] findNet "round_${tag}_${index}_net"] ne "NULL"} {
    incr index 1000
  }
  set buffer [odb::dbInst_create [block] $master "round_${tag}_$index"]
  $buffer setLocation [expr {int($x)}] [expr {int($y) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create [block] "round_${tag}_${index}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach term $movers {
    $term disconnect
    $term connect $out
  }
  return 1
}

# Before repair: release the steering, buffer the ports, then lead the
# crossing nets round
# The top's first sign-off run found 13 ports that met logic with no buffer
# between (the reset pins, dec_ready, the scan inputs that go straight to the
# partitions' pins), which its electrical check fails.
proc lead_round_stats {} {
  release_steering
  buffer_ports -inputs -outputs
  lead_round place
}


# Before legalization, at placement and after the tree
proc adopt_new_cells {} {
  lead_round legal
}

# Before global routing, for the tree's repair buffers
# The new buffers stand in the edge channels, so they are legalized here.
proc before_groute {} {
  lead_round route
  detailed_placement
  check_placement -verbose
  widen_hold_margin
}

# A wider hold margin where detailed routing has taken hold furthest
# On the run of 7101084 the flops of u_forward, which take u_stats's forward
# data, went from +0.3 ps of FF hold at global route to -13.2 ps after
# detailed routing (48 of the 72 endpoints that missed), and the tree
# queue's gated entries with them, since their capturing clock leaves came
# out slower than the global route's estimate (120 ps for 10.4 fF at the
# worst). On the run of 5ca75c3 the walkers came next: detailed routing
# took their flops from +1.9 ps at global route to -32.0 ps, between the
# walker's flops beside u_stats and those in the decision strip (92 ps of
# skew at FF). The walkers' clock pins get 15 ps more hold uncertainty than
# the clock for this stage's repairs; after_groute_repair sets the clock's
# value again for the reports and the saved stage. A margin of 25 ps on
# every endpoint took 7,345 endpoints into hold repair and was stopped.
# u_forward and the tree queue stand in the 12 um channel beside u_stats
# and repair their hold on the routed wires instead (route_eco): with the
# extra margin their repair here took 855 more endpoints and about 1,000
# more buffers into that channel on the RTL of c8164d6, and the incremental
# route after it detoured 89 nets there by up to 1.2 mm.
set hold_extra_modules {g_walker[0].u_walker g_walker[1].u_walker}
set hold_extra_ps 15.0
set clock_hold_uncertainty_ps 8.0

proc hold_extra_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set name [get_full_name $pin]
    foreach module $::hold_extra_modules {
      if {[string first "$module/" $name] == 0} {
        lappend pins $pin
        break
      }
    }
  }
  if {![llength $pins]} {
    error "top: no register clock pin in $::hold_extra_modules"
  }
  return $pins
}

proc widen_hold_margin {} {
  set pins [hold_extra_pins]
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty_ps + $::hold_extra_ps}] $pins
  puts [format "top: %d clock pins of %s take %.1f ps of hold uncertainty for repair" \
          [llength $pins] [join $::hold_extra_modules {, }] [expr {$::clock_hold_uncertainty_ps + $::hold_extra_ps}]]
}

proc after_groute_repair {} {
  # Repair slew after the last hold repair, and hold once more
  # The run of 7101084 signed off with 18 pins over the 320 ps slew limit
  # at SS, up to 1.182 ns on the walkers' read_node[7] net, after a hold
  # repair that came after the last slew repair.
  repair_design -slew_margin 40 -cap_margin 20
  set_timing_derate -early -cell_delay 0.83 [get_cells $::partition_cells]
  repair_timing -hold -hold_margin $::top_hold_margin
  set_timing_derate -early -cell_delay 0.95 [get_cells $::partition_cells]

  set pins [hold_extra_pins]
  set_clock_uncertainty -hold $::clock_hold_uncertainty_ps $pins
  puts "top: [llength $pins] clock pins back to the clock's hold uncertainty"
}

# A tree buffer at x y, fed from source, driving a new clock net
proc clock_buffer {name net_name x y source} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  set net [odb::dbNet_create [block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Move pins onto a net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Split the top's clock gates to fewer flops
# The tree stage splits gates into clones of at most 24 flops. On the run of
# 7101084 nine flop clock pins of the output FIFO behind such clones reached
# 72.4 ps of slew at TT against the 60 ps limit, so the top's gates are
# split again, by the same halving by location, into groups of at most
# limit flops.
proc split_top_gates {limit} {
  global gate_master
  set added 0
  foreach gate [instances_of ICGx4_ASAP7_75t_*] {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $limit} continue
    incr added [clone_gate $gate $gate_master $sinks $limit split]
  }
  puts "top: $added clock gates added to hold at most $limit flops each"
}

# Give the input strip and the decision strip clock roots of their own
# The tree builder sees no partition, and its branches from the core_clk pin
# at the south edge ran east-west over u_stats to the input strip's flops.
# A root buffer at the south-west corner of the input strip takes those
# sinks, so the tree reaches it through the south edge channel, and the
# builder makes the input strip's own tree below it. The decision strip gets
# the same at its south end: its branches came from tree buffers in the
# channel between the lane rows, whose mouth into the strip is full, and
# went round by the south edge channel in global route (a trunk net of
# 148 um took 511 um of route, 437 ps to its leaf buffers, and hold read
# -304 ps at FF).
proc before_tree {} {
  split_top_gates 16
  set stats [[[block] findInst u_stats] getBBox]
  set core [[block] getCoreArea]

  # Drive the tree from a buffer at the core_clk pin
  # The tree builder put its first buffer at the centre of its sinks, 145 um
  # from the pin, so the port's own driver ran that wire: 238 ps to the first
  # buffer's output at global route (166 ps in this stage's estimate), ahead
  # of every flop and partition pin.
  set port_net [[[block] findBTerm core_clk] getNet]
  set pin_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net [clock_buffer clkroot_port clknet_port_root \
             [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 1000}] [expr {[$core yMin] + 540}] $port_net]
  move_pins $loads $net
  puts "top: [llength $loads] clock sinks moved to clkroot_port at the core_clk pin"

  set movers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    if {[$box xMax] < [$stats xMin]} {
      lappend movers $iterm
    }
  }
  if {![llength $movers]} {
    return
  }
  move_pins $movers [clock_buffer clkroot_input clknet_input_root \
                       [expr {[$core xMin] + 2000}] [expr {[$core yMin] + 540}] $port_net]
  puts "top: [llength $movers] clock sinks of the input strip moved to clkroot_input"

  # Move the sinks east of the partitions to the decision strip's root
  set east 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  set movers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in {clkroot_input clkroot_port}} continue
    if {[[$inst getBBox] xMin] > $east} {
      lappend movers $iterm
    }
  }
  if {[llength $movers]} {
    move_pins $movers [clock_buffer clkroot_decision clknet_decision_root \
                         [expr {$east + 2000}] [expr {[$core yMin] + 540}] $port_net]
    puts "top: [llength $movers] clock sinks of the decision strip moved to clkroot_decision"
  }
  detailed_placement
}


# Bring u_stats's clock pin to its target
# u_stats's pin stands on its south edge, far from the tree's early buffers.
# The feed that the tree stage hangs on the best source came 182 ps after its
# target in one run (342 ps against 159 ps), since a long wire costs far more
# than the tree stage's estimate of 0.12 ps/um, and 31 ps before it in
# another. A late pin gets a chain of buffers about 35 um apart along the
# south edge channel from the core_clk pin; an early one, or a chain that
# comes early, gets delay buffers in front of its feed until the arrival is
# within 15 ps of the target.
proc after_tree {} {
  relay_slow_clock_nets 200.0 30000
  split_wide_leaves 40000
  estimate_parasitics -placement
  set stats_inst [[block] findInst u_stats]
  set core [[block] getCoreArea]
  set iterm [$stats_inst findITerm core_clk]
  set pin [get_pins u_stats/core_clk]
  set handle [open $::env(VIEW_DIR)/sca_stats_clock_ss.txt]
  set internal [lindex [read $handle] end]
  close $handle
  set target [expr {[mean_flop_arrival ss core_clk] - $internal}]
  set arrival [pin_arrival $pin ss core_clk]
  puts [format "top: u_stats/core_clk at %.1f ps, wanted at %.1f ps" $arrival $target]

  # Find the feed buffer that drives the pin
  set feed ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set feed [$other getInst] }
  }
  if {$feed eq ""} {
    error "top: no feed drives u_stats/core_clk"
  }
  set input [$feed findITerm A]
  set source [$input getNet]
  lassign [$feed getLocation] x1 y

  # Lay a chain along the south edge channel for a late pin
  set count 0
  if {$arrival - $target > 25.0} {
    set port [[block] findBTerm core_clk]
    set port_box [$port getBBox]
    set pin_box [$iterm getBBox]
    set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set x1 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$core yMin] + 540}]
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / 35000.0)))}]
    set source [[[[block] findInst clkroot_port] findITerm Y] getNet]
    for {set i 1} {$i <= $count} {incr i} {
      set source [clock_buffer clkchain_stats_$i clknet_chain_stats_$i \
                    [expr {int($x0 + ($x1 - $x0) * $i / ($count + 1))}] $y $source]
    }
    set old_net [$input getNet]
    move_pins [list $input] $source
    $feed setLocation [expr {int($x1)}] $y

    # Remove the head buffer that fed the pin before
    set sinks 0
    set head ""
    foreach other [$old_net getITerms] {
      if {[$other isOutputSignal]} { set head [$other getInst] } else { incr sinks }
    }
    if {!$sinks && $head ne ""} {
      odb::dbInst_destroy $head
      odb::dbNet_destroy $old_net
    }
    estimate_parasitics -placement
    set arrival [pin_arrival $pin ss core_clk]
    puts [format "top: u_stats/core_clk at %.1f ps through %d chain buffers" $arrival $count]
  }

  # Add delay in front of the feed until the target is met
  set extra 0
  while {$arrival < $target - 15.0 && $extra < 8} {
    incr extra
    set source [clock_buffer clkchain_stats_delay_$extra clknet_chain_stats_delay_$extra \
                  [expr {int($x1) - 2000 * $extra}] $y $source]
    move_pins [list $input] $source
    estimate_parasitics -placement
    set arrival [pin_arrival $pin ss core_clk]
  }
  if {$count || $extra} {
    detailed_placement
    estimate_parasitics -placement
    set arrival [pin_arrival $pin ss core_clk]
  }
  puts [format "top: u_stats/core_clk at %.1f ps after %d chain and %d delay buffers, wanted at %.1f ps" \
          $arrival $count $extra $target]
  balance_input_strip
  raise_early_leaves 50.0
}

# Bring the input strip's flops to the flops' mean
# The input strip's own root at the core_clk pin reaches its flops early: on
# the run of 7101084 u_skid's port registers were clocked at 377 ps at SS
# against a mean of 436.5 ps over the top's flops, and 97 of the 986 port
# registers stood more than the 50 ps port skew bound from it. Delay buffers
# go in front of clkroot_input until the strip's mean is within 10 ps of the
# mean of the other flops.
proc balance_input_strip {} {
  set root [[block] findInst clkroot_input]
  if {$root eq "NULL"} {
    puts "top: no input strip root to balance"
    return
  }
  set stats [[[block] findInst u_stats] getBBox]
  set strip {}
  set others {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $::macro_masters || $cell in $::partitions} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "top: no instance for [get_full_name $pin]"
    }
    if {[[$inst getBBox] xMax] < [$stats xMin]} {
      lappend strip $pin
    } else {
      lappend others $pin
    }
  }
  if {![llength $strip] || ![llength $others]} {
    error "top: input strip balance found [llength $strip] strip and [llength $others] other flops"
  }
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  set extra 0
  while 1 {
    set strip_mean [mean_pin_arrival $strip]
    set others_mean [mean_pin_arrival $others]
    if {$strip_mean >= $others_mean - 10.0 || $extra >= 8} break
    incr extra
    move_pins [list $input] [clock_buffer clkroot_input_delay_$extra clknet_input_delay_$extra \
                               [expr {$x + 2000 * $extra}] $y [$input getNet]]
    estimate_parasitics -placement
  }
  if {$extra} {
    detailed_placement
    estimate_parasitics -placement
    set strip_mean [mean_pin_arrival $strip]
    set others_mean [mean_pin_arrival $others]
  }
  puts [format "top: input strip flops (%d) at %.1f ps after %d delay buffers, the other flops (%d) at %.1f ps" \
          [llength $strip] $strip_mean $extra [llength $others] $others_mean]
}

# Relay the loads of slow tree nets
# On the run of 2f11768 two nets of the port registers' tree ran from their
# buffer at x = 208 um to ten and thirteen leaf buffers at the west edge,
# 120 um away and spread over 64 um: this stage estimated 263 to 307 ps of
# slew at their leaf buffers, sign-off read up to 348 ps (over the 320 ps
# limit at 19 pins), and the 238 flops behind them were clocked at 510 to
# 523 ps at SS, against 455 ps for most flops (129.6 ps of skew). The loads
# of such a net that stand more than far um from its driver move to a new
# buffer at their centre, so that one wire runs out to them.
proc relay_slow_clock_nets {limit_ps far} {
  global buffer_master
  set relays 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne [$buffer_master getName]} continue
    # The feeds of partitions and macros keep their tuned wires
    set fed 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set fed 1
      }
    }
    if {$fed} continue
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit_ps} continue
    lassign [$driver getLocation] dx dy
    set group {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $far} {
        lappend group [list $iterm $x $y]
      }
    }
    if {![llength $group]} continue
    lassign [centre $group] x y
    move_pins [lmap sink $group {lindex $sink 0}] [clock_buffer clkrelay_$relays clknet_relay_$relays $x $y $net]
    puts [format "top: %s at %.1f ps of slew, %d of %d loads relayed at (%.1f, %.1f)" \
            [$net getName] $worst [llength $group] [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr relays
  }
  puts "top: $relays relay buffers on slow tree nets"
}

# Split leaf nets whose flops stand far apart
# On the run of 2f11768 five flops of output FIFO word 20 reached 69.0 ps of
# clock slew at TT against 60 ps: their leaf buffer drove five flops 23 um
# to its south and two 24 um to its north. A leaf net whose registers span
# more than span um (width plus height) is halved by location, the second
# half on a new buffer from the same source, each buffer at its half's centre.
proc split_wide_leaves {span} {
  global buffer_master
  set added 0
  foreach inst [instances_of [$buffer_master getName]] {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    set buffers 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master getName] eq [$buffer_master getName]} {
        incr buffers
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {$buffers || [llength $sinks] < 2} continue
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$extent <= $span} continue
    set half [expr {([llength $sinks] + 1) / 2}]
    lassign [split_sinks $sinks $half] first second
    lassign [centre $second] x y
    move_pins [lmap sink $second {lindex $sink 0}] \
      [clock_buffer "[$inst getName]_wide" "[$output getName]_wide" $x $y [[$inst findITerm A] getNet]]
    lassign [centre $first] x y
    $inst setLocation $x $y
    incr added
  }
  puts "top: $added leaf buffers added for leaf nets over [expr {$span / 1000}] um"
}

# Delay the leaves that clock their flops far ahead of the others
# On the run of 2f11768 this stage put 217 flops of the port registers' tree
# at 370 to 395 ps against a median of 470 ps; routed, they stood at 393 to
# 405 ps and set the low end of the skew. Each leaf buffer whose earliest
# flop comes more than below ps ahead of the top flops' median gets buffers
# in front of its input, about 15 ps each, at most three.
proc leaf_sink_pins {inst} {
  set pins {}
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return $pins
  }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      return {}
    }
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

proc raise_early_leaves {below} {
  global buffer_master
  set median [median_flop_arrival ss core_clk]
  set floor [expr {$median - $below}]
  set added 0
  set leaves 0
  foreach inst [instances_of [$buffer_master getName]] {
    set pins [leaf_sink_pins $inst]
    if {![llength $pins]} continue
    set earliest 1e9
    foreach pin $pins {
      set time [pin_arrival $pin ss core_clk]
      if {$time ne "" && $time < $earliest} {
        set earliest $time
      }
    }
    if {$earliest >= $floor} continue
    set stages [expr {min(3, int(ceil(($floor - $earliest) / 15.0)))}]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      move_pins [list $input] [clock_buffer clkleaf_delay_$added clknet_leaf_delay_$added \
                                 [expr {$x - 1500 * ($stage + 1)}] $y [$input getNet]]
      incr added
    }
    incr leaves
  }
  estimate_parasitics -placement
  puts [format "top: %d delay buffers before %d leaves earlier than %.1f ps (median %.1f ps)" \
          $added $leaves $floor $median]
}

# Mean SS arrival of core_clk at a list of clock pins
proc mean_pin_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [pin_arrival $pin ss core_clk]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  if {!$count} {
    error "top: no core_clk arrival at [llength $pins] clock pins"
  }
  return [expr {$total / $count}]
}

# After detailed routing, route again the nets that it left in violation
# The second routed top ended its 30 iterations with one M6 short between
# cnt_value[30] and the VDD pin at the east edge of u_lane3. The signal nets
# of each marker lose their wires and are routed again from their guides,
# while every other wire stays as it is.
proc after_droute {} {
  set report $::build/reports/route_drc.rpt
  if {![file exists $report]} {
    error "top: detailed_route wrote no violation report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    # Split on spaces only: the names keep their escaped brackets
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    puts "top: no signal net left in violation"
    return
  }
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "top: the violation report names a net that does not exist: $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "top: [llength $names] nets routed again: [join $names {, }]"
  file rename -force $report $::build/reports/route_drc_first.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
}

# Hold and slew repairs on the routed database
# The ECO stage calls this after its threshold swaps, on the detailed
# route's parasitics. On the run of 2f11768 sign-off found 3 FF hold misses
# (-8.1 ps, output FIFO scan paths) and 37 pins over the 320 ps slew limit
# (up to 395 ps on long wires and high-fanout data nets) that detailed
# routing had made after global route's repairs, while only threshold
# swaps ran after routing. Here the slew and hold repairs run once more;
# the new and resized cells are legalized with every other cell locked,
# the nets whose pins changed or moved lose their wires, and the
# incremental global and detailed routes wire them again.
set eco_hold_margin_ps 5.0
set eco_slew_margin 10
set eco_slew_bound_ps 290.0

# The pins of a net, as a sorted list of instance and pin names
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_signature $net]
  }
  return [list $cells $nets]
}

# Instances that are new or have another master than in the snapshot
proc eco_changed_cells {cells} {
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets worse than the ECO's hold margin at the fast corner
proc eco_hold_endpoints {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max [expr {$margin / 1000.0}] -sort_by_slack] {
    lappend pins [[$path_end path] pin]
  }
  return $pins
}

# Pins over a slew bound at the slow corner, from the violator report
proc slew_violators {bound_ps} {
  set_max_transition $bound_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $text] {
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# The next stronger cell of the same kind, or empty
# A cell's kind is its name without the drive (INVx1_ASAP7_75t_R: INV and
# _ASAP7_75t_R); the barred drives (x1p*, xp*) are left out.
proc stronger_cell {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind drive flavour suffix]} {
    return ""
  }
  # The weakest drive of at least twice this one, else the strongest there is
  set best ""
  set best_drive 1e9
  set strongest ""
  set strongest_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [$other getName] -> other_kind other_drive other_flavour other_suffix]} continue
      if {$other_kind ne $kind || $other_suffix ne $suffix || $other_drive <= $drive} continue
      if {$other_drive >= 2 * $drive && $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
      if {$other_drive > $strongest_drive} {
        set strongest $other
        set strongest_drive $other_drive
      }
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

# Mend the slew that the routed wires give
# repair_design on the routed database found 12 nets over its margin and
# resized 3 cells, and left the rest: it judges its own wire estimate, not the
# extracted wires. Here each driver of a pin over the bound takes the next
# stronger cell of its kind, and a driver that has none gets a buffer halfway
# to its farthest load. Clock nets are left to the tree stage, and partition
# outputs to the partitions.
proc eco_fix_slew {bound_ps rounds} {
  set sized 0
  set buffered 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators $bound_ps] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "CLOCK"} continue
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [$db_net getName] $iterm
        }
      }
    }
    if {![dict size $drivers]} break
    dict for {net_name iterm} $drivers {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set stronger [stronger_cell [$inst getMaster]]
      if {$stronger ne ""} {
        $inst swapMaster $stronger
        incr sized
        continue
      }
      # Halfway between the driver and its farthest load
      set net [$iterm getNet]
      lassign [$inst getLocation] dx dy
      set far 0
      set fx $dx
      set fy $dy
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $far} {
          set far [expr {abs($x - $dx) + abs($y - $dy)}]
          set fx $x
          set fy $y
        }
      }
      incr buffered
      insert_buffer -net [get_full_name [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]] \
        -buffer_cell BUFx12f_ASAP7_75t_R \
        -location [list [expr {($dx + $fx) / 2000.0}] [expr {($dy + $fy) / 2000.0}]] \
        -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered
    }
    puts "top: eco slew round $round, [dict size $drivers] drivers, $sized resized and $buffered buffers in all"
  }
  set left [slew_violators $bound_ps]
  puts "top: eco slew left [llength $left] pins over $bound_ps ps"
  set_max_transition 320 [current_design]
}

# The instance that drives a net, or empty
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers to add before a clock input whose pin arrives at arrival: while
# it stays below low and one more buffer would not take it past high, at
# about 14 ps each (a BUFx12 beside its load at SS), at most two
proc delay_count {arrival low high} {
  set count 0
  while {$count < 2 && $arrival + 14.0 * $count < $low && $arrival + 14.0 * ($count + 1) <= $high} {
    incr count
  }
  return $count
}

proc delay_clock_input {input count} {
  lassign [[$input getInst] getLocation] x y
  for {set i 1} {$i <= $count} {incr i} {
    incr ::eco_clock_buffers
    move_pins [list $input] [clock_buffer clkeco_delay_$::eco_clock_buffers clknet_eco_delay_$::eco_clock_buffers \
                               [expr {$x - 2000 * $i}] $y [$input getNet]]
  }
}

# Bring the early clock pins back to their targets on the routed wires
# On the run of 04e8d9c sign-off's extraction put the lanes' clock pins at
# 219.5 to 247.7 ps at SS and u_stats's at 202.9 ps (the tree stage had them
# within 17 ps of each other and 7 ps of their targets), and the top's
# earliest flops at 413.4 ps: 103.4 ps of skew across the levels between
# u_stats's earliest flop and u_lane3's latest (limit 100). A partition pin
# wanted at the top flops' mean less the partition's own mean insertion, as
# in the tree stage, gets buffers in front of its feed while it is more
# than 7 ps early and a buffer would not make it more than 7 ps late; a
# leaf whose earliest flop is more than 40 ps ahead of the median gets them
# in the same way. Late pins are left as they are. Every count is taken on
# the detailed route's parasitics before the first buffer goes in, since a
# net whose pins change loses its extracted wires in this session: the
# delayed flops and their neighbours on those nets then read early, by up
# to the wire they lost. A first version repaired hold on those readings
# and left -2.7 ps at FF on input strip flops behind delayed leaves. So the
# clock pins that read earlier at FF than they will be (the arrival before,
# plus the buffers added) take the difference as hold uncertainty for the
# hold repair (eco_clock_pins), and go back to the clock's after it.
set eco_clock_buffers 0
set eco_clock_pins {}
proc realign_clocks {} {
  set top_mean [mean_flop_arrival ss core_clk]
  set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock"]
  set before [dict create]
  foreach pin $clock_pins {
    set time [pin_arrival $pin ff core_clk]
    if {$time ne ""} {
      dict set before [get_full_name $pin] $time
    }
  }
  set added [dict create]
  set edits {}
  foreach inst [[block] getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $::partitions} continue
    set handle [open $::env(VIEW_DIR)/${partition}_clock_ss.txt]
    set internal [lindex [read $handle] end]
    close $handle
    set target [expr {$top_mean - $internal}]
    set tail [net_driver [[$inst findITerm core_clk] getNet]]
    set head [expr {$tail eq "" ? "" : [net_driver [[$tail findITerm A] getNet]]}]
    if {$head eq "" || ![string match clkbuf_partition_* [$head getName]]} {
      error "top: no feed head found for [$inst getName]/core_clk"
    }
    set arrival [pin_arrival [get_pins [$inst getName]/core_clk] ss core_clk]
    set count [delay_count $arrival [expr {$target - 7.0}] [expr {$target + 7.0}]]
    puts [format "top: eco %s/core_clk at %.1f ps, wanted at %.1f ps: %d buffers" \
            [$inst getName] $arrival $target $count]
    if {$count} {
      lappend edits [list [$head findITerm A] $count]
      dict set added [$inst getName]/core_clk $count
    }
  }
  set partitions_delayed [llength $edits]

  set median [median_flop_arrival ss core_clk]
  set low [expr {$median - 40.0}]
  foreach inst [instances_of BUFx12_ASAP7_75t_SL] {
    set pins [leaf_sink_pins $inst]
    if {![llength $pins]} continue
    set earliest ""
    foreach pin $pins {
      set time [pin_arrival $pin ss core_clk]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
    if {$earliest eq ""} continue
    set count [delay_count $earliest $low [expr {$median + 20.0}]]
    if {$count} {
      lappend edits [list [$inst findITerm A] $count]
      foreach pin $pins {
        dict set added [get_full_name $pin] $count
      }
    }
  }
  foreach edit $edits {
    delay_clock_input {*}$edit
  }

  # The FF delay of a buffer and its short wire, taken high (the first
  # version took 9 ps and left -1.1 ps at three input strip flops)
  set ff_step 13.0
  # All readings first: each uncertainty set makes the next reading time
  # the design again
  set lost {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {![dict exists $before $name]} continue
    set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set expected [expr {[dict get $before $name] + $ff_step * $count}]
    set now [pin_arrival $pin ff core_clk]
    if {$now eq "" || $expected - $now < 0.5} continue
    lappend lost [list $pin [expr {$expected - $now}]]
  }
  set ::eco_clock_pins {}
  set worst 0.0
  foreach item $lost {
    lassign $item pin extra
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty_ps + $extra}] $pin
    lappend ::eco_clock_pins $pin
    set worst [expr {max($worst, $extra)}]
  }
  puts [format "top: eco %d clock pins take the FF arrival that they lost here as hold uncertainty (up to %.1f ps)" \
          [llength $lost] $worst]
  puts [format "top: eco %d clock buffers before %d partition pins and %d leaves (median flop %.1f ps, leaves raised below %.1f ps)" \
          $::eco_clock_buffers $partitions_delayed [expr {[llength $edits] - $partitions_delayed}] $median $low]
}

proc route_eco {} {
  global dont_use_cells top_layer build
  lassign [eco_snapshot] cells nets
  set_dont_use $dont_use_cells
  free_hold_cells

  # The global route's layers and adjustments, as its stage sets them
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.20} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -allow_congestion

  # Clock pins that routing made early
  realign_clocks

  # Slew on the routed wires
  repair_design -slew_margin $::eco_slew_margin -cap_margin 10
  eco_fix_slew $::eco_slew_bound_ps 3
  puts "top: eco slew repair changed [llength [eco_changed_cells $cells]] cells"

  # Hold, with the partitions' early delays derated as in global route
  set partition_cells {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partition_cells [$inst getName]
    }
  }
  set before [llength [eco_changed_cells $cells]]
  set_timing_derate -early -cell_delay 0.83 [get_cells $partition_cells]
  repair_timing -hold -hold_margin $::eco_hold_margin_ps
  # Endpoints that hold repair left get a delay cell at the pin
  set index 0
  foreach pin [eco_hold_endpoints 0.0] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
    incr index
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  }
  set_timing_derate -early -cell_delay 0.95 [get_cells $partition_cells]
  if {[llength $::eco_clock_pins]} {
    set_clock_uncertainty -hold $::clock_hold_uncertainty_ps $::eco_clock_pins
  }
  puts "top: eco hold repair changed [expr {[llength [eco_changed_cells $cells]] - $before}] cells, $index delay cells at pins"

  # Legalize the new and resized cells, every other cell held in place
  # Where the held cells leave a new cell no room within the legalizer's
  # reach, it stops with DPL-0036. The cells are then legalized again with
  # every cell free; the nets of each cell that moves are routed again below.
  set changed [dict create]
  foreach inst [eco_changed_cells $cells] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    puts "top: eco legalization with [llength $locked] cells held failed: $message"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
    puts "top: eco legalization done with every cell free"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets with new, resized or moved pins lose their wires
  set moved [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict set moved $name 1
      continue
    }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_signature $net]}]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set redo 1
          break
        }
      }
    }
    if {!$redo} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "top: eco changed [dict size $changed] cells ([dict size $moved] new, resized or moved); $rerouted nets lose their wires"

  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt
  set report $build/reports/route_drc.rpt
  file rename -force $report $build/reports/route_drc_before_eco.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 20
  after_droute
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  puts "top: eco route left $violations DRC violations"
}

# Time the saved ECO database on its own extracted wires
proc after_eco_save {} {
  global build
  extract_routed $build/14_eco.spef
  report_corners "after route eco"
  report_checks -path_delay min -scenes ff -format end -group_path_count 10
  report_check_types -max_slew -max_capacitance -violators
}
