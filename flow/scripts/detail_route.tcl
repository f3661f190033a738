# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_routed_stage 13_groute

# Stop before routing a design that global route left unfinished
if {![grt::have_routes]} {
  error "route: 13_groute holds no global routes"
}

# Route within the partition's layers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set violations_file $build/reports/route_drc.rpt
# The iterations are capped at 30: sca_stats was still at 29 to 51
# violations after 57 iterations and 3 hours, and a capped run leaves its
# markers in the report for the next floorplan to answer.
top_step before_droute
detailed_route -output_drc $violations_file -drc_report_iter_step 5 -verbose 1 -droute_end_iter 30

top_step after_droute

# Count the remaining violations
if {![file exists $violations_file]} {
  error "route: detailed_route wrote no violation report"
}
set handle [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "route: $violations DRC violations"

# Save before extraction, which drops the router's patches
# A database with violations is saved too: the finishing stages and sign-off
# still run on it, and sign-off's routing check reports each marker.
save_stage 14_route

# Time on extracted wires at both corners
extract_routed $build/14_route.spef
report_corners "detailed route"
report_clock_tree $build/reports/route_clock.txt
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
check_antennas -report_file $build/reports/route_antennas.rpt
