# final netlists, databases, parasitics and chain files of both levels
# %s in a parasitics name stands for the corner (ss, tt or ff)
SCRIPTS_BUILD := build/scripts
TOP_NETLIST ?= build/action_pipeline/action_pipeline.v
TOP_DATABASE ?= build/action_pipeline/action_pipeline.odb
TOP_PARASITICS ?= build/action_pipeline/action_pipeline_%s.spef
TOP_CHAINS ?= build/action_pipeline/scan_chains.txt
TILE_NETLIST ?= build/stage_tile/13_eco.v
TILE_DATABASE ?= build/stage_tile/13_eco.odb
TILE_PARASITICS ?= build/stage_tile/13_eco_%s.spef
TILE_CHAINS ?= build/stage_tile/13_eco/scan_chains.txt
SCRIPTS_ENV := TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
	TOP_PARASITICS=$(TOP_PARASITICS) TILE_PARASITICS=$(TILE_PARASITICS)
SCRIPTS_STA := sta -threads 4 -no_splash -exit
SCRIPTS_SUMMARY := grep -E '^(read|FAIL|flat timing|clock tree|vt mix|power|chain|scan shift|scan enable|four-state|unknown|ir map)'

# simulation models: the kit's cells from its Liberty, clock gates, physical cells and
# the staging SRAM
SCRIPTS_LIBERTY := $(foreach flavor,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_2*.lib*)))
SCRIPTS_MODELS := $(SCRIPTS_BUILD)/models/cells.v signoff/scripts/models/clock_gates.v \
	signoff/scripts/models/physical_cells.v signoff/scripts/models/fakeram7_256x32.v
SCRIPTS_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: own-checks flat-timing clock-tree vt-mix power ir-map scan-shift four-state scan-enable

own-checks:
	status=0; \
	for check in flat-timing clock-tree vt-mix scan-enable power ir-map scan-shift scan-capture four-state bist-netlist; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# setup and hold of the flat block in every mode at both corners
flat-timing: $(SEQ_LIBERTY)
	mkdir -p $(SCRIPTS_BUILD)/flat_timing
	status=0; \
	for mode in func shift mbist; do \
		for corner in SS FF; do \
			name=$(SCRIPTS_BUILD)/flat_timing/$${mode}_$$corner; \
			$(SCRIPTS_ENV) MODE=$$mode CORNER=$$corner REPORT=$$name.paths \
				$(SCRIPTS_STA) signoff/scripts/flat_timing.tcl > $$name.log 2>&1 || status=1; \
			$(SCRIPTS_SUMMARY) $$name.log; \
		done; \
	done; \
	exit $$status

# insertion delay and skew of the core clock over both levels
clock-tree: $(SEQ_LIBERTY)
	mkdir -p $(SCRIPTS_BUILD)/clock_tree
	status=0; \
	for corner in SS FF; do \
		name=$(SCRIPTS_BUILD)/clock_tree/$$corner; \
		$(SCRIPTS_ENV) MODE=func CORNER=$$corner REPORT=$$name.rpt \
			$(SCRIPTS_STA) signoff/scripts/clock_tree.tcl > $$name.log 2>&1 || status=1; \
		$(SCRIPTS_SUMMARY) $$name.log; \
	done; \
	exit $$status

# proof of the functional modes' false path from the lockup latches
scan-enable: $(SEQ_LIBERTY)
	mkdir -p $(SCRIPTS_BUILD)
	status=0; \
	$(SCRIPTS_ENV) CORNER=TT REPORT=$(SCRIPTS_BUILD)/scan_enable.rpt $(SCRIPTS_STA) \
		signoff/scripts/scan_enable.tcl > $(SCRIPTS_BUILD)/scan_enable.log 2>&1 || status=1; \
	$(SCRIPTS_SUMMARY) $(SCRIPTS_BUILD)/scan_enable.log; \
	exit $$status

vt-mix: $(SEQ_LIBERTY)
	mkdir -p $(SCRIPTS_BUILD)
	status=0; \
	$(SCRIPTS_ENV) CORNER=TT $(SCRIPTS_STA) signoff/scripts/vt_mix.tcl \
		> $(SCRIPTS_BUILD)/vt_mix.log 2>&1 || status=1; \
	$(SCRIPTS_SUMMARY) $(SCRIPTS_BUILD)/vt_mix.log; \
	exit $$status

