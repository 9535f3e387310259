set design build/action_pipeline/3_taps.odb
source flow/top/open.tcl

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 follow the rows, M5 and M6 straps feed them as in the tile, and
# M7, M8 and M9 carry the supply from the bumps. M8 and M9 cover the whole die. the
# M8 to M9 and M6 to M7 cuts are spread to the kit's via spacing.
# bumps sit on a 50 um grid from (25 um, 25 um), VDD and VSS alternating. M8 and M9
# straps are 1.96 um wide, just inside the deck's 2 um limit, 1.04 um apart (the wide-metal
# spacing is 1 um) and 6 um pitch for each net, and M7 straps run every 5.4 um: with 1.6 um
# straps at 10 um and M7 at 10.8 um the tiles' pins dropped 3.3% at sign-off, and 2.0% with
# 1.8 um straps. every 16 um pad covers at least two M9 straps of its own net.
set block [ord::get_db_block]
set core_x [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set bump_offset [expr {fmod(22.5 - $core_x, 6.0)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 1.04 -pitch 6.0 -offset $bump_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# the tile's supply pins are its M6 straps. the top's M7 straps cross every one of them,
# in both rows, whatever the rows' pitch. in the channels between tiles the top's own
# straps keep half a channel away from the tiles' edges, because the hops there run
# straight between pins on M4 and M6 that the top's M5 and M6 straps would cover. on the
# spine's side of tiles 0 and 7 they come within 1 um, so that the spine's rows beside
# the tiles reach an M5 strap and the M7 strap above them: with half a channel there the
# last 12 um of the spine hung on one M5 strap and dropped 4% at sign-off.
set edge_clearance [expr {$::env(TOP_CHANNEL) / 2.0}]
set spine_clearance 1.0
set spine_tiles {}
set channel_tiles {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] eq "stage_tile"} {
    if {[$instance getName] in {u_tile0 u_tile7}} {
      lappend spine_tiles [$instance getName]
    } else {
      lappend channel_tiles [$instance getName]
    }
  }
}
define_pdn_grid -name spine_tiles -macro -instances $spine_tiles -voltage_domains CORE \
  -grid_over_pg_pins -halo [list $spine_clearance 0 $edge_clearance 0]
add_pdn_connect -grid spine_tiles -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name channel_tiles -macro -instances $channel_tiles -voltage_domains CORE \
  -grid_over_pg_pins -halo [list $edge_clearance 0 $edge_clearance 0]
add_pdn_connect -grid channel_tiles -layers {M6 M7} -cut_pitch 0.078

# staging SRAMs
# the SRAM's supply pins are M4 rails across its width, which M5 straps collect
set halo $::env(TOP_MACRO_HALO)
define_pdn_grid -name rams -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

write_db build/action_pipeline/4_power_grid.odb
