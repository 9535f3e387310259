set design build/stage_tile/3_taps.odb
source flow/tile/open.tcl

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# rails on M1 and M2 follow the rows, and M5 and M6 straps carry the supply to the M6
# pins, which the top's M7 straps cross. the M5 straps start half a pitch in: with the
# first pair at 0.3 um the cells at the east edge were fed from one side only, 4.9 um
# away, and VSS dropped 0.64% there.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# the input ports' buffers stand in a dense column along the west edge, 2.7 um from the
# first strap pair, and dropped 0.65% there at sign-off: one more pair runs over them
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -number_of_straps 1
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db build/stage_tile/4_power_grid.odb
