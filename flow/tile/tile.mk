TILE_BUILD := build/stage_tile
TILE_STAGE := NUM_CORES=4 flow/stage.sh
# the clock tree and routing stages run on eight threads
TILE_ROUTE_STAGE := NUM_CORES=8 flow/stage.sh
TILE_RTL := $(sort $(wildcard rtl/stage_tile*.v)) rtl/clock_gate.v
TILE_SDC := constraints/stage_tile.sdc

# synthesis
# the platform overwrites DONT_USE_CELLS in its own config.mk, so the whole list is given
# here. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_ORFS := $(TILE_BUILD)/orfs
TILE_SYNTH := $(TILE_ORFS)/results/asap7/stage_tile/base/1_2_yosys.v

# floorplan
# the growth is the placed area (taps, port and repair buffers) over the scan-swapped
# synthesized area, as measured at the last placement
export TILE_UTILIZATION := 52
export TILE_GROWTH := 1.028
# the outline of release 1.0, held for a drop-in tile
export TILE_HEIGHT := 59.4

# clock tree
export TILE_CLOCK_BUFFERS := BUFx16f_ASAP7_75t_L
export TILE_CLOCK_LEAF := BUFx8_ASAP7_75t_L
export TILE_CLOCK_CLUSTER := 24
export TILE_CLOCK_DUMMY_LOADS := 0

# hold repair
export TILE_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# placement
export TILE_TOP_LAYER := M6
export TILE_PLACE_DENSITY := 0.60
export TILE_VT := RVT LVT