$(SCRIPTS_BUILD)/models/cells.v: $(SCRIPTS_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/cells.log -p '$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@'

# power at TT from the bench's idle, quarter-load and full-load runs on the netlists
POWER_BUILD := $(SCRIPTS_BUILD)/power
POWER_BENCH := $(POWER_BUILD)/obj/activity_trace

# cells that synthesis named with a leading underscore are traced too, and so are the
# 384-bit header buses, which Verilator leaves out beyond 256 bits
$(POWER_BENCH): signoff/scripts/power/trace.vlt $(SCRIPTS_MODELS) $(TILE_NETLIST) $(TOP_NETLIST) \
		tb/pipeline_model.sv tb/action_pipeline_tb.sv signoff/scripts/power/activity_trace.sv
	mkdir -p $(POWER_BUILD)
	$(SCRIPTS_VERILATOR) --trace-saif --trace-underscore --trace-max-width 1024 --top-module activity_trace -Mdir $(@D) -o $(@F) \
		$^ > $(POWER_BUILD)/build.log 2>&1 || (tail -20 $(POWER_BUILD)/build.log; exit 1)

power: $(POWER_BENCH) $(SEQ_LIBERTY)
	status=0; \
	for run in idle quarter workload; do \
		signoff/scripts/power/activity.sh $(POWER_BENCH) $$run $(POWER_BUILD)/$$run.saif || status=1; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(SCRIPTS_ENV) ACTIVITY=$(POWER_BUILD) REPORT=$(POWER_BUILD)/power.rpt \
		$(SCRIPTS_STA) signoff/scripts/power.tcl > $(POWER_BUILD)/power.log 2>&1 || status=1; \
	$(SCRIPTS_SUMMARY) $(POWER_BUILD)/power.log; \
	exit $$status

# static IR drop of each level at 1.25 times full load, from the full-load run's activity
# the tile goes first, because the top takes each tile's power and drop from the tile's
# report. the tile is analysed with the activity of the tile that the power report names
# as drawing most.
IR_BUILD := $(SCRIPTS_BUILD)/ir
IR_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 2
TILE_VIEWS ?= build/stage_tile

ir-map: $(SEQ_LIBERTY)
	mkdir -p $(IR_BUILD)
	rm -f $(IR_BUILD)/*.rpt $(IR_BUILD)/*.png
	tile=$$(sed -n 's/^highest tile at full load: \([^ ]*\) .*/\1/p' $(POWER_BUILD)/power.rpt 2> /dev/null); \
	if [ -z "$$tile" ]; then \
		echo "FAIL: ir map: no highest tile in $(POWER_BUILD)/power.rpt (make power)"; \
		exit 1; \
	fi; \
	status=0; \
	LEVEL=stage_tile DATABASE=$(TILE_DATABASE) PARASITICS=$(subst %s,tt,$(TILE_PARASITICS)) \
		ACTIVITY=$(POWER_BUILD)/workload.saif SCOPE=activity_trace/bench/dut/$$tile SOURCES=straps \
		REPORT=$(IR_BUILD)/stage_tile.rpt IMAGE=$(IR_BUILD)/stage_tile.png \
		$(IR_OPENROAD) signoff/scripts/ir_map.tcl > $(IR_BUILD)/stage_tile.log 2>&1 || status=1; \
	$(SCRIPTS_SUMMARY) $(IR_BUILD)/stage_tile.log; \
	LEVEL=action_pipeline DATABASE=$(TOP_DATABASE) PARASITICS=$(subst %s,tt,$(TOP_PARASITICS)) \
		ACTIVITY=$(POWER_BUILD)/workload.saif SCOPE=activity_trace/bench/dut \
		SOURCES=signoff/action_pipeline.toml TILE_REPORT=$(IR_BUILD)/stage_tile.rpt TILE_VIEWS=$(TILE_VIEWS) \
		REPORT=$(IR_BUILD)/action_pipeline.rpt IMAGE=$(IR_BUILD)/action_pipeline.png \
		$(IR_OPENROAD) signoff/scripts/ir_map.tcl > $(IR_BUILD)/action_pipeline.log 2>&1 || status=1; \
	$(SCRIPTS_SUMMARY) $(IR_BUILD)/action_pipeline.log; \
	exit $$status

# shift through every chain, against the chains that the stitchers report
SCAN_BUILD := $(SCRIPTS_BUILD)/scan_shift
SCAN_BENCH := $(SCAN_BUILD)/obj/scan_shift_tb

$(SCAN_BUILD)/chains.txt: $(TOP_CHAINS) $(TILE_CHAINS) signoff/scripts/scan_chains.tcl
	mkdir -p $(@D)
	TOP_CHAINS=$(TOP_CHAINS) TILE_CHAINS=$(TILE_CHAINS) CHAINS=$@ \
		tclsh signoff/scripts/scan_chains.tcl || (rm -f $@; exit 1)

$(SCAN_BENCH): $(SCRIPTS_MODELS) $(TILE_NETLIST) $(TOP_NETLIST) \
		signoff/scripts/scan_shift/scan_shift_tb.sv
	mkdir -p $(SCAN_BUILD)
	$(SCRIPTS_VERILATOR) --top-module scan_shift_tb -Mdir $(@D) -o $(@F) \
		$^ > $(SCAN_BUILD)/build.log 2>&1 || (tail -20 $(SCAN_BUILD)/build.log; exit 1)

scan-shift: $(SCAN_BENCH) $(SCAN_BUILD)/chains.txt
	$(SCAN_BENCH) +chains=$(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/shift.log 2>&1 || true
	$(SCRIPTS_SUMMARY) $(SCAN_BUILD)/shift.log
	grep -q "^scan shift: every chain PASS" $(SCAN_BUILD)/shift.log

# no unknown control output after reset, in Icarus
FOUR_STATE_BUILD := $(SCRIPTS_BUILD)/four_state

four-state: $(SCRIPTS_MODELS) $(TILE_NETLIST) $(TOP_NETLIST) signoff/scripts/four_state/four_state_tb.v
	mkdir -p $(FOUR_STATE_BUILD)
	iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_BUILD)/four_state.vvp $^ \
		> $(FOUR_STATE_BUILD)/build.log 2>&1 || (tail -20 $(FOUR_STATE_BUILD)/build.log; exit 1)
	vvp -n $(FOUR_STATE_BUILD)/four_state.vvp > $(FOUR_STATE_BUILD)/run.log 2>&1 || true
	$(SCRIPTS_SUMMARY) $(FOUR_STATE_BUILD)/run.log
	grep -q "^four-state: .*: PASS" $(FOUR_STATE_BUILD)/run.log
