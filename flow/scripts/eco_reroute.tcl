# Detailed route of a functional ECO again, every signal net

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Open the ECO's routed database
# The ECO stage routes only the nets that it changed, on a block whose
# other wires stay. On the lane's ECO 1 of 05b57bf that route stopped at 104
# spacing, short and end-of-line violations on M2 and M3 beside the patch in
# u_merge and the power vias there. Routing every signal net again on the
# same guides gives the router room to move the untouched wires as well.
# Cells, clock nets and the guides stay as the ECO stage left them.
set input $::env(ECO_REPAIR_INPUT)
puts "load $input/14_eco.odb"
read_corners
read_db $input/14_eco.odb
set ::clock_tree_built 1
read_constraints
read_routed_spef $input/14_eco.spef
report_corners "before the route"

# Free the signal wires
set freed 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr freed
}
puts "eco: $freed signal nets routed again in detail"

# Route in detail on the ECO stage's guides
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set violations_file $build/reports/route_drc.rpt
tee -file $build/logs/14_eco_route.log \
  [list detailed_route -output_drc $violations_file -verbose 1 -droute_end_iter 30]
set handle [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: detailed route left $violations DRC violations"
save_stage 14_eco

# Time the routed database on its own extracted wires
extract_routed $build/14_eco.spef
report_corners "after the route"
