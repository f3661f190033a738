# Round 2 of the repair on the routed wires: the copied paths mended at
# their causes, and hold (eco_repair.tcl sources it)
# On routed parasitics the repair's own buffering fails (RSZ-0075), and
# its pin swaps and clones are timed on wires that no longer fit them:
# a second round with them read +10.0 ps and routed to -58.3 ps.

# Buffer the long nets of the paths that miss setup
# ECO 2's copied cells sit at the centre of what they connect to, and some
# of their nets span 50 to 100 um of the partition. Each driver of a net on
# a path within the margin whose pins span more than min_span um (half
# perimeter) gets a buffer beside it, which takes every load of the net, so
# that the buffer drives the long wire. The driver's net keeps its old
# extraction until the next one, so the timing after this step reads
# worse than it is.
proc driver_buffers {margin min_span cell} {
  set dbu [[block] getDbUnitsPerMicron]
  set done [dict create]
  set count 0
  # Read the paths first, since each buffer changes the timing graph
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend paths [[$path_end path] pins]
  }
  foreach pins $paths {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set inst_name [get_full_name [$pin instance]]
      set inst [[block] findInst $inst_name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      # Stop at the launching register
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} break
      # A buffer or inverter already drives its wire: a BUFx4f after the
      # BUFx8 place2160 drove 44.8 fF in the first trial
      if {[regexp {^(BUF|INV|HB)} $master]} continue
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      if {[dict exists $done $net_name]} continue
      dict set done $net_name 1
      set db_net [[block] findNet $net_name]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
      foreach iterm [$db_net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      }
      set span [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]
      if {$span < $min_span} continue
      set loads [get_pins -of_objects $net -filter "direction==input"]
      if {![llength $loads]} continue
      set box [$inst getBBox]
      incr count
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_drive_$count -net_name eco_drive_net_$count
      puts [format "eco: buffer %s after %s (%s), %.1f um span" eco_drive_$count $inst_name $master $span]
    }
  }
  return $count
}

# Take the copied cells' inputs from ahead of the base's delay cells
# The ECO stage takes each input of a copied cell from the nearest net of
# equal value, and a net behind a hold delay cell has the value of the net
# ahead of it: g_quadrant[2].u_edge/sharp[2] lost 164 ps in hold3816
# (HB4xp67) that way. Hold on the copied paths is repaired afterwards.
proc bypass_delay_cells {prefix} {
  set moved 0
  foreach inst [[block] getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set source $net
      while {1} {
        set driver ""
        foreach other [$source getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match HB* [[$driver getMaster] getName]]} break
        set source [[$driver findITerm A] getNet]
      }
      if {$source eq $net} continue
      $iterm disconnect
      $iterm connect $source
      incr moved
    }
  }
  return $moved
}

# Hang new registers that miss setup on a later clock leaf
# The ECO stage hangs a new register on the nearest leaf of its clock, by
# distance only, and some leaves reach their flops 100 ps before the
# registers that launch into them. Each new register (a register line of
# the ECO's patch) whose setup slack is under the margin moves to the leaf
# of core_clk's buffers within reach that gives the best of its worse
# side: the slack at its input plus the leaf's later arrival, or the slack
# of the paths that it launches minus it.
proc clock_driver_arrival {inst} {
  set arrival ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set arrival [pin_arrival $pin ss core_clk]
  }
  return $arrival
}
proc better_leaves {patch margin reach} {
  set handle [open $patch]
  set new [dict create]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "register"} {
      dict set new [lindex $fields 1] 1
    }
  }
  close $handle
  set dbu [[block] getDbUnitsPerMicron]
  set leaves {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || !$flops || ![string match {*BUF*} [[$driver getMaster] getName]]} continue
    if {[string first "\\" [$driver getName]] >= 0} continue
    lappend leaves [list $net $driver]
  }
  # Read the paths first: a later search frees the path ends of this one
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pin [[$path_end path] pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $new [$inst getName]]} continue
    lappend misses [list $inst [$pin instance] [sta::time_sta_ui [$path_end slack]]]
  }
  set moved 0
  foreach miss $misses {
    lassign $miss inst sta_inst input_slack
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set here ""
    foreach item $leaves {
      if {[lindex $item 0] eq $leaf} {
        set here [clock_driver_arrival [lindex $item 1]]
      }
    }
    if {$here eq ""} continue
    set output_slack 1e6
    foreach out [find_timing_paths -path_delay max -scenes ss -from $sta_inst -group_path_count 1] {
      set output_slack [sta::time_sta_ui [$out slack]]
    }
    set best $leaf
    set best_score [expr {min($input_slack, $output_slack)}]
    foreach item $leaves {
      lassign $item net driver
      if {[distance $driver $inst] > $reach * $dbu} continue
      set arrival [clock_driver_arrival $driver]
      if {$arrival eq ""} continue
      set shift [expr {$arrival - $here}]
      set score [expr {min($input_slack + $shift, $output_slack - $shift)}]
      if {$score > $best_score + 2.0} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq $leaf} continue
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "eco: %s from clock leaf %s to %s, %.1f ps to %.1f ps of setup (estimate)" \
            [$inst getName] [$leaf getName] [$best getName] [expr {min($input_slack, $output_slack)}] $best_score]
  }
  return $moved
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

puts "eco: [bypass_delay_cells eco] inputs of copied cells moved ahead of delay cells"
puts "eco: [better_leaves $::env(ECO_PATCH) 10.0 20.0] new registers moved to a later clock leaf"
set buffered [driver_buffers 10.0 30.0 BUFx4f_ASAP7_75t_SL]
puts "eco: $buffered long nets buffered on paths within 10 ps"
# Threshold swaps are timed right on the old extraction, since a twin
# keeps the outline and pins; the new critical paths after the moves
# above ran through RVT and LVT cells (-75.6 ps in the trial without)
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -sequence "vt_swap"
# Sign-off's extraction read 0.7 ps less hold than the flow's at FF
free_hold_cells
repair_timing -hold -hold_margin 10 -skip_last_gasp
