add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid in the spine and north strip, and the mesh over the whole block
# M8 and M9 straps run in VDD and VSS pairs under each row and column of the 50 um bump
# array, 8 um apart centre to centre, so that a bump's pad lands on the strap of its own
# net whichever it is in the checkerboard.
# At full-load power the drop peaked at the delivery stage on the east edge, most of it in
# M7, so M7 pairs stand every 5.4 um and M8 and M9 are 1.92 um wide (the deck's limit is 2 um).
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid block -layer M8 -width 1.92 -spacing 6.08 -pitch 50.0 -offset 20.2
add_pdn_stripe -grid block -layer M9 -width 1.92 -spacing 6.08 -pitch 50.0 -offset 20.2
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# pdngen's default V6 cuts stand 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# slices, joined from their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells npf_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
