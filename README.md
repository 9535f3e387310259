# Hessle-PUU action pipeline

The action pipeline applies a per-tenant program of container moves and 16-bit ALU
operations to every header vector of a 12.8 Tb/s switch pipeline, one vector per core
cycle at 1.2 GHz, and replaces one tenant's program without disturbing any packet in
flight. It is built in ASAP7 in two levels: `stage_tile` (an image select, a 24 x 24
container crossbar and 24 ALUs, with active and shadow images for four tenants) is
hardened once and placed eight times, and `action_pipeline` holds the tiles, an AXI4-Lite
image loader with two 256 x 32 staging SRAMs, the drain tracker, memory BIST and a TAP.

![routed top](runs/action_pipeline_routed.png)

## Release

The current release is 1.2: release 1.1 with four defects at the block's ports repaired,
in the TAP's update edge, the AXI port's reset, MBIST_STATUS and the AXI clock (release
notes, Release 1.2). The tile is that of release 1.1, and the block's outline, pins and
bump map are those of release 1.0.

Both levels give **SIGNOFF PASS** on the RTL of release 1.2 against the locked limits:
`stage_tile` with 29 checks and `action_pipeline` with 31, `lock`, `rebuilt` 4 of 4,
`record` and (at the top) `levels` among them, and `signoff/pending` is empty (runs record
signoff-repair-1). Every own script passes on the same final files. These runs were made
in the working tree of commit 37ad59c on a build folder that started empty, stage by stage
rather than as one `make signoff`; no clean clone of this release has been run through
`make signoff` (Open items).

The changes, figures and sign-off runs of each release, 1.0 and 1.1 included, are in the
release notes ([doc/release.rst](doc/release.rst)). What the chip team needs to place the
block is in the integration notes ([doc/integration.rst](doc/integration.rst)), and when
the RTL may change is set in the plan (section RTL freeze).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 1 packet per cycle | 1.0 | bench `test=workload` |
| Latency | at most 45 cycles, 5 a tile | 34, 4 a tile | bench `test=workload` |
| Core clock, tile | 0.833 ns, every mode, SS to FF, 5% OCV | setup +3.5 ps, hold +8.6 ps (sign-off) | tile-route-5 |
| Core clock, top | 0.833 ns, every mode, SS to FF, 5% OCV | setup +84.6 ps, hold +10.0 ps, `shift` hold among them (sign-off, estimate) | top-route-10 |
| Flat timing across the hierarchy | register to register, every mode | setup +3.5 ps at SS, hold +8.6 ps at FF | own script, signoff-repair-1 |
| Insertion delay | at most 595 ps | 547.9 ps at SS, 384.5 ps at FF (flat) | own script, signoff-repair-1 |
| Skew | at most 100 ps across the hierarchy | 90.4 ps at SS, 69.7 ps at FF (flat) | own script, signoff-repair-1 |
| Tile outline | 2:1, 52%, at most 7,100 um2 | 118.8 x 59.4 um (7,057 um2), 55.7% after the ECO | tile-route-5 |
| Block outline | at most 73,000 um2 | 552.96 x 130.95 um (72,410 um2) | top-route-10 |
| Cells | tile about 25,000, top about 14,000, 214,000 in all; at most 1.5 times the plan after synthesis (sign-off) | tile 22,840 synthesized (25,599 placed), top 3,761 (6,900 placed), 211,692 instances in all | tile-route-5, top-route-10 |
| SLVT | at most 35% of instances | 1.6% of 211,692 (the clock trees) | own script, signoff-repair-1 |
| Full-load power | at most 150.5 mW (release 1.1) | 152.81 mW at TT (estimate), **missed** | own script, signoff-repair-1 |
| Idle power | at most 15% of full load | 5.8% (8.9 of 152.8 mW at TT, estimate) | own script, signoff-repair-1 |
| Quarter-load power | at most 40% of full load | 27.6% (42.1 mW, estimate) | own script, signoff-repair-1 |
| IR drop, tile | 0.6% at full load | 0.388% VDD, 0.422% VSS (sign-off) | signoff-repair-1 |
| IR drop, top | 1.8% at full load | 1.585% VDD, 1.722% VSS (sign-off, estimate) | top-route-10 |
| IR drop, bump to cell | 3% at 1.25 times full load | top cells 1.72% (VDD) and 1.76% (VSS), tile cells 0.79% and 0.86% at 1.25 times | own script, signoff-repair-1 |
| Clock pin slew | 60 ps at TT | tile 42.6 ps, top 46.4 ps (sign-off) | tile-route-5, top-route-10 |
| Data slew | 320 ps | tile 297.4 ps at SS, top 205.0 ps (sign-off) | tile-route-5, top-route-10 |
| Scan | 16 chains through the tiles | all 16 shift (2,032 to 2,040 flops each) and capture (32,532 flops) | own script, signoff-repair-1 |
| Memory BIST | both SRAMs pass March C-, a planted fault fails its SRAM only | both pass; each fault fails its own SRAM only | own script, signoff-repair-1 |

