# Timing repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_routed_stage 14_route
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Time on the extracted wires of the detailed route
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/14_route.spef
}
report_corners "routed"

# Record each net's pins and their places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# Repair setup, then hold at both corners
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 4
report_corners "after repair"

# Legalize the new and resized cells
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Route the changed nets
set violations_file $build/reports/eco_drc.rpt
detailed_route -output_drc $violations_file -drc_report_iter_step 5 -verbose 1
if {![file exists $violations_file]} {
  error "eco: detailed_route wrote no violation report"
}
set handle [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "route: $violations DRC violations"

# Save before extraction, which drops the router's patches
save_stage 15_eco

# Time on extracted wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/15_eco.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/15_eco.spef
}
report_corners "after eco"
report_clock_tree $build/reports/eco_clock.txt
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
report_checks -path_delay max -scenes ss -group_path_count 3 > $build/reports/eco_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 3 > $build/reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
