# Corner session and clock tree report

# Read the slow and fast views as two corners
# The macros have only a typical view, which serves both corners under the
# macro derate of the constraints.
proc read_corners {} {
  global platform macro_masters level partitions
  source $platform/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {SS FF} {
    set scene [string tolower $corner]
    foreach vt {L R SL} {
      foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_$lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $scene $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "inhassoro_sca"} {
      foreach partition $partitions {
        read_liberty -corner $scene $::env(VIEW_DIR)/${partition}_$scene.lib
      }
    }
  }
}

# Open a stage after the tree in both corners
# The tree flag must be set before the constraints are read, so that the port
# budgets count from the mean register arrival.
proc load_routed_stage {name} {
  global build
  puts "load $name"
  read_corners
  read_db $build/$name.odb
  set ::clock_tree_built 1
  read_constraints
}

# Latest rising clock arrival at a pin, in ps, for each corner
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> scene clock]} continue
    set time [expr {[sta::time_sta_ui [$path arrival]]}]
    if {![dict exists $found $scene] || $time > [dict get $found $scene]} {
      dict set found $scene $time
    }
  }
  $paths finish
  return $found
}

# Latest arrival of one clock at a pin in one corner, empty if none
proc pin_arrival {pin scene clock} {
  sta::find_timing_cmd 0
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_scene path_clock]} continue
    if {$path_scene ne $scene || $path_clock ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Arrivals of one clock at the flops in one corner, macros and partitions left out
proc flop_arrivals {scene clock} {
  global macro_masters partitions
  set times {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macro_masters || $cell in $partitions} continue
    set time [pin_arrival $pin $scene $clock]
    if {$time eq ""} continue
    lappend times $time
  }
  if {![llength $times]} {
    error "clock: no flop on $clock in $scene"
  }
  return $times
}

# Mean arrival of one clock at the flops in one corner
proc mean_flop_arrival {scene clock} {
  set total 0.0
  set times [flop_arrivals $scene $clock]
  foreach time $times {
    set total [expr {$total + $time}]
  }
  return [expr {$total / [llength $times]}]
}

# Median arrival of one clock at the flops in one corner
proc median_flop_arrival {scene clock} {
  set times [lsort -real [flop_arrivals $scene $clock]]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# Read one parasitics file at every corner
proc read_routed_spef {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Extract the routed wires, write them, and time on them at every corner
proc extract_routed {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_routed_spef $spef
}

# Report insertion delay and skew at flops and macros
# Writes one line for each corner and group to the report file.
proc report_clock_tree {report_file} {
  global macro_masters partitions
  set flops {}
  set macros {}
  set blocks {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macro_masters} {
      lappend macros $pin
    } elseif {$cell in $partitions} {
      lappend blocks $pin
    } else {
      lappend flops $pin
    }
  }
  foreach partition $partitions {
    foreach inst [get_cells -quiet -filter "ref_name == $partition" *] {
      set pin [get_pins [get_full_name $inst]/core_clk]
      if {$pin ni $blocks} {
        lappend blocks $pin
      }
    }
  }
  set handle [open $report_file w]
  foreach name [sta::scenes] {
    foreach group {flops macros blocks} {
      if {![llength [set $group]]} continue
      set low 1e9
      set high -1e9
      set count 0
      foreach pin [set $group] {
        set arrivals [clock_arrivals $pin]
        if {![dict exists $arrivals $name]} continue
        set time [dict get $arrivals $name]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        incr count
      }
      set line [format "%s %s pins %d insertion_min_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
                  $name $group $count $low $high [expr {$high - $low}]]
      puts "clock: $line"
      puts $handle $line
    }
  }
  close $handle
}

# Report setup and hold at each corner
proc report_corners {label} {
  foreach name [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $name max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $name min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $name max]]
    puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $name $setup $tns $hold]
  }
}
