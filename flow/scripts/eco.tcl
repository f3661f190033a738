# Threshold-voltage ECO on the routed database
# The L, R and SL flavours of an ASAP7 cell share one layout, so swapping a
# cell to the faster SL flavour changes no wire and needs no routing. Cells
# on the paths that miss setup, or come within the margin, are swapped in
# rounds; a round that takes hold below its margin is undone for the delay
# cells in it, and then whole. A first version that resized and buffered on
# the routed database and routed the freed nets again ended its detailed
# route at 908,680 violations on the lane, so sizing and buffering stay in
# the stages before routing. The top alone repairs hold and slew here once
# more and routes the changed nets again (route_eco in top_strips.tcl).

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_routed_stage 14_route

# Time on the detailed route's extracted wires at both corners
# Extraction in this session would drop the router's patch wires from the
# database that this stage saves: a first version that extracted here left
# 3,357 corner-spacing markers and 5 missing wires in the lane's sign-off
# run. The swaps change no wire, so the detailed route's parasitics hold.
read_routed_spef $build/14_route.spef
report_corners "before eco"

# The margins cover the difference to sign-off's extraction: sca_stats read
# +0.5 ps of setup here and -8.3 ps in sign-off on the same database.
set setup_margin 15.0
set hold_margin 5.0

proc worst {kind} {
  set worst 1e9
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $name $kind]])}]
  }
  return $worst
}

# The SL twin of a cell, or empty
proc fast_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells on the paths that end within the setup margin
proc setup_candidates {margin} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        if {[fast_twin [$inst getMaster]] ne ""} {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $found]
}

proc swap_all {insts} {
  set undo {}
  foreach inst $insts {
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster [fast_twin [$inst getMaster]]
  }
  return $undo
}

proc undo_swaps {undo} {
  foreach item $undo {
    lassign $item inst master
    $inst swapMaster $master
  }
}

set swapped 0
for {set round 1} {$round <= 12} {incr round} {
  set setup [worst max]
  set hold [worst min]
  if {$setup >= $setup_margin} break
  set candidates [setup_candidates $setup_margin]
  if {![llength $candidates]} {
    puts "eco: round $round, no cell left to swap"
    break
  }
  set undo [swap_all $candidates]
  set after_hold [worst min]
  if {$after_hold < $hold_margin && $after_hold < $hold} {
    # Keep the delay cells slow, then give the round up if hold still drops
    set kept {}
    foreach item $undo {
      lassign $item inst master
      if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
        $inst swapMaster $master
      } else {
        lappend kept $item
      }
    }
    set undo $kept
    if {[worst min] < $hold_margin && [worst min] < $hold} {
      undo_swaps $undo
      puts [format "eco: round %d undone, hold would fall to %.1f ps" $round [worst min]]
      break
    }
  }
  incr swapped [llength $undo]
  puts [format "eco: round %d, %d cells to SL, setup %.1f ps, hold %.1f ps" $round [llength $undo] [worst max] [worst min]]
}
puts [format "eco: %d cells swapped to SL, setup %.1f ps, hold %.1f ps" $swapped [worst max] [worst min]]
report_corners "after eco"
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
top_step route_eco
save_stage 14_eco
top_step after_eco_save
