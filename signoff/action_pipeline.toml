include = "signoff/action_pipeline.limits.toml"
design = "design.json"

patience = 3

[vars]
tile_views = "build/stage_tile"

[[mode]]
name = "func"
sdc = ["constraints/action_pipeline.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/action_pipeline.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/action_pipeline.sdc"]

# port budgets that the specification's limits leave to the implementation
[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 45.0]
load_ff = 5.0

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 5.0]
load_ff = 5.0

# scan capture keeps the functional budgets at the scan clock
[[timing.port]]
name = ["hdr_in_*", "axi_phase"]
modes = ["shift"]
input_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hdr_out_*"
modes = ["shift"]
output_ns = [0.0, 0.375]
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*", "update_irq"]
modes = ["shift"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "stage_tile"
lef = "$tile_views/stage_tile.lef"
gds = "$tile_views/stage_tile.gds"
report = "$tile_views/signoff/report.json"
lib = { slow = "$tile_views/stage_tile_slow.lib", typical = "$tile_views/stage_tile_typical.lib", fast = "$tile_views/stage_tile_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "mbist"]
reason = "asserted asynchronously at an outside pin and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in test mode each synchronized reset is driven from its port through the bypass mux, so that the tester controls it"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, taken directly at the asynchronous clear of the TAP flops. The specification requires it to rise while tck is low and at least 10 ns before the next rising edge"

# core and TCK
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start*"]
to = ["u_memory_bist.start_synchronizer.stage1*"]
reason = "BIST start bit, from the TAP's control register into a two-stage synchronizer on the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_tap.select*"]
reason = "SRAM select, held stable by the tester while start is 1 and taken only on the synchronized rising edge of start"

[[crossing]]
scheme = "synchroniser"
from = ["u_memory_bist.done*"]
reason = "BIST done bits, into two-stage synchronizers on tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_memory_bist.pass*"]
reason = "BIST pass bits, into two-stage synchronizers on tck beside those of done. The core changes pass only while done has been 0 for two core cycles and sets done two cycles after pass, so a tck edge that samples done at 1 samples the run's pass"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of both response codes is always 0 (interface specification, Address map)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is 32 bits wide and address bits 1 and 0 are ignored (interface specification, Address map)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where a chain passes from AXI flops to core flops, open while the AXI clock is low, because in test mode the AXI flops are clocked through the clock unit's gate, on a tree of their own"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched into the chains after placement, and the chains then reach each tile's scan_in from the top's flops or the previous tile. inside a tile scan_in reaches only SI pins, which scan_en = 0 deselects, so the tiles' scan_in pins are held too"

# committed views of the top, compared with each build
[[rebuilt]]
committed = "views/action_pipeline.lef"
built = "build/action_pipeline/action_pipeline.lef"

[[rebuilt]]
committed = "views/action_pipeline_slow.lib"
built = "build/action_pipeline/action_pipeline_slow.lib"

[[rebuilt]]
committed = "views/action_pipeline_typical.lib"
built = "build/action_pipeline/action_pipeline_typical.lib"

[[rebuilt]]
committed = "views/action_pipeline_fast.lib"
built = "build/action_pipeline/action_pipeline_fast.lib"

