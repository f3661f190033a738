# Inhassoro-SCA top level, scan shift

set sdc_core_period 10000
set sdc_enc_period 10000
set sdc_scan_en 1
set sdc_pix_input 3000
set sdc_pix_output 3000
set sdc_dec_input 3000
set sdc_dec_output 3000
set sdc_reset_held 1
set sdc_other 3000

# Find the shared files beside this one, or under constraints/ for a copy
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/inhassoro_sca.sdc]} {
  set sdc_dir constraints
}
source $sdc_dir/inhassoro_sca.sdc
