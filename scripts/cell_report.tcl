# Threshold mix and utilization

set slvt_limit 35.0
set start_target 48.0
set keep_out 1.0
set fail_on_miss [expr {[info exists ::env(MEASURE_FAIL_ON_MISS)] && $::env(MEASURE_FAIL_ON_MISS) eq "1"}]
set report_file $::env(CELL_REPORT)
set misses 0
set lines {}

proc say {line} {
  global lines
  puts "cells: $line"
  lappend lines $line
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# Name the run
set commit unknown
catch {set commit [exec git -C [file dirname [info script]] describe --always --dirty]}
say "run: make cell-report at commit $commit"

set totals {}
foreach entry $::env(CELL_LEVELS) {
  lassign [split $entry =] level odb_file

  # Open the database
  if {![file exists $odb_file]} {
    puts "cells: FAIL $level: no database $odb_file"
    exit 1
  }
  puts "cells: reading $level from $odb_file"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb_file} message] || [$db getChip] eq "NULL"} {
    puts "cells: FAIL $level: $odb_file cannot be read ($message)"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Sort the instances
  # Taps, fillers and decaps carry no logic. A clock tree cell is a buffer or
  # inverter with an input on a clock net, which takes in the dummy loads.
  set count [dict create standard 0 standard_slvt 0 physical 0 physical_slvt 0 clock 0 clock_slvt 0 blocks 0]
  set cell_area 0.0
  set block_area 0.0
  set keep_out_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set width [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      dict incr count blocks
      set block_area [expr {$block_area + $width * $height}]
      set keep_out_area [expr {$keep_out_area + ($width + 2 * $keep_out) * ($height + 2 * $keep_out)}]
      continue
    }
    # Leave fillers out of the area, which would read any filled core as full
    if {![string match FILLER* $name]} {
      set cell_area [expr {$cell_area + $width * $height}]
    }
    set slvt [string match *_SL $name]
    set type [$master getType]
    if {[string match CORE_* $type] && $type ne "CORE_TIEHIGH" && $type ne "CORE_TIELOW" \
          || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr count physical
      dict incr count physical_slvt $slvt
      continue
    }
    dict incr count standard
    dict incr count standard_slvt $slvt
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          dict incr count clock
          dict incr count clock_slvt $slvt
          break
        }
      }
    }
  }
  if {[dict get $count standard] == 0} {
    puts "cells: FAIL $level: $odb_file holds no standard cells"
    exit 1
  }

  # Threshold mix
  set standard [dict get $count standard]
  set slvt [dict get $count standard_slvt]
  set share [percent $slvt $standard]
  set verdict [expr {$share <= $slvt_limit ? "PASS" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr misses
  }
  say [format "%s slvt_share %.1f%% of %d cells (%d SLVT), limit %.0f%%, %s" \
         $level $share $standard $slvt $slvt_limit $verdict]
  set all [expr {$standard + [dict get $count physical]}]
  set all_slvt [expr {$slvt + [dict get $count physical_slvt]}]
  say [format "%s slvt_share_with_physical %.1f%% of %d cells, with %d taps, fillers and decaps" \
         $level [percent $all_slvt $all] $all [dict get $count physical]]
  set clock [dict get $count clock]
  set logic [expr {$standard - $clock}]
  set logic_slvt [expr {$slvt - [dict get $count clock_slvt]}]
  say [format "%s clock_tree_cells %d (%d SLVT), slvt_share_without_them %.1f%% of %d cells" \
         $level $clock [dict get $count clock_slvt] [percent $logic_slvt $logic] $logic]

  # Utilization
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) / $dbu * ([$core yMax] - [$core yMin]) / $dbu}]
  say [format "%s utilization %.1f%% (cells %.1f um2 and blocks %.1f um2 in a core of %.1f um2)" \
         $level [percent [expr {$cell_area + $block_area}] $core_area] $cell_area $block_area $core_area]
  set free [expr {$core_area - $keep_out_area}]
  set free_share [percent $cell_area $free]
  if {$level eq "inhassoro_sca"} {
    say [format "%s free_core_utilization %.1f%% of %.1f um2 outside %d blocks and their keep-outs, no target at the top" \
           $level $free_share $free [dict get $count blocks]]
  } else {
    say [format "%s free_core_utilization %.1f%% of %.1f um2 outside %d macros and their keep-outs, %+.1f points from the %.0f%% start" \
           $level $free_share $free [dict get $count blocks] [expr {$free_share - $start_target}] $start_target]
  }

  dict set totals $level [list $standard $slvt]
  odb::dbDatabase_destroy $db
}

# Weigh the lane four times
if {[dict exists $totals sca_hash_lane] && [dict exists $totals sca_stats] && [dict exists $totals inhassoro_sca]} {
  set cells 0
  set slvt 0
  foreach {level copies} {sca_hash_lane 4 sca_stats 1 inhassoro_sca 1} {
    lassign [dict get $totals $level] level_cells level_slvt
    incr cells [expr {$copies * $level_cells}]
    incr slvt [expr {$copies * $level_slvt}]
  }
  set share [percent $slvt $cells]
  set verdict [expr {$share <= $slvt_limit ? "PASS" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr misses
  }
  say [format "design slvt_share %.1f%% of %d cells with four lanes, limit %.0f%%, %s" $share $cells $slvt_limit $verdict]
}

# Write the report
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts "cells: wrote $report_file"
if {$misses > 0} {
  puts "cells: $misses figure(s) missed"
  if {$fail_on_miss} {
    exit 1
  }
}
