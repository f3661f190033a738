# Round 1 of the repair on the routed wires: sizing (eco_repair.tcl sources it)
# Threshold swaps and pin swaps come first: a twin of another threshold has
# the same outline and pins, so it needs neither legalization nor new wires.
# The first run moved 168 cells up in size and routed 9,476 nets again, and
# its detailed route stopped twice with DRT-1231 beside them.
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -sequence "vt_swap,swap"
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
