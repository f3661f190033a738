# Rounds 5 and 6 of the repair on the routed wires: detours of copied
# cells that their side inputs hold off their path, taken out with a buffer
# on each side input that grows long (eco_repair.tcl sources it; both
# rounds run this same file, the second on the first's routed database)
# After round 4, the one path that missed setup in sca_stats_eco (into
# g_quadrant[2].u_edge/sharp[2], -16.0 ps) ran from y = 65 um up to
# eco_3297, eco_3296 and eco_drive_26802 at y = 130 um and back down to
# y = 84 um: about 100 um of wire more than the straight line between the
# cells before and after them. Round 3 could not move them, since their
# other inputs (nets with 8 to 16 loads around y = 115 to 137 um and 300 to
# 370 ps of slack) would then end longer than its 30 um cap, which keeps
# slew within its limit.
#
# Each path that misses setup is cut into windows of up to max_run copied
# cells (named PREFIX_*) in a row. A window whose cells lie at least
# min_gain um (half perimeter, summed over the path's links) off the
# straight line between the cells before and after it is tried there,
# evenly spaced, windows with the largest detour first and none sharing a
# cell. Each link of a moved cell to a cell off the path that grows keeps
# its slack less SLOPE ps a micron of added length; one that ends longer
# than cap um must in addition keep side_margin ps after the delay of a
# buffer (buffer_delay ps), and gets that buffer: on an input, beside the
# net's pin nearest to the moved pins, so that the buffer drives the long
# wire to them alone; on an output, beside the moved cell, driving the far
# loads. A link that does not grow is not judged. A window with any link
# short of that stays where it is. insert_buffer appends a number to each
# buffer's name (eco_pull_1 became eco_pull_16936). Hold is repaired
# afterwards, as in the other rounds.
#
# Trial on round 4's database (run record ECO revision): the first round
# moved two windows of three cells (104.4 and 61.1 um of detour) and
# buffered three side nets, and took sharp[2] from -16.0 to -1.8 ps, now on
# a second path through eco_3331 at y = 122 um; the second round moved a
# window of four cells (52.1 um) with two side buffers, and left setup at
# +12.5 ps and FF hold at +10.1 ps, both routes clean.
proc pull_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc pull_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pull_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}
# The links of a cell: {pin other other_pin slack direction net}
proc pull_links {inst} {
  set links {}
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set pin $name/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set slack [pull_slack $pin]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend links [list $pin [$other getInst] [[$other getInst] getName]/[[$other getMTerm] getName] \
                           $slack input $net]
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
        set other_pin [[$other getInst] getName]/[[$other getMTerm] getName]
        lappend links [list $pin [$other getInst] $other_pin [pull_slack $other_pin] output $net]
      }
    }
  }
  return $links
}
proc pull_runs {prefix margin max_run min_gain slope cap side_margin buffer_delay cell} {
  set dbu [expr {double([[block] getDbUnitsPerMicron])}]
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ([llength $cells] && [lindex $cells end] eq $inst)} continue
      lappend cells $inst
    }
    lappend paths [list [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]] $cells]
  }
  # Links are read once, on the timing before any move
  set used [dict create]
  set moved 0
  set buffers 0
  foreach item $paths {
    lassign $item endpoint slack cells
    set count [llength $cells]
    # Every window of copied cells on the path, with its detour
    set windows {}
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j $i} {$j < min($count - 1, $i + $max_run)} {incr j} {
        if {![string match ${prefix}_* [[lindex $cells $j] getName]]} break
        set through 0.0
        for {set k $i} {$k <= $j + 1} {incr k} {
          set through [expr {$through + [pull_distance [pull_centre [lindex $cells [expr {$k - 1}]]] \
                                           [pull_centre [lindex $cells $k]]]}]
        }
        set direct [pull_distance [pull_centre [lindex $cells [expr {$i - 1}]]] [pull_centre [lindex $cells [expr {$j + 1}]]]]
        set gain [expr {($through - $direct) / $dbu}]
        if {$gain >= $min_gain} {
          lappend windows [list $gain $i $j]
        }
      }
    }
    foreach window [lsort -real -decreasing -index 0 $windows] {
      lassign $window gain i j
      set run [lrange $cells $i $j]
      set taken 0
      foreach inst $run {
        if {[dict exists $used [$inst getName]]} {
          set taken 1
        }
      }
      if {$taken} continue
      set before [lindex $cells [expr {$i - 1}]]
      set after [lindex $cells [expr {$j + 1}]]
      if {[dict exists $used [$before getName]] || [dict exists $used [$after getName]]} continue
      lassign [pull_centre $before] ax ay
      lassign [pull_centre $after] bx by
      # Targets evenly spaced on the straight line
      set targets [dict create]
      set k 0
      foreach inst $run {
        incr k
        set f [expr {$k / double([llength $run] + 1)}]
        dict set targets [$inst getName] [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
      }
      # Judge every link of the window's cells to a cell off the path
      set on_path [dict create [$before getName] 1 [$after getName] 1]
      foreach inst $run {
        dict set on_path [$inst getName] 1
      }
      set ok 1
      set long {}
      set worst 1e9
      foreach inst $run {
        set here [pull_centre $inst]
        set there [dict get $targets [$inst getName]]
        foreach link [pull_links $inst] {
          lassign $link pin other other_pin link_slack direction net
          if {[dict exists $on_path [$other getName]]} continue
          set at [pull_centre $other]
          set start [expr {[pull_distance $here $at] / $dbu}]
          set end [expr {[pull_distance $there $at] / $dbu}]
          # A link that does not grow is not judged
          if {$end <= $start} continue
          set left [expr {$link_slack - $slope * ($end - $start)}]
          if {$end > $cap} {
            set left [expr {$left - $buffer_delay}]
            if {$left < $side_margin} {
              puts [format "eco: window at %s kept: %s to %s would end %.1f um long with %.1f ps left" \
                      [[lindex $run 0] getName] $pin $other_pin $end $left]
              set ok 0
            }
            lappend long [list $pin $other_pin $direction $net [$inst getName]]
          } elseif {$left < 0} {
            puts [format "eco: window at %s kept: %s to %s would leave %.1f ps" \
                    [[lindex $run 0] getName] $pin $other_pin $left]
            set ok 0
          }
          set worst [expr {min($worst, $left)}]
        }
      }
      if {!$ok} continue
      # Move the window
      foreach inst $run {
        lassign [dict get $targets [$inst getName]] x y
        set box [$inst getBBox]
        $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
        dict set ::moved_cells [$inst getName] moved
        dict set used [$inst getName] 1
        incr moved
      }
      puts [format "eco: window of %d cells at %s (%s, %.1f ps) moved onto its path, %.1f um of detour, worst side link %.1f ps" \
              [llength $run] [[lindex $run 0] getName] $endpoint $slack $gain $worst]
      # Buffer the side links that grew long, one buffer a net and side
      set groups [dict create]
      foreach item $long {
        lassign $item pin other_pin direction net owner
        if {$direction eq "input"} {
          dict lappend groups [list input [$net getName]] $pin
        } else {
          dict lappend groups [list output [$net getName] $owner] $other_pin
        }
      }
      dict for {key loads} $groups {
        lassign $key direction net_name owner
        set loads [lsort -unique $loads]
        set net [[block] findNet $net_name]
        if {$direction eq "input"} {
          # Beside the net's pin nearest to the moved pins
          set mean_x 0.0
          set mean_y 0.0
          foreach load $loads {
            regsub {/[^/]+$} $load {} load_inst
            lassign [dict get $targets $load_inst] x y
            set mean_x [expr {$mean_x + $x / [llength $loads]}]
            set mean_y [expr {$mean_y + $y / [llength $loads]}]
          }
          set best ""
          set best_distance 1e18
          foreach iterm [$net getITerms] {
            set owner_name [[$iterm getInst] getName]
            if {[dict exists $targets $owner_name]} continue
            set d [pull_distance [pull_centre [$iterm getInst]] [list $mean_x $mean_y]]
            if {$d < $best_distance} {
              set best_distance $d
              set best [pull_centre [$iterm getInst]]
            }
          }
        } else {
          set best [dict get $targets $owner]
        }
        incr buffers
        set pins {}
        foreach load $loads {
          lappend pins [get_pins $load]
        }
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [expr {[lindex $best 0] / $dbu}] [expr {[lindex $best 1] / $dbu}]] \
          -buffer_name eco_pull_$buffers -net_name eco_pull_net_$buffers
        puts [format "eco: buffer eco_pull_%d on %s (%s) for %s" $buffers $net_name $direction $loads]
      }
    }
  }
  puts "eco: $buffers side links buffered"
  return $moved
}

set_dont_use $dont_use_cells
puts "eco: [pull_runs eco 0.0 4 30.0 0.7 30.0 50.0 20.0 BUFx4f_ASAP7_75t_SL] copied cells moved off their detours"
repair_timing -hold -hold_margin 10 -skip_last_gasp
