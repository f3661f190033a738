# Clock insertion and skew across the levels

# Latest rising arrival at a pin, in ps, for each clock
proc rising_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return $found
  }
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> clock kind]} continue
    if {$kind ne "prop"} {
      fail "$clock reaches [get_full_name $pin] as an ideal clock"
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Print one figure, with its limit and verdict where it has one
proc clock_figure {name value {limit ""}} {
  upvar 1 lines lines misses misses
  if {[string is integer -strict $value]} {
    set line "$name $value"
  } elseif {$limit eq ""} {
    set line [format "%s %.1f" $name $value]
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} {
      incr misses
    }
    set line [format "%s %.1f limit %d %s" $name $value $limit $verdict]
  }
  puts "clock $::run: $line"
  lappend lines "$::run $line"
}

proc spread {times} {
  set sorted [lsort -real $times]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc report_clock_figures {instances report_file} {
  global run top partitions macros commit parasitics
  set corner [lindex $run 1]
  puts "flat $run: measuring the clock tree"

  # Set the limits of the level
  if {$top in $partitions} {
    set insertion_limit 350
    set skew_limit 80
  } else {
    set insertion_limit 595
    set skew_limit 100
  }
  set internal_limit 350
  set internal_skew_limit 80

  # Sort the clock pins by level
  set groups {}
  set macro_groups {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level $top
    foreach instance $instances {
      if {[string first $instance/ $name] == 0} {
        set level $instance
        break
      }
    }
    set master [get_property [$pin instance] ref_name]
    set arrivals [rising_arrivals $pin]
    if {![dict size $arrivals]} {
      lappend unclocked $name
    }
    dict for {clock time} $arrivals {
      if {$master in $macros} {
        dict lappend macro_groups "$level $clock" $time
      } else {
        dict lappend groups "$level $clock" $time
      }
    }
  }

  # Stop at a register that no clock reaches
  # Its arrival would otherwise drop out of every figure unseen.
  if {[llength $unclocked]} {
    foreach name [lrange $unclocked 0 9] {
      puts "clock $run: no clock at $name"
    }
    fail "[llength $unclocked] register clock pins are reached by no clock"
  }

  # Find the arrival at each partition pin
  # A hierarchical pin has no timing point of its own, so the first cells
  # inside the copy on its clock net stand for it. Their arrival includes the
  # partition's short wire from the pin to them, which the internal figures
  # therefore leave out.
  set pin_arrival {}
  foreach instance $instances {
    set net [get_nets -quiet $instance/core_clk]
    set times {}
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set arrivals [rising_arrivals $pin]
        if {[dict exists $arrivals core_clk]} {
          lappend times [dict get $arrivals core_clk]
        }
      }
    }
    if {![llength $times]} {
      fail "no core_clk arrival at the clock pin of $instance"
    }
    dict set pin_arrival $instance [lindex [spread $times] 0]
  }

  set lines {}
  set misses 0

  # Report the top's own flops
  set levels [linsert $instances 0 $top]
  foreach clock {core_clk enc_clk} {
    if {![dict exists $groups "$top $clock"]} {
      if {$clock eq "core_clk" || $top eq "inhassoro_sca"} {
        fail "no $clock flop of the top is reached by $clock"
      }
      continue
    }
    set times [dict get $groups "$top $clock"]
    lassign [spread $times] low high
    clock_figure "$clock $top flops" [llength $times]
    clock_figure "$clock $top insertion_min_ps" $low
    clock_figure "$clock $top insertion_max_ps" $high $insertion_limit
    clock_figure "$clock $top skew_ps" [expr {$high - $low}] $skew_limit
  }

  # Report each partition copy
  set all_times [dict get $groups "$top core_clk"]
  foreach instance $instances {
    if {![dict exists $groups "$instance core_clk"]} {
      fail "no flop of $instance is reached by core_clk"
    }
    set times [dict get $groups "$instance core_clk"]
    set all_times [concat $all_times $times]
    lassign [spread $times] low high
    set entry [dict get $pin_arrival $instance]
    clock_figure "core_clk $instance flops" [llength $times]
    clock_figure "core_clk $instance insertion_min_ps" $low
    clock_figure "core_clk $instance insertion_max_ps" $high $insertion_limit
    clock_figure "core_clk $instance pin_arrival_ps" $entry
    clock_figure "core_clk $instance internal_insertion_min_ps" [expr {$low - $entry}]
    clock_figure "core_clk $instance internal_insertion_max_ps" [expr {$high - $entry}] $internal_limit
    clock_figure "core_clk $instance internal_skew_ps" [expr {$high - $low}] $internal_skew_limit
  }

  # Report the skew across the levels
  if {[llength $instances]} {
    lassign [spread $all_times] low high
    clock_figure "core_clk all_levels flops" [llength $all_times]
    clock_figure "core_clk all_levels skew_ps" [expr {$high - $low}] $skew_limit
  }

  # Report the macro clock pins
  # The macros carry no insertion or skew limit of their own.
  foreach level $levels {
    foreach clock {core_clk enc_clk} {
      if {![dict exists $macro_groups "$level $clock"]} continue
      set times [dict get $macro_groups "$level $clock"]
      lassign [spread $times] low high
      clock_figure "$clock $level macro_pins" [llength $times]
      clock_figure "$clock $level macro_insertion_min_ps" $low
      clock_figure "$clock $level macro_insertion_max_ps" $high
    }
  }

  # Write the report
  set handle [open $report_file w]
  puts $handle "run: make clock-tree, $top, mode func, corner $corner, commit $commit, parasitics $parasitics"
  puts $handle [join $lines \n]
  if {$parasitics eq "none"} {
    puts $handle "note: no parasitics were read, so these figures are no sign-off figures"
  }
  puts $handle "$run misses $misses"
  close $handle
  puts "clock $run: $misses figure(s) missed, wrote $report_file"
}
