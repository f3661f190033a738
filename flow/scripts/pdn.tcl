# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_pins

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the rows off the macros before the rails follow them
# pdngen draws the M1 and M2 rails along every row, and rows left under a
# macro's edge put rails on its obstructions (16 shorts in the lane's first
# sign-off run). The halo matches the placement blockage around each macro.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
puts "pdn: [llength [[block] getRows]] rows after cutting them at the macros"

if {$level in $partitions} {
  # Build the partition grid with its supply pins on M6
  # Rails on M1 and M2 follow the rows. M5 straps at a 2.7 um pitch and M6
  # straps at 5.4 um (20 rows) cross them and the macros' M4 supply bars.
  # At a 5.4 um M5 pitch the lane's first sign-off run read 1.80% of static
  # drop at the register files, whose 8.36 um wide bars then met only one or
  # two straps of each rail; the halved pitch doubles those vias and halves
  # the rail lengths between straps, for about 6% more of the M5 tracks.
  define_pdn_grid -name core -voltage_domains CORE -pins {M6}
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Join the macros' M4 bars to the M5 straps
  define_pdn_grid -name macros -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
  add_pdn_connect -grid macros -layers {M4 M5}
} else {
  source [file join [file dirname [info script]] pdn_top.tcl]
}

pdngen

save_stage 5_pdn