TILE_SHARED := flow/tile/open.tcl $(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-taps tile-power-grid tile-pins tile-scan-swap \
	tile-global-place tile-place tile-clock-tree tile-global-route tile-detail-route \
	tile-final tile-eco tile-views tile-image tile-abstract tile-check tile-early tile-signoff

tile-synth:
	$(TILE_STAGE) -o $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/1_synth flow/tile/config.mk \
		$(TILE_RTL) $(TILE_SDC) -- sh -c '\
		TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
			WORK_HOME=$(TILE_ORFS) NUM_CORES=4 DONT_USE_CELLS="$(TILE_DONT_USE)" \
			clean_synth synth && \
		cp $(TILE_SYNTH) $(TILE_BUILD)/1_synth.v'

tile-floorplan: tile-synth
	STAGE_VARS="TILE_VT TILE_UTILIZATION TILE_GROWTH TILE_HEIGHT" \
	$(TILE_STAGE) -o $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan \
		flow/tile/2_floorplan.tcl $(TILE_SHARED) $(TILE_BUILD)/1_synth.v

tile-taps: tile-floorplan
	STAGE_VARS=TILE_VT \
	$(TILE_STAGE) -o $(TILE_BUILD)/3_taps.odb $(TILE_BUILD)/3_taps \
		flow/tile/3_taps.tcl $(TILE_SHARED) $(TILE_BUILD)/2_floorplan.odb

tile-power-grid: tile-taps
	STAGE_VARS=TILE_VT \
	$(TILE_STAGE) -o $(TILE_BUILD)/4_power_grid.odb $(TILE_BUILD)/4_power_grid \
		flow/tile/4_power_grid.tcl $(TILE_SHARED) $(TILE_BUILD)/3_taps.odb

tile-pins: tile-power-grid
	STAGE_VARS=TILE_VT \
	$(TILE_STAGE) -o $(TILE_BUILD)/5_pins.odb $(TILE_BUILD)/5_pins \
		flow/tile/5_pins.tcl $(TILE_SHARED) $(TILE_BUILD)/4_power_grid.odb

tile-scan-swap: tile-pins
	STAGE_VARS=TILE_VT \
	$(TILE_STAGE) -o $(TILE_BUILD)/6_scan_swap.odb $(TILE_BUILD)/6_scan_swap \
		flow/tile/6_scan_swap.tcl $(TILE_SHARED) $(TILE_BUILD)/5_pins.odb

tile-global-place: tile-scan-swap
	STAGE_VARS="TILE_VT TILE_TOP_LAYER TILE_PLACE_DENSITY" \
	$(TILE_STAGE) -o $(TILE_BUILD)/7_global_place.odb $(TILE_BUILD)/7_global_place \
		flow/tile/7_global_place.tcl $(TILE_SHARED) flow/tile/reports.tcl $(TILE_BUILD)/6_scan_swap.odb

tile-place: tile-global-place
	STAGE_VARS=TILE_VT \
	$(TILE_STAGE) -o $(TILE_BUILD)/8_detail_place.odb $(TILE_BUILD)/8_detail_place \
		flow/tile/8_detail_place.tcl $(TILE_SHARED) $(TILE_BUILD)/7_global_place.odb

# clock tree and routing
tile-clock-tree: tile-place
	STAGE_VARS="TILE_VT TILE_TOP_LAYER TILE_CLOCK_BUFFERS TILE_CLOCK_LEAF TILE_CLOCK_CLUSTER TILE_CLOCK_DUMMY_LOADS TILE_HOLD_CELLS" \
	$(TILE_ROUTE_STAGE) -o $(TILE_BUILD)/9_clock_tree.odb $(TILE_BUILD)/9_clock_tree \
		flow/tile/9_clock_tree.tcl $(TILE_SHARED) flow/tile/reports.tcl $(TILE_BUILD)/8_detail_place.odb

tile-global-route: tile-clock-tree
	STAGE_VARS="TILE_VT TILE_TOP_LAYER TILE_HOLD_CELLS" \
	$(TILE_ROUTE_STAGE) -o $(TILE_BUILD)/10_global_route.odb $(TILE_BUILD)/10_global_route \
		flow/tile/10_global_route.tcl $(TILE_SHARED) flow/tile/reports.tcl $(TILE_BUILD)/9_clock_tree.odb

tile-detail-route: tile-global-route
	STAGE_VARS="TILE_VT TILE_TOP_LAYER" \
	$(TILE_ROUTE_STAGE) -o $(TILE_BUILD)/11_detail_route.odb $(TILE_BUILD)/11_detail_route \
		flow/tile/11_detail_route.tcl $(TILE_SHARED) $(TILE_BUILD)/10_global_route.odb

# fill, final files and GDS
tile-final: tile-detail-route
	STAGE_VARS=TILE_VT \
	$(TILE_ROUTE_STAGE) -o $(TILE_BUILD)/12_final.odb -o $(TILE_BUILD)/12_final.def -o $(TILE_BUILD)/12_final.v \
		-o $(TILE_BUILD)/12_final_ss.spef -o $(TILE_BUILD)/12_final_tt.spef -o $(TILE_BUILD)/12_final_ff.spef \
		$(TILE_BUILD)/12_final flow/tile/12_final.tcl $(TILE_SHARED) flow/tile/reports.tcl \
		$(TILE_BUILD)/11_detail_route.odb
	$(TILE_STAGE) -o $(TILE_BUILD)/12_final.gds $(TILE_BUILD)/12_stream flow/tile/stream.sh \
		$(TILE_BUILD)/12_final.def -- flow/tile/stream.sh $(TILE_BUILD)/12_final.def $(TILE_BUILD)/12_final.gds

# timing repair on the routed tile, which runs even when nothing is left to repair. the
# second session swaps thresholds on the extracted parasitics and writes the DEF and the
# netlist from the database with its wires' patches, which extraction drops.
# the ECO and the views load SLVT as well, for the clock tree's cells
TILE_ECO_VT := RVT LVT SLVT
# setup slack in ps that the threshold swap leaves on every path it can reach
export TILE_ECO_SETUP_MARGIN := 3

tile-eco: tile-final
	TILE_VT="$(TILE_ECO_VT)" STAGE_VARS="TILE_VT TILE_TOP_LAYER TILE_ECO_SETUP_MARGIN" \
	$(TILE_ROUTE_STAGE) -o $(TILE_BUILD)/13_eco.odb -o $(TILE_BUILD)/13_eco.def -o $(TILE_BUILD)/13_eco.v \
		-o $(TILE_BUILD)/13_eco_ss.spef -o $(TILE_BUILD)/13_eco_tt.spef -o $(TILE_BUILD)/13_eco_ff.spef \
		$(TILE_BUILD)/13_eco flow/tile/13_eco.tcl $(TILE_SHARED) flow/tile/reports.tcl \
		flow/tile/eco_swap.tcl flow/tile/eco_probe.tcl flow/tile/13_eco_setup.tcl \
		$(TILE_BUILD)/12_final.odb $(TILE_BUILD)/12_final_ss.spef $(TILE_BUILD)/12_final_ff.spef \
		-- sh -c 'openroad -no_init -no_splash -exit -threads $$NUM_CORES flow/tile/13_eco.tcl && \
		openroad -no_init -no_splash -exit -threads $$NUM_CORES flow/tile/13_eco_setup.tcl'
	$(TILE_STAGE) -o $(TILE_BUILD)/stage_tile.gds $(TILE_BUILD)/13_stream flow/tile/stream.sh \
		$(TILE_BUILD)/13_eco.def -- flow/tile/stream.sh $(TILE_BUILD)/13_eco.def $(TILE_BUILD)/stage_tile.gds

# the picture is cut to 32 colors and 600 pixels (ImageMagick), small enough to commit
tile-image: tile-eco
	$(TILE_STAGE) -o $(TILE_BUILD)/stage_tile.png $(TILE_BUILD)/image \
		flow/tile/image.tcl $(TILE_BUILD)/13_eco.odb \
		-- sh -c 'QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/tile/image.tcl && \
		convert $(TILE_BUILD)/stage_tile.png -resize 600x -colors 32 $(TILE_BUILD)/stage_tile.png'

# views for the top
# one session for each corner, because with several corners loaded every view gets the
# slow clock-to-output. the constraints then leave out the port drivers.
tile-abstract: tile-eco
	for view in ss:slow tt:typical ff:fast; do \
		corner=$${view%:*}; \
		lef=; [ $$corner = ss ] && lef="-o $(TILE_BUILD)/stage_tile.lef"; \
		TILE_VT="$(TILE_ECO_VT)" TILE_CORNER=$$corner TILE_IDEAL_DRIVERS=1 \
		STAGE_VARS="TILE_VT TILE_CORNER TILE_IDEAL_DRIVERS" \
		$(TILE_STAGE) $$lef -o $(TILE_BUILD)/stage_tile_$${view#*:}.lib $(TILE_BUILD)/abstract_$$corner \
			flow/tile/abstract.tcl flow/views.tcl $(TILE_SHARED) $(TILE_BUILD)/13_eco.odb \
			$(TILE_BUILD)/13_eco_$$corner.spef || exit 1; \
	done

# layout, abstract, timing views and GDS that the top reads
tile-views: tile-abstract tile-eco

# checks
tile-check: tile-place
	CHECK_DATABASE=$(TILE_BUILD)/8_detail_place.odb openroad -no_init -no_splash -exit \
		flow/check_floorplan.tcl

tile-early: tile-place
	signoff run signoff/stage_tile.toml --early $(TILE_BUILD)/8_detail_place.odb \
		--out $(TILE_BUILD)/early

tile-signoff: tile-views
	signoff run signoff/stage_tile.toml $(SIGNOFF_FLAGS) --out $(TILE_BUILD)/signoff
