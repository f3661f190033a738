# Top-level clocks and port budgets

# Create the clocks
create_clock -name core_clk -period $sdc_core_period [get_ports core_clk]
create_clock -name enc_clk -period $sdc_enc_period [get_ports enc_clk]

# Hold scan enable
# The flow sets sca_scan_free to leave scan_en switching, so that placement
# repairs the shift paths as well as the functional ones.
if {![info exists ::sca_scan_free]} {
  # Scan enable is a static mode pin: 0 in functional operation, 1 in shift
  set_case_analysis $sdc_scan_en [get_ports scan_en]
}

# Hold the reset pins released in scan shift
if {$sdc_reset_held} {
  # The test protocol keeps core_rst_n and enc_rst_n at 1 through every shift
  # cycle, so the reset paths are timed in functional mode only.
  set_case_analysis 1 [get_ports {core_rst_n enc_rst_n}]
}

set sdc_macros {fakeram7_64x28}
source [file join [file dirname [info script]] sca_common.sdc]

set core_outside [at_mean_arrival core_clk]
set enc_outside [at_mean_arrival enc_clk]

# Pixel stream on core_clk
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core_outside -max $sdc_pix_input $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max $sdc_pix_output [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_ready]

# Decisions on enc_clk
set_input_delay {*}$enc_outside -max $sdc_dec_input [get_ports dec_ready]
set_input_delay {*}$enc_outside -min 0 [get_ports dec_ready]
set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$enc_outside -max $sdc_dec_output $decision_outputs
set_output_delay {*}$enc_outside -min 0 $decision_outputs

# Scan chains 0 to 5 on core_clk, chain 6 on enc_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max $sdc_other $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $sdc_other $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$enc_outside -max $sdc_other [get_ports {scan_in[6]}]
set_input_delay {*}$enc_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$enc_outside -max $sdc_other [get_ports {scan_out[6]}]
set_output_delay {*}$enc_outside -min 0 [get_ports {scan_out[6]}]

# Scan enable reaches both domains
set_input_delay {*}$core_outside -max $sdc_other [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$enc_outside -max $sdc_other -add_delay [get_ports scan_en]
set_input_delay {*}$enc_outside -min 0 -add_delay [get_ports scan_en]

# Reset pins
set_input_delay {*}$core_outside -max $sdc_other [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$enc_outside -max $sdc_other [get_ports enc_rst_n]
set_input_delay {*}$enc_outside -min 0 [get_ports enc_rst_n]

set reset_pins [get_ports {core_rst_n enc_rst_n}]

# Bound the asynchronous reset pins
# Both resets are asserted asynchronously and enter through a two-flop
# synchronizer, so only a bound on the wire to its first stage applies.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# A synchronizer's first stage has no hold requirement against an asynchronous pin
set_false_path -hold -from $reset_pins

# Bound the crossings between core_clk and enc_clk
# The clocks are asynchronous. Gray pointers and reset handshakes cross through
# two-flop synchronizers, so each path is bounded to one core_clk period to keep
# the Gray code intact, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks enc_clk]
# The same bound holds from the read side back to the write side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks enc_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning at a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks enc_clk]
# Hold between asynchronous clocks has no meaning at a synchronizer
set_false_path -hold -from [get_clocks enc_clk] -to [get_clocks core_clk]