Figures marked as estimates rest on the staging SRAM's typical-only view (derated by 10%
for timing) or on its assumed 2 mW while enabled, and every figure of the top rests on the
tile's abstract and timing views. The own scripts of release 1.2 ran on the final files
of the tile (the layout of tile-route-5, rebuilt) and of top-route-10 (signoff-repair-1).
Records of the runs are in [runs/runs.rst](runs/runs.rst), and the sign-off figures of the
recorded runs in [runs/signoff.csv](runs/signoff.csv).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | test inputs that the project writes |
| `model/` | Murphi models of the program update (`make model`, outside CI) |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | synthesis settings and the OpenROAD stages of each level, and the view and manifest scripts |
| `signoff/` | sign-off configurations, locked limits, open items and the own scripts |
| `views/` | generated abstracts and timing views of both levels, and the manifest of every hand-off view |
| `doc/` | the plan, the interface specification, the integration notes, the review table and the release notes |
| `runs/` | the runs table, run records, sign-off figures and layout pictures |

## Building and testing

The project needs the installed chip tools: OpenROAD and OpenROAD-flow-scripts (with the
ASAP7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3,
ImageMagick (for the layout pictures) and the sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` counts as signed off.

| Command | Does |
|---|---|
| `make` | both levels to their hand-off views: GDS, netlists, parasitics at SS, TT and FF, and the abstract and timing views of both levels under `build/` |
| `make tile-place`, `make top-place` | each level through detailed placement, one database a stage |
| `make tile-views`, `make top-gds`, `make top-abstract` | each level through clock tree, routing, ECO, final files, GDS and views |
| `make views` | copies the built abstracts and timing views into `views/` |
| `make manifest`, `make manifest-check` | records the sha256 of every hand-off view in `views/manifest.csv`, and checks the built views against it |
| `make signoff` | both levels from the netlist to GDS, the sign-off command on both, the own scripts and the manifest check; the views of both levels came out 4.4 hours after the start on 15 cores (signoff-clean-3, release 1.1), 1.8 of them in the tile's detailed routing, and the own scripts and manifest check took 53 minutes more. `SIGNOFF_FLAGS=--release` or `--record` is passed to the sign-off command |
| `make own-checks` | the project's own scripts in `signoff/scripts/` on the final netlists |
| `make function` | the testbench of both levels through the sign-off tool |
| `make model` | the protocol models (installs rumur if needed) |
| `make ci` | what CI runs |

Every stage runs again only when the content of its inputs, script or settings changes
(`flow/stage.sh`), and its results repeat exactly at the pinned thread counts (4 for
placement, 8 for the tree and routing). The constraints handed off with the views are the
committed files in `constraints/`, which select the mode (`func`, `shift`, `mbist`) from
`SIGNOFF_MODE`. The top's sessions and the own scripts read the kit's sequential cell
libraries through copies under `build/liberty`, from which `flow/top/top.mk` removes the
condition on one CLK-to-GCLK arc of each clock gate, because OpenSTA left the registers
behind the AXI clock's gate unchecked in the shift mode with it. The sign-off command reads
these libraries the same way.

The test command is `bash .ci/run`, which calls `make ci`: the sign-off tool's lock,
design, bench, coverage (90% of lines and branches) and mutant checks for both levels, the
tile flow through placement with its early constraint check and floorplan and placement
checks, and the early check of the synthesized top. It passed (9 steps, 0 failed, 19
minutes) on a fresh clone of commit 88555ba with `build/` linked to an empty folder and
`HOME` empty; the commits after it change documents and run records only.

## Own scripts

These cover what the sign-off command does not measure (`make own-checks`). Each prints
PASS or FAIL, fails on a missing input, and was seen to fail once on a bad input (runs
records own-check-probes and own-check-probes-2).

Every script printed PASS on the final files of release 1.2 (runs record
signoff-repair-1); the figures that `Targets and results` gives are not repeated here.

| Script | Checks | Result, signoff-repair-1 |
|---|---|---|
| `flat-timing` | setup and hold of both netlists with each tile's SPEF, every mode at SS and FF | PASS in `func`, `shift` and `mbist`; `shift` setup +551.5 ps |
| `clock-tree` | insertion delay (595 ps) and skew (100 ps) over every core-clock flop of both levels | PASS over 32,538 flops |
| `vt-mix` | SLVT share of instances (35%) | PASS |
| `scan-enable` | the structure behind the functional modes' false path from the lockup latches | PASS, 139 latches reach 139 SI pins, each SE from `scan_en` |
| `power` | full load, quarter load and idle at TT from bench activity, 2 mW per enabled SRAM, by tile, top and clock network | PASS on idle and quarter load; the full load has no bar in the script (Open items) |
| `ir-map` | static drop of each level at 1.25 times full load, the top fed at its bumps and the tile at the top's M7 straps, and the sum from bump to cell against 3%, with a map of each level | PASS, tile 0.54% VDD and 0.55% VSS against 0.75%, block 1.72% and 1.76% against 2.25% |
| `scan-shift` | a shift through all 16 chains of the final netlists | PASS |
| `scan-capture` | a random load through all 16 chains, one capture, and an unload equal to the captured state of every flop | PASS, 16,010 flops changed by the capture, all unloaded as captured |
| `four-state` | no control output unknown after reset, Icarus | PASS, 0 of 300 idle cycles with an unknown control output, limit 0 |
| `bist-netlist` | IDCODE and BYPASS through the TAP, March C- on both SRAMs, and a stuck-at and a coupling fault planted in each SRAM's model | PASS, IDCODE 0x15A70001 and BYPASS (5 runs) |
| `manifest-check` | every hand-off view rebuilt equals its row in `views/manifest.csv` | PASS, 25 views |

The netlist simulations (scan shift, scan capture, memory BIST, four-state) run without
delays. The cell models come from the kit's Liberty and hold no timing, so the routed
delays (SDF) cannot be annotated in Icarus or Verilator. Port paths in the flat timing run
are reported, not judged: their delays count from the register nearest the mean clock
arrival, which a flat read takes over the tiles' registers as well. Sign-off judges them
on the hierarchical view, as the interface specification sets them.

## Open items and known weaknesses

- Full-load power: 152.81 mW at TT from the own power script (Targets and results),
  over release 1.1's bar of 150.5 mW. No power recovery has been attempted for this miss.
- The block's VSS drop at sign-off leaves the thinnest margin of any limit (Targets and
  results); its worst point is `u_drain_tracker.done[1]` in the spine.
- The block's mean clock arrival is not that of release 1.0, so a chip clock tree
  balanced to release 1.0 must be balanced again (integration notes, Clock arrival).
- Release 1.2 was signed off in the working tree on a build that started empty, stage by
  stage; a clean clone of its commit has not been run through `make signoff`.
- Surviving mutants, by reasoning rather than proof. The sign-off lists three: top draw 11
  resets source bits that are undefined after reset, top draw 29 holds the stamping
  register's data clock gate open (power only), and tile draw 93. Tile draw 93 lets the
  first edge of a tile reset copy the S0 drain bit into S1, and that edge also clears S0
  while S2 is held clear, so the next edge overwrites the copy before anything samples it,
  because the reset stretcher keeps the core reset high for at least 65 cycles. The tile's
  own bench is an extra bench and does not count at a release; the main bench alone
  reaches the mutant and coverage bars of both levels.
- Gaps in the checks of the repair (runs record bench-repair-1): `bist_busy` after a start
  with `tck` stopped is read once, 0.5 us after the update, not to a core-cycle bound; a
  write or read response at a shared edge has no exact check of its own, only the ready
  and interrupt timing; captures around the start of a new run cannot fall inside the
  synchronizer window, because the instruction must change between MBIST_CTRL and
  MBIST_STATUS; and the testbench's TAP model treats MBIST_CTRL as unknown after
  Test-Logic-Reset reached through `tms`, which the specification now defines as cleared.
  The instruction register's falling-edge load is not observable at the ports and has no
  check.
- The tile's routed ECO reroutes every net of a new, larger or moved cell, and the nets
  that the router cut over their own pins (`unroute_split_pins`); a rerouted net can come
  out longer, which a second threshold swap on the extracted parasitics takes back
  (tile-route-5).
- The `flow` mode of both levels' constraints relaxes `test_mode` and `scan_en` (a
  multicycle of 12 core periods, hold at the launch edge) for the flow's repair only. No
  sign-off mode uses it: the shift mode times every path from both ports in one 10 ns scan
  period.
- The top's register trees are aimed 30 ps ahead of the tiles' registers. The final stage
  fails when the hops into tile 0 and out of tile 7 keep less than 10 ps.
- The capture and BIST benches repeat the shift bench's port list of the block, and the
  capture bench's chain reader repeats the one of `scan_chains.tcl`. The `duplicates`
  tool found them, and they were left as they are.
