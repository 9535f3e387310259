# kit libraries at one corner (SS, TT or FF)
# every threshold flavor is read, since repair may use any of them. the staging SRAM has
# a typical view only, which the constraints derate. the sequential cells are the top
# flow's copies, whose clock gates have no condition on their CLK to GCLK arc.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_ OA_ SIMPLE_ INVBUF_} {
    foreach library [glob $libraries/asap7sc7p5t_$group${flavor}_${corner}_nldm_2{11120,20122}.lib*] {
      read_liberty $library
    }
  }
  set library build/liberty/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  if {![file exists $library]} {
    puts "FAIL: missing $library"
    exit 1
  }
  read_liberty $library
}
read_liberty $libraries/fakeram7_256x32.lib
