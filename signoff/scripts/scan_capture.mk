# load, capture and unload through every chain, each flop read in the netlist
CAPTURE_BUILD := $(SCRIPTS_BUILD)/scan_capture
CAPTURE_BENCH := $(CAPTURE_BUILD)/obj/scan_capture_tb
CAPTURE_SUMMARY := grep -h -E '^(read|FAIL|chain|scan capture)'

.PHONY: scan-capture scan-capture-inputs

# the inputs are listed through wildcard and checked here, so that a missing one ends in a
# FAIL line instead of a make error or a stale flop list
scan-capture-inputs:
	@for file in $(TOP_CHAINS) $(TILE_CHAINS) $(TOP_NETLIST) $(TILE_NETLIST); do \
		[ -r $$file ] || { echo "FAIL: missing $$file"; echo "scan capture: FAIL, missing input"; exit 1; }; \
	done

$(CAPTURE_BUILD)/scan_flops.svh: $(wildcard $(TOP_CHAINS) $(TILE_CHAINS)) \
		signoff/scripts/scan_capture/scan_flops.tcl | scan-capture-inputs
	mkdir -p $(@D)
	TOP_CHAINS=$(TOP_CHAINS) TILE_CHAINS=$(TILE_CHAINS) FLOPS=$@ \
		tclsh signoff/scripts/scan_capture/scan_flops.tcl > $(CAPTURE_BUILD)/flops.log 2>&1 \
		|| (rm -f $@; $(CAPTURE_SUMMARY) $(CAPTURE_BUILD)/flops.log; echo "scan capture: FAIL, no flop list"; exit 1)

$(CAPTURE_BENCH): $(SCRIPTS_MODELS) $(wildcard $(TILE_NETLIST) $(TOP_NETLIST)) \
		signoff/scripts/scan_capture/scan_capture_tb.sv $(CAPTURE_BUILD)/scan_flops.svh | scan-capture-inputs
	$(SCRIPTS_VERILATOR) --top-module scan_capture_tb -I$(CAPTURE_BUILD) -Mdir $(@D) -o $(@F) \
		$(SCRIPTS_MODELS) $(TILE_NETLIST) $(TOP_NETLIST) signoff/scripts/scan_capture/scan_capture_tb.sv \
		> $(CAPTURE_BUILD)/build.log 2>&1 || ( \
		(grep '^%Error' $(CAPTURE_BUILD)/build.log || tail -5 $(CAPTURE_BUILD)/build.log) | cut -c 1-200 | head -10; \
		echo "scan capture: FAIL, the bench did not build"; exit 1)

# CAPTURE_ARGS passes plusargs to the bench, for example +flip_check=unload +flip_chain=3
# +flip_position=1000 to invert one expected bit
scan-capture: $(CAPTURE_BENCH)
	timeout 600 $(CAPTURE_BENCH) $(CAPTURE_ARGS) > $(CAPTURE_BUILD)/capture.log 2>&1 || true
	$(CAPTURE_SUMMARY) $(CAPTURE_BUILD)/flops.log $(CAPTURE_BUILD)/capture.log
	grep -q "^scan capture: every chain PASS" $(CAPTURE_BUILD)/capture.log || { \
		grep -q "^scan capture: FAIL" $(CAPTURE_BUILD)/capture.log \
			|| echo "scan capture: FAIL, the bench gave no summary"; \
		exit 1; }
