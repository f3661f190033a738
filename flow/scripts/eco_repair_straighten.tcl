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
# the margin moves to the place that gives the best worst link: every
# link to a driver of one of its inputs or to a load of its output keeps
# the setup slack through it (read on round 2's extraction) less the
# delay of the wire that the move adds to it, at SLOPE ps a micron of
# half perimeter, counted from the start positions of both cells. Links
# with negative slack gain as they shorten, links with slack to spare take
# length only as far as their slack goes. The places tried are the
# breakpoints of that function: the x and y of every linked cell, of the
# cell itself and the midpoints between them. The positions settle over a
# few passes, since a cell's neighbours move too. A cell moves only when
# the move gains at least a picosecond on its worst link and its target
# lies more than min_move um away. Only copied cells move: no base cell and
# no clock pin changes. The moved cells are legalized, and their nets
# routed again, by the round's common part; the timing is read after that
# route.
# Two earlier forms took the weighted median of the linked cells. With the
# neighbours on the six paths within 10 ps four times and every other pin
# once (35 cells moved), setup went from -18.7 to -60.4 ps after the
# route: long-net buffers went to the far end of their nets
# (eco_drive_206820 moved 73 um, from beside its driver eco_2010 to beside
# its load), and paths beyond the six, which share cells with them, took
# the longer wires (g_quadrant[3].u_edge/confirmed -44.2 ps). With each
# link weighted 1 + (50 ps - slack) / 5 ps (80 cells moved), round 2's
# three endpoints met but two others missed by up to 29.7 ps
# (g_quadrant[2].u_edge/sharp[0], whose base net from
# g_quadrant[2].u_edge/_2085_ grew to 50 um): a median weighs length, not
# how much of it a link's slack can take.
# Without a cap on a link's length, this form left a slew miss at
# eco_3670/A, whose input net grew with a 69.5 um move; a link therefore
# may not end longer than 30 um (the span above which round 2 buffers a
# net) unless it started longer. Runs of copied cells next to each other
# on a failing path are first tried together on the straight line between
# their neighbours, since cells that sit together off their path hold each
# other there when judged one at a time (g_quadrant[2].u_edge/sharp[2]'s
# path passes eco_3296, eco_3297 and eco_drive_26802 at y = 130 um on its
# way from y = 28 to 50 um); on sca_stats_eco no run passed, since the
# run cells' other links would grow past the cap (run record ECO
# revision).
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc pin_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The worst link of a cell at point, links as {other slack start_distance}
# A link may not end longer than cap um, or than it started if longer.
proc worst_link {point links slope dbu cap} {
  set worst 1e9
  foreach link $links {
    lassign $link other slack start
    set distance [manhattan $point [cell_centre $other]]
    if {$distance > max($start, $cap * $dbu)} {
      return -1e9
    }
    set worst [expr {min($worst, $slack - $slope * ($distance - $start) / double($dbu))}]
  }
  return $worst
}
# Move runs of linked cells that lie next to each other on a failing path
# onto the straight line between the cells before and after the run,
# evenly spaced, when no cell of the run has a worse worst link there.
proc straighten_runs {links margin slope dbu cap} {
  set done [dict create]
  set runs 0
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ([llength $cells] && [lindex $cells end] eq $inst)} continue
      lappend cells $inst
    }
    set count [llength $cells]
    for {set i 1} {$i < $count - 1} {incr i} {
      set name [[lindex $cells $i] getName]
      if {![dict exists $links $name] || [dict exists $done $name]} continue
      set j $i
      while {$j + 1 < $count - 1} {
        set next [[lindex $cells [expr {$j + 1}]] getName]
        if {![dict exists $links $next] || [dict exists $done $next]} break
        incr j
      }
      set run [lrange $cells $i $j]
      lassign [cell_centre [lindex $cells [expr {$i - 1}]]] ax ay
      lassign [cell_centre [lindex $cells [expr {$j + 1}]]] bx by
      set before {}
      foreach inst $run {
        lappend before [list [$inst getLocation] [worst_link [cell_centre $inst] \
                                                   [lindex [dict get $links [$inst getName]] 1] $slope $dbu 1e9]]
      }
      set k 0
      foreach inst $run {
        incr k
        set f [expr {$k / double([llength $run] + 1)}]
        set box [$inst getBBox]
        $inst setLocation [expr {round($ax + $f * ($bx - $ax) - [$box getDX] / 2.0)}] \
          [expr {round($ay + $f * ($by - $ay) - [$box getDY] / 2.0)}]
      }
      set keep 1
      foreach inst $run item $before {
        set worst [worst_link [cell_centre $inst] [lindex [dict get $links [$inst getName]] 1] $slope $dbu $cap]
        if {$worst < [lindex $item 1]} {
          set keep 0
        }
      }
      if {$keep} {
        foreach inst $run {
          dict set done [$inst getName] 1
        }
        incr runs
      } else {
        foreach inst $run item $before {
          $inst setLocation {*}[lindex $item 0]
        }
      }
      set i $j
    }
  }
  return $runs
}
proc straighten_paths {prefix margin passes min_move slope cap} {
  set dbu [[block] getDbUnitsPerMicron]
  # The copied cells whose output has less slack than the margin, and the
  # cells that they connect to with the slack through each link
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
        set slack [pin_slack $name/[[$iterm getMTerm] getName]]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend others [list [$other getInst] $slack]
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
          lappend others [list [$other getInst] \
                            [pin_slack [[$other getInst] getName]/[[$other getMTerm] getName]]]
        }
      }
    }
    if {[llength $others]} {
      dict set links $name [list $inst $others]
    }
  }
  puts "eco: [dict size $links] copied cells drive paths within $margin ps"
  # Each link's start distance, with both cells where they stand now
  set start [dict create]
  dict for {name link} $links {
    lassign $link inst others
    set here [cell_centre $inst]
    set measured {}
    foreach item $others {
      lassign $item other slack
      lappend measured [list $other $slack [manhattan $here [cell_centre $other]]]
    }
    dict set links $name [list $inst $measured]
    dict set start $name [list {*}$here {*}[$inst getLocation]]
  }
  puts "eco: [straighten_runs $links $margin $slope $dbu $cap] runs of copied cells moved onto their paths"
  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {name link} $links {
      lassign $link inst measured
      set here [cell_centre $inst]
      set xs [list [lindex $here 0]]
      set ys [list [lindex $here 1]]
      foreach item $measured {
        lassign [cell_centre [lindex $item 0]] x y
        lappend xs $x
        lappend ys $y
      }
      foreach axis {xs ys} {
        set values [lsort -real -unique [set $axis]]
        set points $values
        for {set i 1} {$i < [llength $values]} {incr i} {
          lappend points [expr {([lindex $values [expr {$i - 1}]] + [lindex $values $i]) / 2.0}]
        }
        set $axis $points
      }
      set best $here
      set best_worst [worst_link $here $measured $slope $dbu $cap]
      set stay $best_worst
      foreach x $xs {
        foreach y $ys {
          set worst [worst_link [list $x $y] $measured $slope $dbu $cap]
          if {$worst > $best_worst} {
            set best [list $x $y]
            set best_worst $worst
          }
        }
      }
      if {$best_worst < $stay + 1.0} continue
      set box [$inst getBBox]
      $inst setLocation [expr {round([lindex $best 0] - [$box getDX] / 2.0)}] \
        [expr {round([lindex $best 1] - [$box getDY] / 2.0)}]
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

# A cell's delay grows about 0.7 ps a micron of its net on these paths:
# on round 2's worst path eco_1439 (OR5x2) took 83 ps into a 48 um net
# and eco_1330 (OA211x2) 60 ps into 28 um, against about 40 ps into a
# short one
puts "eco: [straighten_paths eco 10.0 6 3.0 0.7 30.0] copied cells moved onto their paths"