# supply bumps
# 16 um pads on a 50 um grid from (25 um, 25 um), VDD where the column and row numbers
# add up to an even number and VSS elsewhere. each pad is fed at eight points, 2 um apart
# in y, on each M9 strap of its net within 8 um of its centre (two or three straps at the
# 6 um pitch), since the pad meets the strap over its whole height. make
# top-power-sources writes this table from the grid, and a larger die adds bumps to it.
[power]
sources.VDD = [
  ["M9", 22.5, 18.0], ["M9", 22.5, 20.0], ["M9", 22.5, 22.0], ["M9", 22.5, 24.0], ["M9", 22.5, 26.0], ["M9", 22.5, 28.0], ["M9", 22.5, 30.0], ["M9", 22.5, 32.0], ["M9", 28.5, 18.0], ["M9", 28.5, 20.0], ["M9", 28.5, 22.0], ["M9", 28.5, 24.0], ["M9", 28.5, 26.0], ["M9", 28.5, 28.0], ["M9", 28.5, 30.0], ["M9", 28.5, 32.0],
  ["M9", 118.5, 18.0], ["M9", 118.5, 20.0], ["M9", 118.5, 22.0], ["M9", 118.5, 24.0], ["M9", 118.5, 26.0], ["M9", 118.5, 28.0], ["M9", 118.5, 30.0], ["M9", 118.5, 32.0], ["M9", 124.5, 18.0], ["M9", 124.5, 20.0], ["M9", 124.5, 22.0], ["M9", 124.5, 24.0], ["M9", 124.5, 26.0], ["M9", 124.5, 28.0], ["M9", 124.5, 30.0], ["M9", 124.5, 32.0], ["M9", 130.5, 18.0], ["M9", 130.5, 20.0], ["M9", 130.5, 22.0], ["M9", 130.5, 24.0], ["M9", 130.5, 26.0], ["M9", 130.5, 28.0], ["M9", 130.5, 30.0], ["M9", 130.5, 32.0],
  ["M9", 220.5, 18.0], ["M9", 220.5, 20.0], ["M9", 220.5, 22.0], ["M9", 220.5, 24.0], ["M9", 220.5, 26.0], ["M9", 220.5, 28.0], ["M9", 220.5, 30.0], ["M9", 220.5, 32.0], ["M9", 226.5, 18.0], ["M9", 226.5, 20.0], ["M9", 226.5, 22.0], ["M9", 226.5, 24.0], ["M9", 226.5, 26.0], ["M9", 226.5, 28.0], ["M9", 226.5, 30.0], ["M9", 226.5, 32.0], ["M9", 232.5, 18.0], ["M9", 232.5, 20.0], ["M9", 232.5, 22.0], ["M9", 232.5, 24.0], ["M9", 232.5, 26.0], ["M9", 232.5, 28.0], ["M9", 232.5, 30.0], ["M9", 232.5, 32.0],
  ["M9", 322.5, 18.0], ["M9", 322.5, 20.0], ["M9", 322.5, 22.0], ["M9", 322.5, 24.0], ["M9", 322.5, 26.0], ["M9", 322.5, 28.0], ["M9", 322.5, 30.0], ["M9", 322.5, 32.0], ["M9", 328.5, 18.0], ["M9", 328.5, 20.0], ["M9", 328.5, 22.0], ["M9", 328.5, 24.0], ["M9", 328.5, 26.0], ["M9", 328.5, 28.0], ["M9", 328.5, 30.0], ["M9", 328.5, 32.0],
  ["M9", 418.5, 18.0], ["M9", 418.5, 20.0], ["M9", 418.5, 22.0], ["M9", 418.5, 24.0], ["M9", 418.5, 26.0], ["M9", 418.5, 28.0], ["M9", 418.5, 30.0], ["M9", 418.5, 32.0], ["M9", 424.5, 18.0], ["M9", 424.5, 20.0], ["M9", 424.5, 22.0], ["M9", 424.5, 24.0], ["M9", 424.5, 26.0], ["M9", 424.5, 28.0], ["M9", 424.5, 30.0], ["M9", 424.5, 32.0], ["M9", 430.5, 18.0], ["M9", 430.5, 20.0], ["M9", 430.5, 22.0], ["M9", 430.5, 24.0], ["M9", 430.5, 26.0], ["M9", 430.5, 28.0], ["M9", 430.5, 30.0], ["M9", 430.5, 32.0],
  ["M9", 520.5, 18.0], ["M9", 520.5, 20.0], ["M9", 520.5, 22.0], ["M9", 520.5, 24.0], ["M9", 520.5, 26.0], ["M9", 520.5, 28.0], ["M9", 520.5, 30.0], ["M9", 520.5, 32.0], ["M9", 526.5, 18.0], ["M9", 526.5, 20.0], ["M9", 526.5, 22.0], ["M9", 526.5, 24.0], ["M9", 526.5, 26.0], ["M9", 526.5, 28.0], ["M9", 526.5, 30.0], ["M9", 526.5, 32.0], ["M9", 532.5, 18.0], ["M9", 532.5, 20.0], ["M9", 532.5, 22.0], ["M9", 532.5, 24.0], ["M9", 532.5, 26.0], ["M9", 532.5, 28.0], ["M9", 532.5, 30.0], ["M9", 532.5, 32.0],
  ["M9", 70.5, 68.0], ["M9", 70.5, 70.0], ["M9", 70.5, 72.0], ["M9", 70.5, 74.0], ["M9", 70.5, 76.0], ["M9", 70.5, 78.0], ["M9", 70.5, 80.0], ["M9", 70.5, 82.0], ["M9", 76.5, 68.0], ["M9", 76.5, 70.0], ["M9", 76.5, 72.0], ["M9", 76.5, 74.0], ["M9", 76.5, 76.0], ["M9", 76.5, 78.0], ["M9", 76.5, 80.0], ["M9", 76.5, 82.0], ["M9", 82.5, 68.0], ["M9", 82.5, 70.0], ["M9", 82.5, 72.0], ["M9", 82.5, 74.0], ["M9", 82.5, 76.0], ["M9", 82.5, 78.0], ["M9", 82.5, 80.0], ["M9", 82.5, 82.0],
  ["M9", 172.5, 68.0], ["M9", 172.5, 70.0], ["M9", 172.5, 72.0], ["M9", 172.5, 74.0], ["M9", 172.5, 76.0], ["M9", 172.5, 78.0], ["M9", 172.5, 80.0], ["M9", 172.5, 82.0], ["M9", 178.5, 68.0], ["M9", 178.5, 70.0], ["M9", 178.5, 72.0], ["M9", 178.5, 74.0], ["M9", 178.5, 76.0], ["M9", 178.5, 78.0], ["M9", 178.5, 80.0], ["M9", 178.5, 82.0],
  ["M9", 268.5, 68.0], ["M9", 268.5, 70.0], ["M9", 268.5, 72.0], ["M9", 268.5, 74.0], ["M9", 268.5, 76.0], ["M9", 268.5, 78.0], ["M9", 268.5, 80.0], ["M9", 268.5, 82.0], ["M9", 274.5, 68.0], ["M9", 274.5, 70.0], ["M9", 274.5, 72.0], ["M9", 274.5, 74.0], ["M9", 274.5, 76.0], ["M9", 274.5, 78.0], ["M9", 274.5, 80.0], ["M9", 274.5, 82.0], ["M9", 280.5, 68.0], ["M9", 280.5, 70.0], ["M9", 280.5, 72.0], ["M9", 280.5, 74.0], ["M9", 280.5, 76.0], ["M9", 280.5, 78.0], ["M9", 280.5, 80.0], ["M9", 280.5, 82.0],
  ["M9", 370.5, 68.0], ["M9", 370.5, 70.0], ["M9", 370.5, 72.0], ["M9", 370.5, 74.0], ["M9", 370.5, 76.0], ["M9", 370.5, 78.0], ["M9", 370.5, 80.0], ["M9", 370.5, 82.0], ["M9", 376.5, 68.0], ["M9", 376.5, 70.0], ["M9", 376.5, 72.0], ["M9", 376.5, 74.0], ["M9", 376.5, 76.0], ["M9", 376.5, 78.0], ["M9", 376.5, 80.0], ["M9", 376.5, 82.0], ["M9", 382.5, 68.0], ["M9", 382.5, 70.0], ["M9", 382.5, 72.0], ["M9", 382.5, 74.0], ["M9", 382.5, 76.0], ["M9", 382.5, 78.0], ["M9", 382.5, 80.0], ["M9", 382.5, 82.0],
  ["M9", 472.5, 68.0], ["M9", 472.5, 70.0], ["M9", 472.5, 72.0], ["M9", 472.5, 74.0], ["M9", 472.5, 76.0], ["M9", 472.5, 78.0], ["M9", 472.5, 80.0], ["M9", 472.5, 82.0], ["M9", 478.5, 68.0], ["M9", 478.5, 70.0], ["M9", 478.5, 72.0], ["M9", 478.5, 74.0], ["M9", 478.5, 76.0], ["M9", 478.5, 78.0], ["M9", 478.5, 80.0], ["M9", 478.5, 82.0],
  ["M9", 22.5, 118.0], ["M9", 22.5, 120.0], ["M9", 22.5, 122.0], ["M9", 22.5, 124.0], ["M9", 22.5, 126.0], ["M9", 22.5, 128.0], ["M9", 22.5, 130.0], ["M9", 28.5, 118.0], ["M9", 28.5, 120.0], ["M9", 28.5, 122.0], ["M9", 28.5, 124.0], ["M9", 28.5, 126.0], ["M9", 28.5, 128.0], ["M9", 28.5, 130.0],
  ["M9", 118.5, 118.0], ["M9", 118.5, 120.0], ["M9", 118.5, 122.0], ["M9", 118.5, 124.0], ["M9", 118.5, 126.0], ["M9", 118.5, 128.0], ["M9", 118.5, 130.0], ["M9", 124.5, 118.0], ["M9", 124.5, 120.0], ["M9", 124.5, 122.0], ["M9", 124.5, 124.0], ["M9", 124.5, 126.0], ["M9", 124.5, 128.0], ["M9", 124.5, 130.0], ["M9", 130.5, 118.0], ["M9", 130.5, 120.0], ["M9", 130.5, 122.0], ["M9", 130.5, 124.0], ["M9", 130.5, 126.0], ["M9", 130.5, 128.0], ["M9", 130.5, 130.0],
  ["M9", 220.5, 118.0], ["M9", 220.5, 120.0], ["M9", 220.5, 122.0], ["M9", 220.5, 124.0], ["M9", 220.5, 126.0], ["M9", 220.5, 128.0], ["M9", 220.5, 130.0], ["M9", 226.5, 118.0], ["M9", 226.5, 120.0], ["M9", 226.5, 122.0], ["M9", 226.5, 124.0], ["M9", 226.5, 126.0], ["M9", 226.5, 128.0], ["M9", 226.5, 130.0], ["M9", 232.5, 118.0], ["M9", 232.5, 120.0], ["M9", 232.5, 122.0], ["M9", 232.5, 124.0], ["M9", 232.5, 126.0], ["M9", 232.5, 128.0], ["M9", 232.5, 130.0],
  ["M9", 322.5, 118.0], ["M9", 322.5, 120.0], ["M9", 322.5, 122.0], ["M9", 322.5, 124.0], ["M9", 322.5, 126.0], ["M9", 322.5, 128.0], ["M9", 322.5, 130.0], ["M9", 328.5, 118.0], ["M9", 328.5, 120.0], ["M9", 328.5, 122.0], ["M9", 328.5, 124.0], ["M9", 328.5, 126.0], ["M9", 328.5, 128.0], ["M9", 328.5, 130.0],
  ["M9", 418.5, 118.0], ["M9", 418.5, 120.0], ["M9", 418.5, 122.0], ["M9", 418.5, 124.0], ["M9", 418.5, 126.0], ["M9", 418.5, 128.0], ["M9", 418.5, 130.0], ["M9", 424.5, 118.0], ["M9", 424.5, 120.0], ["M9", 424.5, 122.0], ["M9", 424.5, 124.0], ["M9", 424.5, 126.0], ["M9", 424.5, 128.0], ["M9", 424.5, 130.0], ["M9", 430.5, 118.0], ["M9", 430.5, 120.0], ["M9", 430.5, 122.0], ["M9", 430.5, 124.0], ["M9", 430.5, 126.0], ["M9", 430.5, 128.0], ["M9", 430.5, 130.0],
  ["M9", 520.5, 118.0], ["M9", 520.5, 120.0], ["M9", 520.5, 122.0], ["M9", 520.5, 124.0], ["M9", 520.5, 126.0], ["M9", 520.5, 128.0], ["M9", 520.5, 130.0], ["M9", 526.5, 118.0], ["M9", 526.5, 120.0], ["M9", 526.5, 122.0], ["M9", 526.5, 124.0], ["M9", 526.5, 126.0], ["M9", 526.5, 128.0], ["M9", 526.5, 130.0], ["M9", 532.5, 118.0], ["M9", 532.5, 120.0], ["M9", 532.5, 122.0], ["M9", 532.5, 124.0], ["M9", 532.5, 126.0], ["M9", 532.5, 128.0], ["M9", 532.5, 130.0],
]
sources.VSS = [
  ["M9", 67.5, 18.0], ["M9", 67.5, 20.0], ["M9", 67.5, 22.0], ["M9", 67.5, 24.0], ["M9", 67.5, 26.0], ["M9", 67.5, 28.0], ["M9", 67.5, 30.0], ["M9", 67.5, 32.0], ["M9", 73.5, 18.0], ["M9", 73.5, 20.0], ["M9", 73.5, 22.0], ["M9", 73.5, 24.0], ["M9", 73.5, 26.0], ["M9", 73.5, 28.0], ["M9", 73.5, 30.0], ["M9", 73.5, 32.0], ["M9", 79.5, 18.0], ["M9", 79.5, 20.0], ["M9", 79.5, 22.0], ["M9", 79.5, 24.0], ["M9", 79.5, 26.0], ["M9", 79.5, 28.0], ["M9", 79.5, 30.0], ["M9", 79.5, 32.0],
  ["M9", 169.5, 18.0], ["M9", 169.5, 20.0], ["M9", 169.5, 22.0], ["M9", 169.5, 24.0], ["M9", 169.5, 26.0], ["M9", 169.5, 28.0], ["M9", 169.5, 30.0], ["M9", 169.5, 32.0], ["M9", 175.5, 18.0], ["M9", 175.5, 20.0], ["M9", 175.5, 22.0], ["M9", 175.5, 24.0], ["M9", 175.5, 26.0], ["M9", 175.5, 28.0], ["M9", 175.5, 30.0], ["M9", 175.5, 32.0], ["M9", 181.5, 18.0], ["M9", 181.5, 20.0], ["M9", 181.5, 22.0], ["M9", 181.5, 24.0], ["M9", 181.5, 26.0], ["M9", 181.5, 28.0], ["M9", 181.5, 30.0], ["M9", 181.5, 32.0],
  ["M9", 271.5, 18.0], ["M9", 271.5, 20.0], ["M9", 271.5, 22.0], ["M9", 271.5, 24.0], ["M9", 271.5, 26.0], ["M9", 271.5, 28.0], ["M9", 271.5, 30.0], ["M9", 271.5, 32.0], ["M9", 277.5, 18.0], ["M9", 277.5, 20.0], ["M9", 277.5, 22.0], ["M9", 277.5, 24.0], ["M9", 277.5, 26.0], ["M9", 277.5, 28.0], ["M9", 277.5, 30.0], ["M9", 277.5, 32.0],
  ["M9", 367.5, 18.0], ["M9", 367.5, 20.0], ["M9", 367.5, 22.0], ["M9", 367.5, 24.0], ["M9", 367.5, 26.0], ["M9", 367.5, 28.0], ["M9", 367.5, 30.0], ["M9", 367.5, 32.0], ["M9", 373.5, 18.0], ["M9", 373.5, 20.0], ["M9", 373.5, 22.0], ["M9", 373.5, 24.0], ["M9", 373.5, 26.0], ["M9", 373.5, 28.0], ["M9", 373.5, 30.0], ["M9", 373.5, 32.0], ["M9", 379.5, 18.0], ["M9", 379.5, 20.0], ["M9", 379.5, 22.0], ["M9", 379.5, 24.0], ["M9", 379.5, 26.0], ["M9", 379.5, 28.0], ["M9", 379.5, 30.0], ["M9", 379.5, 32.0],
  ["M9", 469.5, 18.0], ["M9", 469.5, 20.0], ["M9", 469.5, 22.0], ["M9", 469.5, 24.0], ["M9", 469.5, 26.0], ["M9", 469.5, 28.0], ["M9", 469.5, 30.0], ["M9", 469.5, 32.0], ["M9", 475.5, 18.0], ["M9", 475.5, 20.0], ["M9", 475.5, 22.0], ["M9", 475.5, 24.0], ["M9", 475.5, 26.0], ["M9", 475.5, 28.0], ["M9", 475.5, 30.0], ["M9", 475.5, 32.0], ["M9", 481.5, 18.0], ["M9", 481.5, 20.0], ["M9", 481.5, 22.0], ["M9", 481.5, 24.0], ["M9", 481.5, 26.0], ["M9", 481.5, 28.0], ["M9", 481.5, 30.0], ["M9", 481.5, 32.0],
  ["M9", 19.5, 68.0], ["M9", 19.5, 70.0], ["M9", 19.5, 72.0], ["M9", 19.5, 74.0], ["M9", 19.5, 76.0], ["M9", 19.5, 78.0], ["M9", 19.5, 80.0], ["M9", 19.5, 82.0], ["M9", 25.5, 68.0], ["M9", 25.5, 70.0], ["M9", 25.5, 72.0], ["M9", 25.5, 74.0], ["M9", 25.5, 76.0], ["M9", 25.5, 78.0], ["M9", 25.5, 80.0], ["M9", 25.5, 82.0], ["M9", 31.5, 68.0], ["M9", 31.5, 70.0], ["M9", 31.5, 72.0], ["M9", 31.5, 74.0], ["M9", 31.5, 76.0], ["M9", 31.5, 78.0], ["M9", 31.5, 80.0], ["M9", 31.5, 82.0],
  ["M9", 121.5, 68.0], ["M9", 121.5, 70.0], ["M9", 121.5, 72.0], ["M9", 121.5, 74.0], ["M9", 121.5, 76.0], ["M9", 121.5, 78.0], ["M9", 121.5, 80.0], ["M9", 121.5, 82.0], ["M9", 127.5, 68.0], ["M9", 127.5, 70.0], ["M9", 127.5, 72.0], ["M9", 127.5, 74.0], ["M9", 127.5, 76.0], ["M9", 127.5, 78.0], ["M9", 127.5, 80.0], ["M9", 127.5, 82.0],
  ["M9", 217.5, 68.0], ["M9", 217.5, 70.0], ["M9", 217.5, 72.0], ["M9", 217.5, 74.0], ["M9", 217.5, 76.0], ["M9", 217.5, 78.0], ["M9", 217.5, 80.0], ["M9", 217.5, 82.0], ["M9", 223.5, 68.0], ["M9", 223.5, 70.0], ["M9", 223.5, 72.0], ["M9", 223.5, 74.0], ["M9", 223.5, 76.0], ["M9", 223.5, 78.0], ["M9", 223.5, 80.0], ["M9", 223.5, 82.0], ["M9", 229.5, 68.0], ["M9", 229.5, 70.0], ["M9", 229.5, 72.0], ["M9", 229.5, 74.0], ["M9", 229.5, 76.0], ["M9", 229.5, 78.0], ["M9", 229.5, 80.0], ["M9", 229.5, 82.0],
  ["M9", 319.5, 68.0], ["M9", 319.5, 70.0], ["M9", 319.5, 72.0], ["M9", 319.5, 74.0], ["M9", 319.5, 76.0], ["M9", 319.5, 78.0], ["M9", 319.5, 80.0], ["M9", 319.5, 82.0], ["M9", 325.5, 68.0], ["M9", 325.5, 70.0], ["M9", 325.5, 72.0], ["M9", 325.5, 74.0], ["M9", 325.5, 76.0], ["M9", 325.5, 78.0], ["M9", 325.5, 80.0], ["M9", 325.5, 82.0], ["M9", 331.5, 68.0], ["M9", 331.5, 70.0], ["M9", 331.5, 72.0], ["M9", 331.5, 74.0], ["M9", 331.5, 76.0], ["M9", 331.5, 78.0], ["M9", 331.5, 80.0], ["M9", 331.5, 82.0],
  ["M9", 421.5, 68.0], ["M9", 421.5, 70.0], ["M9", 421.5, 72.0], ["M9", 421.5, 74.0], ["M9", 421.5, 76.0], ["M9", 421.5, 78.0], ["M9", 421.5, 80.0], ["M9", 421.5, 82.0], ["M9", 427.5, 68.0], ["M9", 427.5, 70.0], ["M9", 427.5, 72.0], ["M9", 427.5, 74.0], ["M9", 427.5, 76.0], ["M9", 427.5, 78.0], ["M9", 427.5, 80.0], ["M9", 427.5, 82.0],
  ["M9", 517.5, 68.0], ["M9", 517.5, 70.0], ["M9", 517.5, 72.0], ["M9", 517.5, 74.0], ["M9", 517.5, 76.0], ["M9", 517.5, 78.0], ["M9", 517.5, 80.0], ["M9", 517.5, 82.0], ["M9", 523.5, 68.0], ["M9", 523.5, 70.0], ["M9", 523.5, 72.0], ["M9", 523.5, 74.0], ["M9", 523.5, 76.0], ["M9", 523.5, 78.0], ["M9", 523.5, 80.0], ["M9", 523.5, 82.0], ["M9", 529.5, 68.0], ["M9", 529.5, 70.0], ["M9", 529.5, 72.0], ["M9", 529.5, 74.0], ["M9", 529.5, 76.0], ["M9", 529.5, 78.0], ["M9", 529.5, 80.0], ["M9", 529.5, 82.0],
  ["M9", 67.5, 118.0], ["M9", 67.5, 120.0], ["M9", 67.5, 122.0], ["M9", 67.5, 124.0], ["M9", 67.5, 126.0], ["M9", 67.5, 128.0], ["M9", 67.5, 130.0], ["M9", 73.5, 118.0], ["M9", 73.5, 120.0], ["M9", 73.5, 122.0], ["M9", 73.5, 124.0], ["M9", 73.5, 126.0], ["M9", 73.5, 128.0], ["M9", 73.5, 130.0], ["M9", 79.5, 118.0], ["M9", 79.5, 120.0], ["M9", 79.5, 122.0], ["M9", 79.5, 124.0], ["M9", 79.5, 126.0], ["M9", 79.5, 128.0], ["M9", 79.5, 130.0],
  ["M9", 169.5, 118.0], ["M9", 169.5, 120.0], ["M9", 169.5, 122.0], ["M9", 169.5, 124.0], ["M9", 169.5, 126.0], ["M9", 169.5, 128.0], ["M9", 169.5, 130.0], ["M9", 175.5, 118.0], ["M9", 175.5, 120.0], ["M9", 175.5, 122.0], ["M9", 175.5, 124.0], ["M9", 175.5, 126.0], ["M9", 175.5, 128.0], ["M9", 175.5, 130.0], ["M9", 181.5, 118.0], ["M9", 181.5, 120.0], ["M9", 181.5, 122.0], ["M9", 181.5, 124.0], ["M9", 181.5, 126.0], ["M9", 181.5, 128.0], ["M9", 181.5, 130.0],
  ["M9", 271.5, 118.0], ["M9", 271.5, 120.0], ["M9", 271.5, 122.0], ["M9", 271.5, 124.0], ["M9", 271.5, 126.0], ["M9", 271.5, 128.0], ["M9", 271.5, 130.0], ["M9", 277.5, 118.0], ["M9", 277.5, 120.0], ["M9", 277.5, 122.0], ["M9", 277.5, 124.0], ["M9", 277.5, 126.0], ["M9", 277.5, 128.0], ["M9", 277.5, 130.0],
  ["M9", 367.5, 118.0], ["M9", 367.5, 120.0], ["M9", 367.5, 122.0], ["M9", 367.5, 124.0], ["M9", 367.5, 126.0], ["M9", 367.5, 128.0], ["M9", 367.5, 130.0], ["M9", 373.5, 118.0], ["M9", 373.5, 120.0], ["M9", 373.5, 122.0], ["M9", 373.5, 124.0], ["M9", 373.5, 126.0], ["M9", 373.5, 128.0], ["M9", 373.5, 130.0], ["M9", 379.5, 118.0], ["M9", 379.5, 120.0], ["M9", 379.5, 122.0], ["M9", 379.5, 124.0], ["M9", 379.5, 126.0], ["M9", 379.5, 128.0], ["M9", 379.5, 130.0],
  ["M9", 469.5, 118.0], ["M9", 469.5, 120.0], ["M9", 469.5, 122.0], ["M9", 469.5, 124.0], ["M9", 469.5, 126.0], ["M9", 469.5, 128.0], ["M9", 469.5, 130.0], ["M9", 475.5, 118.0], ["M9", 475.5, 120.0], ["M9", 475.5, 122.0], ["M9", 475.5, 124.0], ["M9", 475.5, 126.0], ["M9", 475.5, 128.0], ["M9", 475.5, 130.0], ["M9", 481.5, 118.0], ["M9", 481.5, 120.0], ["M9", 481.5, 122.0], ["M9", 481.5, 124.0], ["M9", 481.5, 126.0], ["M9", 481.5, 128.0], ["M9", 481.5, 130.0],
]

[files]
synth = "build/action_pipeline/1_synth.v"
odb = "build/action_pipeline/action_pipeline.odb"
gds = "build/action_pipeline/action_pipeline.gds"
