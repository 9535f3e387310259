include = "signoff/stage_tile.limits.toml"
design = "designs/stage_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/stage_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stage_tile.sdc"]

# tile-to-tile hop, with 420 ps outside the tile on each side
[[timing.port]]
name = "*"
input_ns = [0.010, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the tile is tested where it stands, by the top's bench, which holds the staging SRAMs
[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after synthesis and stitched into the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch at the end of each scan chain, open while clk is low, so that the next tile's first scan flop may be clocked up to half a period late in shift without a hold race"

# the routed tile after the ECO stage; -D picks an earlier database while it runs
[vars]
layout_odb = "build/stage_tile/13_eco.odb"
layout_gds = "build/stage_tile/stage_tile.gds"

# the tile alone, from its ports
[[extra_bench]]
top = "stage_tile_tb"
files = ["tb/pipeline_model.sv", "tb/stage_tile_tb.sv"]
plusargs = ["+test=directed", "+test=reset", "+test=random"]

# views handed to chip integration, copied by flow/views.sh with a first comment line
[[rebuilt]]
committed = "views/stage_tile.lef"
built = "build/stage_tile/stage_tile.lef"

[[rebuilt]]
committed = "views/stage_tile_slow.lib"
built = "build/stage_tile/stage_tile_slow.lib"

[[rebuilt]]
committed = "views/stage_tile_typical.lib"
built = "build/stage_tile/stage_tile_typical.lib"

[[rebuilt]]
committed = "views/stage_tile_fast.lib"
built = "build/stage_tile/stage_tile_fast.lib"

[files]
synth = "build/stage_tile/1_synth.v"
odb = "$layout_odb"
gds = "$layout_gds"
