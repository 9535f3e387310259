TOP_BUILD := build/action_pipeline
TOP_THREADS := 8
TOP_STAGE := NUM_CORES=$(TOP_THREADS) flow/stage.sh
TOP_RTL := $(sort $(wildcard rtl/*.v))
TOP_SDC := constraints/action_pipeline.sdc

# synthesis
# the platform overwrites DONT_USE_CELLS in its own config.mk, so the whole list is given
# here. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_SYNTH := $(TOP_ORFS)/results/asap7/action_pipeline/base/1_2_yosys.v

# floorplan
# the spine holds the top's cells at its own utilization, with the growth at placement
# (taps, port and hold buffers, repair) over the scan-swapped synthesized area, and is
# never narrower than an SRAM with its halos and a column of logic beside it
export TOP_CHANNEL := 10
export TOP_UTURN := 20
export TOP_MACRO_HALO := 2
export TOP_SPINE_UTILIZATION := 40
export TOP_SPINE_MINIMUM := 10
export TOP_GROWTH := 1.25

# placement
export TOP_PLACE_DENSITY := 0.50

# clock tree
# trunk buffers one step apart along the spine and the channel between the rows, a
# driver for each channel's tile clock pins, pads that delay the taps nearest the middle,
# and a chain of small buffers in the spine from which the top's register trees hang.
# every clock cell is SLVT like the tiles' trees: with an RVT chain and register trees the
# top's port registers were balanced at SS but came 75 ps after the tiles' registers at FF
export TOP_CLOCK_STEP := 130
export TOP_CLOCK_TRUNK_CELL := BUFx24_ASAP7_75t_SL
export TOP_CLOCK_DRIVER_CELL := BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_PAD_CELL := BUFx4_ASAP7_75t_SL
export TOP_CLOCK_CHAIN_CELL := BUFx4_ASAP7_75t_SL
export TOP_CLOCK_CHAIN_LENGTH := 24
export TOP_CLOCK_TREE_CELLS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# in top-route-2 the top's registers came 31 ps after the tiles' mean arrival once routed.
# the final stage fails if the hops into tile 0 and out of tile 7 keep less than the
# margin (setup at SS, hold at FF).
export TOP_CLOCK_REGISTER_LEAD := 30
export TOP_HOP_MARGIN := 10
# delay cells that hold repair may use, and its margin in ps. the top takes none: with
# the kit's HB cells at a 10 ps margin, the header inputs' hold buffers took the block's
# worst setup slack from 70.2 to 34.7 ps in the final report. at a margin of 5 ps the
# routed block kept +3.6 ps at sign-off (release 1.0: +3.9), 1.4 ps under the margin that
# repair at global route aimed at (runs record top-route-7), so the margin is 10 ps
export TOP_HOLD_CELLS :=
export TOP_HOLD_MARGIN := 10
TOP_CLOCK_VARS := TOP_MACRO_HALO TOP_CHANNEL TOP_CLOCK_STEP TOP_CLOCK_TRUNK_CELL \
	TOP_CLOCK_DRIVER_CELL TOP_CLOCK_PAD_CELL TOP_CLOCK_CHAIN_CELL TOP_CLOCK_CHAIN_LENGTH \
	TOP_CLOCK_TREE_CELLS TOP_CLOCK_REGISTER_LEAD TOP_HOLD_CELLS TOP_HOLD_MARGIN

# layout
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_TILE_GDS := build/stage_tile/stage_tile.gds
TOP_GDS_INPUTS := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(TOP_TILE_GDS)
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/fakeram7_256x32.lef build/stage_tile/stage_tile.lef

TOP_TILE_VIEWS := build/stage_tile/stage_tile.lef build/stage_tile/stage_tile_slow.lib \
	build/stage_tile/stage_tile_fast.lib

# sequential cells
# the kit's clock gates put a condition on ENA and SE on one of their CLK to GCLK fall
# arcs, and with it OpenSTA leaves the paths into registers behind a gate unchecked where
# the gate is the clock's only way in: the AXI registers in the shift mode. the sign-off
# command reads the arc without the condition, and so do the top's sessions and the own
# scripts, from copies written here.
SEQ_LIBERTY := $(foreach flavor,RVT LVT SLVT,$(foreach corner,SS TT FF, \
	build/liberty/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

build/liberty/%.lib: $(TOP_PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	mv $@.new $@

TOP_SHARED := flow/top/open.tcl $(TOP_SDC) $(TOP_TILE_VIEWS) $(SEQ_LIBERTY)

.PHONY: top-synth top-floorplan top-taps top-power-grid top-pins top-scan-swap \
	top-global-place top-place top-scan-chains top-clock-tree top-global-route \
	top-detail-route top-fill top-eco top-final top-gds top-image top-power-sources \
	top-check top-early top-design top-signoff

top-synth:
	$(TOP_STAGE) -o $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/1_synth flow/top/config.mk \
		flow/top/synth_keep.tcl $(TOP_RTL) $(TOP_SDC) -- sh -c '\
		TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk \
			WORK_HOME=$(TOP_ORFS) NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" \
			clean_synth $(TOP_SYNTH) && \
		cp $(TOP_SYNTH) $(TOP_BUILD)/1_synth.v'

top-floorplan: top-synth tile-abstract $(SEQ_LIBERTY)
	STAGE_VARS="TOP_CHANNEL TOP_UTURN TOP_MACRO_HALO TOP_SPINE_UTILIZATION TOP_SPINE_MINIMUM TOP_GROWTH" \
	$(TOP_STAGE) -o $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan \
		flow/top/2_floorplan.tcl $(TOP_SHARED) $(TOP_BUILD)/1_synth.v

top-taps: top-floorplan
	STAGE_VARS="TOP_MACRO_HALO" \
	$(TOP_STAGE) -o $(TOP_BUILD)/3_taps.odb $(TOP_BUILD)/3_taps \
		flow/top/3_taps.tcl $(TOP_SHARED) $(TOP_BUILD)/2_floorplan.odb

top-power-grid: top-taps
	STAGE_VARS="TOP_MACRO_HALO TOP_CHANNEL" \
	$(TOP_STAGE) -o $(TOP_BUILD)/4_power_grid.odb $(TOP_BUILD)/4_power_grid \
		flow/top/4_power_grid.tcl $(TOP_SHARED) $(TOP_BUILD)/3_taps.odb

top-pins: top-power-grid
	$(TOP_STAGE) -o $(TOP_BUILD)/5_pins.odb $(TOP_BUILD)/5_pins \
		flow/top/5_pins.tcl $(TOP_SHARED) $(TOP_BUILD)/4_power_grid.odb

top-scan-swap: top-pins
	$(TOP_STAGE) -o $(TOP_BUILD)/6_scan_swap.odb $(TOP_BUILD)/6_scan_swap \
		flow/top/6_scan_swap.tcl $(TOP_SHARED) $(TOP_BUILD)/5_pins.odb

top-global-place: top-scan-swap
	STAGE_VARS="TOP_PLACE_DENSITY" \
	$(TOP_STAGE) -o $(TOP_BUILD)/7_global_place.odb $(TOP_BUILD)/7_global_place \
		flow/top/7_global_place.tcl $(TOP_SHARED) $(TOP_BUILD)/6_scan_swap.odb

top-place: top-global-place
	$(TOP_STAGE) -o $(TOP_BUILD)/8_detail_place.odb $(TOP_BUILD)/8_detail_place \
		flow/top/8_detail_place.tcl $(TOP_SHARED) $(TOP_BUILD)/7_global_place.odb

top-scan-chains: top-place
	$(TOP_STAGE) -o $(TOP_BUILD)/9_scan_chains.odb -o $(TOP_BUILD)/scan_chains.txt \
		$(TOP_BUILD)/9_scan_chains flow/top/9_scan_chains.tcl $(TOP_SHARED) \
		$(TOP_BUILD)/8_detail_place.odb

# after the tree each session loads one corner (open.tcl): setup is repaired in a slow
# session, hold in a fast one after it in the flow and shift modes, and then hold in the
# shift mode at the slow corner, where scan_en met the AXI registers' SE pins worst
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

top-clock-tree: top-scan-chains
	STAGE_VARS="$(TOP_CLOCK_VARS)" \
	$(TOP_STAGE) -o $(TOP_BUILD)/10_clock_tree.odb $(TOP_BUILD)/10_clock_tree \
		flow/top/10_clock_tree.tcl $(TOP_SHARED) flow/top/clock_report.tcl flow/top/hold.tcl \
		$(TOP_BUILD)/9_scan_chains.odb -- sh -c '\
		TOP_CORNER=ss $(TOP_OPENROAD) flow/top/10_clock_tree.tcl && \
		TOP_CORNER=ff HOLD_INPUT=$(TOP_BUILD)/10_clock_tree_setup.odb \
			HOLD_OUTPUT=$(TOP_BUILD)/10_clock_tree_fast.odb HOLD_REPORT=$(TOP_BUILD)/10_clock_tree/hold \
			$(TOP_OPENROAD) flow/top/hold.tcl && \
		SIGNOFF_MODE=shift TOP_CORNER=ff HOLD_INPUT=$(TOP_BUILD)/10_clock_tree_fast.odb \
			HOLD_OUTPUT=$(TOP_BUILD)/10_clock_tree_shift_fast.odb \
			HOLD_REPORT=$(TOP_BUILD)/10_clock_tree/hold_shift_ff $(TOP_OPENROAD) flow/top/hold.tcl && \
		SIGNOFF_MODE=shift TOP_CORNER=ss HOLD_INPUT=$(TOP_BUILD)/10_clock_tree_shift_fast.odb \
			HOLD_OUTPUT=$(TOP_BUILD)/10_clock_tree.odb \
			HOLD_REPORT=$(TOP_BUILD)/10_clock_tree/hold_shift_ss $(TOP_OPENROAD) flow/top/hold.tcl'

top-global-route: top-clock-tree
	STAGE_VARS="TOP_HOP_MARGIN TOP_HOLD_CELLS TOP_HOLD_MARGIN" $(TOP_STAGE) -o $(TOP_BUILD)/11_global_route.odb $(TOP_BUILD)/11_global_route \
		flow/top/11_global_route.tcl $(TOP_SHARED) flow/top/clock_report.tcl flow/top/hold.tcl \
		$(TOP_BUILD)/10_clock_tree.odb -- sh -c '\
		TOP_CORNER=ss $(TOP_OPENROAD) flow/top/11_global_route.tcl && \
		TOP_CORNER=ff HOLD_INPUT=$(TOP_BUILD)/11_global_route_setup.odb HOLD_ROUTE=1 \
			HOLD_OUTPUT=$(TOP_BUILD)/11_global_route_fast.odb HOLD_REPORT=$(TOP_BUILD)/11_global_route/hold \
			$(TOP_OPENROAD) flow/top/hold.tcl && \
		SIGNOFF_MODE=shift TOP_CORNER=ff HOLD_INPUT=$(TOP_BUILD)/11_global_route_fast.odb HOLD_ROUTE=1 \
			HOLD_OUTPUT=$(TOP_BUILD)/11_global_route_shift_fast.odb \
			HOLD_REPORT=$(TOP_BUILD)/11_global_route/hold_shift_ff $(TOP_OPENROAD) flow/top/hold.tcl && \
		SIGNOFF_MODE=shift TOP_CORNER=ss HOLD_INPUT=$(TOP_BUILD)/11_global_route_shift_fast.odb HOLD_ROUTE=1 \
			HOLD_OUTPUT=$(TOP_BUILD)/11_global_route.odb \
			HOLD_REPORT=$(TOP_BUILD)/11_global_route/hold_shift_ss $(TOP_OPENROAD) flow/top/hold.tcl'

top-detail-route: top-global-route
	$(TOP_STAGE) -o $(TOP_BUILD)/12_detail_route.odb $(TOP_BUILD)/12_detail_route \
		flow/top/12_detail_route.tcl $(TOP_SHARED) $(TOP_BUILD)/11_global_route.odb

top-fill: top-detail-route
	$(TOP_STAGE) -o $(TOP_BUILD)/13_fill.odb -o $(TOP_BUILD)/13_fill.spef $(TOP_BUILD)/13_fill \
		flow/top/13_fill.tcl $(TOP_SHARED) $(TOP_BUILD)/12_detail_route.odb

# repair on the routed database with extracted parasitics. it rebuilds only the nets of
# the cells that it adds or resizes, and passes the database on unchanged when it finds
# nothing to repair. only the slow session runs: after hold buffers were added at FF the
# router stopped with DRT-1231 on an untouched register's D pin, as it did in the tile.
# setup slack in ps that the repair keeps on the routed block. release 1.0 left +72.3 ps
# at sign-off, and release 1.1 keeps at least that: its worst path, a header input behind
# two hold buffers, came out at +69.4 ps at sign-off with a margin of 0 (runs record
# top-route-7). in that run one path, from hdr_in_tenant[0], lay under 80 ps.
export TOP_ECO_SETUP_MARGIN := 80

top-eco: top-fill
	STAGE_VARS=TOP_ECO_SETUP_MARGIN $(TOP_STAGE) -o $(TOP_BUILD)/14_eco.odb $(TOP_BUILD)/14_eco \
		flow/top/14_eco.tcl $(TOP_SHARED) flow/top/clock_report.tcl flow/tile/eco_probe.tcl \
		$(TOP_BUILD)/13_fill.odb \
		$(TOP_BUILD)/13_fill.spef -- sh -c '\
		TOP_CORNER=ss ECO_INPUT=$(TOP_BUILD)/13_fill.odb ECO_OUTPUT=$(TOP_BUILD)/14_eco.odb \
			$(TOP_OPENROAD) flow/top/14_eco.tcl'

top-final: top-eco
	STAGE_VARS=TOP_HOP_MARGIN $(TOP_STAGE) -o $(TOP_BUILD)/action_pipeline.odb -o $(TOP_BUILD)/action_pipeline.def \
		-o $(TOP_BUILD)/action_pipeline.v -o $(TOP_BUILD)/action_pipeline_ss.spef \
		-o $(TOP_BUILD)/action_pipeline_tt.spef -o $(TOP_BUILD)/action_pipeline_ff.spef \
		$(TOP_BUILD)/15_final \
		flow/top/15_final.tcl $(TOP_SHARED) flow/top/clock_report.tcl $(TOP_BUILD)/14_eco.odb \
		-- sh -c '\
		TOP_CORNER=ss $(TOP_OPENROAD) flow/top/15_final.tcl && \
		TOP_CORNER=ff $(TOP_OPENROAD) flow/top/15_final.tcl'

# the layout is streamed from the DEF with the platform's layer map, and the cells and
# tiles stay instances of their own layouts. the staging SRAM has no layout and is left
# empty. the technology file's LEF paths count from the DEF's folder.
top-gds: top-final
	$(TOP_STAGE) -o $(TOP_BUILD)/action_pipeline.gds $(TOP_BUILD)/gds \
		$(FLOW_HOME)/util/def2stream.py $(TOP_BUILD)/action_pipeline.def $(TOP_GDS_INPUTS) \
		$(TOP_LEFS) -- sh -c '\
		python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
			--template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_BUILD)/gds/asap7.lyt \
			--lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) && \
		GDS_ALLOW_EMPTY="fakeram7_256x32" klayout -zz -rd design_name=action_pipeline \
			-rd in_def=$(TOP_BUILD)/action_pipeline.def -rd in_files="$(TOP_GDS_INPUTS)" \
			-rd seal_file= -rd out_file=$(TOP_BUILD)/action_pipeline.gds \
			-rd tech_file=$(TOP_BUILD)/gds/asap7.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py'

top-image: top-final
	$(TOP_STAGE) -o $(TOP_BUILD)/action_pipeline.png $(TOP_BUILD)/image \
		flow/top/image.tcl $(TOP_BUILD)/action_pipeline.odb \
		-- sh -c 'QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/image.tcl && \
		convert $(TOP_BUILD)/action_pipeline.png -resize 600x -colors 32 $(TOP_BUILD)/action_pipeline.png'

# bump feed points for the [power] table of signoff/action_pipeline.toml, to be copied
# there whenever the die changes
top-power-sources: top-power-grid
	openroad -no_init -no_splash -exit flow/top/power_sources.tcl
	diff -q $(TOP_BUILD)/power_sources.toml <(sed -n '/^\[power\]/,/^\[files\]/p' \
		signoff/action_pipeline.toml | sed '/^\[files\]/d; /^$$/d') \
		|| echo "the [power] table of signoff/action_pipeline.toml differs from $(TOP_BUILD)/power_sources.toml"

# checks
top-check: top-scan-chains
	CHECK_DATABASE=$(TOP_BUILD)/9_scan_chains.odb openroad -no_init -no_splash -exit \
		flow/check_top_floorplan.tcl

top-early: top-place
	signoff run signoff/action_pipeline.toml --early $(TOP_BUILD)/8_detail_place.odb \
		--out $(TOP_BUILD)/early

top-design:
	signoff run signoff/action_pipeline.toml --only lock,design --out $(TOP_BUILD)/design

# the whole sign-off run on the final layout; it takes most of an hour
top-signoff: top-gds top-abstract
	signoff run signoff/action_pipeline.toml $(SIGNOFF_FLAGS) --out $(TOP_BUILD)/signoff
