# Inhassoro-SCA top level, functional mode

set sdc_core_period 1000
set sdc_enc_period 1250
set sdc_scan_en 0
set sdc_pix_input 400
set sdc_pix_output 450
set sdc_dec_input 550
set sdc_dec_output 500
set sdc_reset_held 0
set sdc_other 500

# Find the shared files beside this one, or under constraints/ for a copy
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/inhassoro_sca.sdc]} {
  set sdc_dir constraints
}
source $sdc_dir/inhassoro_sca.sdc
