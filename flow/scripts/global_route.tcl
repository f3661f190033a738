# Global route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_routed_stage 12_cts

set_dont_use $dont_use_cells

# Route on the level's own layers
# A partition routes up to M6 and the top up to M7, and the clock keeps to
# M4 and up, where its wires are wide and fast.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Reserve room for pin access on the low layers
# M2 shares its rows with the supply rails and takes most of the pin access
# of the cells, and the macros' pins lie on M4 at their pin edges, so the
# low layers keep more spare tracks for the detailed router than the stock
# flat 0.25.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
if {$top_layer eq "M7"} {
  set_global_routing_layer_adjustment M7 0.20
}

# Route and fail on overflow
# global_route stops with an error when congestion is left, and the report
# is written before it does. The top goes on with what 30 iterations leave,
# so that it reaches a GDS and a sign-off run that report every marker: in
# the second pass its channels overflowed over the lanes (72,742 units after
# two iterations, see runs/pass2.rst) and 50 iterations took 37 minutes
# without clearing them; the steered placement and the nets led round
# u_stats (top_strips.tcl) took that to a few hundred units.
top_step before_groute
set congestion $build/reports/congestion.rpt
if {$level eq "inhassoro_sca"} {
  global_route -congestion_report_file $congestion -congestion_iterations 30 -allow_congestion -verbose
  puts "groute: overflow left at the top, if any, is in $congestion"
} else {
  if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose} message]} {
    puts "groute: $message"
    error "groute: global route left overflow, see $congestion"
  }
  puts "groute: no overflow"
}

# Time on the routed wires
estimate_parasitics -global_routing
report_corners "global route"

# Keep the top's routed state before repair, with its worst paths
# The repairs below are capped at the top; this database and these paths
# show what they started from.
if {$level eq "inhassoro_sca"} {
  report_clock_tree $build/reports/groute_clock_before_repair.txt
  report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew}
  report_checks -path_delay min -scenes ff -group_path_count 3 -fields {fanout cap slew}
  report_checks -path_delay min -scenes ff -format end -group_path_count 30
  save_stage 13_groute_raw
}

# Repair what the routed wires broke
# The margins cover what detailed routing adds: the lane's first sign-off
# run found 35 read-net pins over the 320 ps slew limit and a 3 ps hold miss
# at FF after a repair here without slew margin and with a 6 ps hold margin.
# The top repairs here too since its placement is steered: on the overflowed
# routes of the second pass, hold repair had not finished one pass after 15
# minutes (3,964 endpoints, -284.1 ps).
repair_design -slew_margin 20 -cap_margin 10

# Bound the top's setup repair
# The top's fourth routed run took 25 minutes over 2,735 setup iterations.
# Its hold repair had not finished its first pass over 3,031 endpoints
# (-71.7 ps at FF) after 45 minutes, with a tree that global route made
# 110 ps slower than the tree stage's estimate. Since the tree is driven
# from the core_clk pin, global route reads hold at -22.6 ps, and the top
# repairs it here with a 5 ps margin. Its run of 16fbbb3 ended this stage at
# -2.9 ps at FF after the slew repair below, so hold is repaired once more
# after it. A margin of 25 ps took 7,345 endpoints into hold repair, almost
# every flop of the top, and was stopped.
# The partitions' timing views read slower than the partitions themselves
# on the hold side: u_stats's FF view gives 229 ps from its clock pin to
# fwd_data[155], where the same routed partition reads 200 ps in the flat
# timing of the whole chip, before derates (make flat-timing on 16fbbb3,
# -57.5 ps of hold at FF against -26.8 ps in sign-off with the views; the
# cause inside the view was not traced). For its hold repair the
# top derates the partitions' early delays by that ratio as well (0.83, that
# is 0.87 on top of the constraints' 0.95), so that it repairs the hold that
# flat timing reads; the reports, sign-off and setup keep the views as
# written.
set top_hold_margin 5
if {$level eq "inhassoro_sca"} {
  repair_timing -setup -repair_tns 100 -max_iterations 600
  free_hold_cells
  set partition_cells {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partition_cells [$inst getName]
    }
  }
  set_timing_derate -early -cell_delay 0.83 [get_cells $partition_cells]
  repair_timing -hold -hold_margin $top_hold_margin
} else {
  repair_timing -setup -repair_tns 100
  free_hold_cells
  repair_timing -hold -hold_margin 12
}

# Repair slew once more, with a wider margin
# Setup and hold repair left BUFx2 drivers on 40 um write-data nets: the
# lane's global route ended with 8 pins over the 320 ps limit, up to 478 ps.
# With a 20% margin here the routed lane still had 13 pins over (up to
# 506 ps) and the first routed top 52 (up to 597 ps), where the detailed
# route outgrew the global route's estimate.
repair_design -slew_margin 40 -cap_margin 20
if {$level eq "inhassoro_sca"} {
  repair_timing -hold -hold_margin $top_hold_margin
  # Back to the constraints' derate for the reports
  set_timing_derate -early -cell_delay 0.95 [get_cells $partition_cells]
}

# Legalize and route the changed nets
# The top's own changes follow the start of incremental routing, which
# tracks only the nets changed after it.
# The top keeps the overflow that its global route left. Each call of
# global_route sets the router's congestion allowance from its own flags,
# and without it the end of an incremental route rips up and routes again
# every net through an overflowed region, in up to 31 rounds with a
# legalization each: the fourth top run had not ended it after 25 minutes.
set allowance [expr {$level eq "inhassoro_sca" ? "-allow_congestion" : ""}]
global_route -start_incremental {*}$allowance
top_step after_groute_repair
top_step adopt_new_cells
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$allowance -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair"
report_clock_tree $build/reports/groute_clock.txt
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 13_groute
