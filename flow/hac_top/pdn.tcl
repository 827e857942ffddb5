# Power grid of hac_top, sourced by the floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and die
# M5 and M6 straps feed the spine's rails. The M7 straps cross the whole die and are
# the top's supply pins. The M5 straps stand 5.4 um apart and leave equal gaps at
# both ends of the spine, because the drop peaked on rails that ran 10 um from the
# last strap to the east edge, under the packer's flush register.
set core_width [microns [[[block] getCoreArea] dx]]
set m5_pitch 5.4
set m5_offset [expr {($core_width - $m5_pitch * floor($core_width / $m5_pitch)) / 2 + $m5_pitch / 2}]
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices
# The M7 straps land on the slices' M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hac_slice \
  -orient {R0 MX} -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
