# Threshold swaps on the top's aligned database
# Sign-off times the input ports from the mean clock arrival of every flop of
# every level, which the partitions' flops make later than the top's own:
# on the aligned top of 5b95443 it launched pix_data[137] at 375.6 ps at SS,
# where this flow's constraints launch it at 355.2 ps, and the path into
# u_skid's pix_ready read -24.3 ps there against -3.9 ps here. The paths
# within the margin below therefore take the SL flavour of their cells,
# which has the same layout, so no wire changes and nothing is routed again.
# A swap that takes hold under its margin is undone for the delay cells,
# and then whole.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set input $::env(SWAP_INPUT)
puts "load $input/14_eco"
read_corners
read_db $input/14_eco.odb
set ::clock_tree_built 1
read_constraints
read_routed_spef $input/14_eco.spef
report_corners "before swaps"

set setup_margin 30.0
set hold_margin 5.0

proc worst {kind} {
  set worst 1e9
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $name $kind]])}]
  }
  return $worst
}

# SL flavour of a cell, or empty
proc sl_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Hold may not fall below its margin, or below its start where that is lower
set hold_floor [expr {min($hold_margin, [worst min])}]

# Swap every data cell on the paths that end within the margin
set swaps {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $setup_margin -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    set twin [sl_master [$inst getMaster]]
    if {$twin eq "" || [dict exists $swaps [$inst getName]]} continue
    dict set swaps [$inst getName] [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
}
puts [format "swap: %d cells to SL, setup %.1f ps, hold %.1f ps" [dict size $swaps] [worst max] [worst min]]

# Keep hold
if {[worst min] < $hold_floor} {
  dict for {name item} $swaps {
    lassign $item inst master
    if {[string match HB* [$master getName]]} {
      $inst swapMaster $master
      dict unset swaps $name
    }
  }
  puts [format "swap: delay cells kept slow, %d swaps left, setup %.1f ps, hold %.1f ps" \
          [dict size $swaps] [worst max] [worst min]]
}
if {[worst min] < $hold_floor} {
  error "swap: hold at [format %.1f [worst min]] ps under [format %.1f $hold_floor] ps"
}
if {[worst max] < $setup_margin} {
  puts [format "swap: setup %.1f ps stays under the margin of %.1f ps" [worst max] $setup_margin]
}
dict for {name item} $swaps {
  lassign $item inst master
  puts "swap: $name from [$master getName] to [[$inst getMaster] getName]"
}
report_corners "after swaps"
report_checks -path_delay max -scenes ss -format end -group_path_count 5

save_stage 14_eco
file copy -force $input/14_eco.spef $build/14_eco.spef
