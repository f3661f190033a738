# Round 3 of the repair on the routed wires: the copied cells of the paths
# that miss setup pulled onto their paths (eco_repair.tcl sources it)
# The ECO stage places each copied cell at the centre of everything that
# it connects to and legalizes it where the base leaves room, so a cone
# copied for one endpoint runs up and down the partition. After round 2,
# the worst path of sca_stats_eco (into g_quadrant[2].u_edge/confirmed)
# went through copied cells at y = 40, 101, 70, 60, 62, 45, 57, 37, 51,
# 77 and 68 um on its way from y = 34 to 76 um: 245 um of half perimeter
# on its copied nets against 47 um between its ends, with a 36 um net into
# a wire buffer and a 48 um net out of an OR5. The other two endpoints
# that missed (sharp[2] and sharp[3]) ran to y = 130 and 72 um.
#
# Each copied cell (named PREFIX_*) whose output has less setup slack than
# the margin moves to the weighted median of the cells that it connects
# to: the driver of each input and each load of its output count with a
# weight that grows as the slack through that pin falls, 1 + (50 ps -
# slack) / 5 ps above 1, so that the wires of the critical pins shrink
# and those with slack to spare take the length. The median is the point
# of least weighted half perimeter for one cell with the others fixed; the
# positions settle over a few passes, since a cell's neighbours move too,
# and a cell between two others of equal weight (a buffer) goes halfway.
# A cell moves only when its target lies more than min_move um away. Only
# copied cells move: no base cell and no clock pin changes. The moved cells
# are legalized, and their nets routed again, by the round's common part;
# the timing is read after that route.
# A first form weighted the neighbours on the six paths within 10 ps four
# times and every other pin once, and moved 35 cells: setup went from
# -18.7 to -60.4 ps after the route, since long-net buffers went to the far
# end of their nets (eco_drive_206820 moved 73 um, from beside its driver
# eco_2010 to beside its load) and paths beyond the six, which share cells
# with them, took the longer wires (g_quadrant[3].u_edge/confirmed -44.2 ps).
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc weighted_median {values weights} {
  set pairs {}
  set total 0.0
  foreach value $values weight $weights {
    lappend pairs [list $value $weight]
    set total [expr {$total + $weight}]
  }
  if {!$total} {
    error "eco: weighted median of no values"
  }
  set sum 0.0
  set pairs [lsort -real -index 0 $pairs]
  for {set i 0} {$i < [llength $pairs]} {incr i} {
    lassign [lindex $pairs $i] value weight
    set sum [expr {$sum + $weight}]
    # Halfway between two values when the weight splits evenly between them
    if {abs($sum - $total / 2.0) < 1e-9 && $i + 1 < [llength $pairs]} {
      return [expr {($value + [lindex $pairs [expr {$i + 1}] 0]) / 2.0}]
    }
    if {$sum > $total / 2.0} {
      return $value
    }
  }
  return $value
}
proc pin_weight {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1.0
  }
  return [expr {1.0 + max(0.0, 50.0 - $slack) / 5.0}]
}
proc straighten_paths {prefix margin passes min_move} {
  set dbu [[block] getDbUnitsPerMicron]
  # The copied cells whose output has less slack than the margin, and the
  # cells that they connect to with the weight of each link
  set links [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}_* $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set slack [get_property [get_pins $name/[[$output getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set weight [pin_weight $name/[[$iterm getMTerm] getName]]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend others [list [$other getInst] $weight]
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
          lappend others [list [$other getInst] \
                            [pin_weight [[$other getInst] getName]/[[$other getMTerm] getName]]]
        }
      }
    }
    if {[llength $others]} {
      dict set links $name [list $inst $others]
    }
  }
  puts "eco: [dict size $links] copied cells drive paths within $margin ps"
  set start [dict create]
  dict for {name link} $links {
    set inst [lindex $link 0]
    dict set start $name [list {*}[cell_centre $inst] {*}[$inst getLocation]]
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {name link} $links {
      lassign $link inst others
      set xs {}; set ys {}; set ws {}
      foreach item $others {
        lassign $item other weight
        lassign [cell_centre $other] x y
        lappend xs $x; lappend ys $y; lappend ws $weight
      }
      set x [weighted_median $xs $ws]
      set y [weighted_median $ys $ws]
      set box [$inst getBBox]
      $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    }
  }
  set moved 0
  dict for {name link} $links {
    set inst [lindex $link 0]
    lassign [dict get $start $name] x0 y0 origin_x origin_y
    lassign [cell_centre $inst] x1 y1
    set shift [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$shift < $min_move} {
      $inst setLocation $origin_x $origin_y
      continue
    }
    dict set ::moved_cells $name moved
    incr moved
    puts [format "eco: %s (%s) moved %.1f um, from %.1f %.1f to %.1f %.1f" $name \
            [[$inst getMaster] getName] $shift [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
            [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
  }
  return $moved
}

puts "eco: [straighten_paths eco 10.0 6 3.0] copied cells moved onto their paths"
