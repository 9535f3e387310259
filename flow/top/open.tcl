set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set tile_views build/stage_tile

# libraries
# the slow corner is the setup corner and the fast one the hold corner. the tiles are
# timed by the abstract of the placed tile. the staging SRAM has a typical view only,
# which serves both corners under the 10% derate of the constraints.
source $platform/liberty_suppressions.tcl
# a session after the clock tree loads one corner only (TOP_CORNER), because with both
# loaded the AXI clock, generated from the core clock, takes the other corner's latency up
# to its gate, which turns setup and hold of every AXI path into nonsense. the
# typical corner (tt) is loaded only when named, for the typical timing view.
set corners {ss SS slow ff FF fast}
if {[info exists ::env(TOP_CORNER)]} {
  set corners [join [lsearch -inline -all -exact -index 0 \
    [lmap {c p r} [concat $corners {tt TT typical}] {list $c $p $r}] $::env(TOP_CORNER)]]
}
define_corners {*}[lmap {c p r} $corners {set c}]
# the logic is RVT; the clock trunk and the tile drivers are SLVT, for a shorter insertion
# delay across the hierarchy, and repair may use LVT
foreach {corner process role} $corners {
  foreach flavor {RVT LVT SLVT} {
    read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner build/liberty/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $libraries/fakeram7_256x32.lib
  read_liberty -corner $corner $tile_views/stage_tile_$role.lib
}

# design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $tile_views/stage_tile.lef
  read_verilog $design
  link_design action_pipeline
}
read_sdc constraints/action_pipeline.sdc

# wire estimates
# clock nets are estimated on M6, where the tree runs (M6 and M7), instead of the
# platform's average of 51 ohm/um. on M6 and M7 the tile clock pins were reached 60 ps
# sooner than on M4 to M7 at global routing.
source $platform/setRC.tcl
set_wire_rc -clock -layer M6

# cells kept out of repair
# DFFHQx4 has no scan twin and the scan flops are placed by swap only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
