add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Rails under the spine's rows, M5 and M6 straps over the spine, M7 straps over the whole core
# down to the slices' M6 pins, and an M8 and M9 mesh on top with the pins on M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
# The spine's rows are sparsely filled, so the rails are joined every 0.54 um rather than by
# pdngen's dense default, which took the detailed router past 30 GB.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants more space between V6 cuts than pdngen's default array gives.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The same holds for V8 on the mesh.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -name slices -macro -cells npa_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
