# memory BIST and TAP on the final netlists in Icarus, with faults planted in the SRAM model
BIST_BUILD := $(SCRIPTS_BUILD)/bist_netlist
BIST_MODELS := $(filter-out signoff/scripts/models/fakeram7_256x32.v,$(SCRIPTS_MODELS)) \
	signoff/scripts/bist_netlist/fakeram7_256x32_faults.sv
BIST_PLUSARGS ?=

# each run is a name, the SRAM that must fail and the fault that the model plants in it
BIST_RUNS := "clean" \
	"stuck_ram0 +failing_ram=0 +fault_ram=u_ram0 +stuck_at=90,13,1" \
	"stuck_ram1 +failing_ram=1 +fault_ram=u_ram1 +stuck_at=171,2,0" \
	"coupling_ram0 +failing_ram=0 +fault_ram=u_ram0 +coupling=211,5,30,1" \
	"coupling_ram1 +failing_ram=1 +fault_ram=u_ram1 +coupling=37,200,22,0"

.PHONY: bist-netlist

# the bench is compiled on every call, so that a change of netlist path is never missed.
# the fault model is first held to the shared model, without faults.
bist-netlist: $(SCRIPTS_BUILD)/models/cells.v
	mkdir -p $(BIST_BUILD)
	rm -f $(BIST_BUILD)/*.log $(BIST_BUILD)/*.vvp
	for file in $(BIST_MODELS) $(TILE_NETLIST) $(TOP_NETLIST); do \
		[ -f $$file ] || { echo "FAIL: bist netlist: $$file is missing"; exit 1; }; \
	done

	sed 's/^module fakeram7_256x32\b/module shared_fakeram7_256x32/' signoff/scripts/models/fakeram7_256x32.v \
		> $(BIST_BUILD)/shared_ram.v
	iverilog -g2012 -s ram_compare_tb -o $(BIST_BUILD)/ram_compare.vvp $(BIST_BUILD)/shared_ram.v \
		signoff/scripts/bist_netlist/fakeram7_256x32_faults.sv signoff/scripts/bist_netlist/ram_compare_tb.v \
		> $(BIST_BUILD)/ram_compare.log 2>&1 || { tail -20 $(BIST_BUILD)/ram_compare.log; echo "FAIL: bist netlist: model bench does not build"; exit 1; }
	vvp -n $(BIST_BUILD)/ram_compare.vvp >> $(BIST_BUILD)/ram_compare.log 2>&1; \
	grep '^bist netlist' $(BIST_BUILD)/ram_compare.log; \
	grep -q '^bist netlist model: .*: PASS$$' $(BIST_BUILD)/ram_compare.log || \
		{ echo "FAIL: bist netlist: the fault model is not held to the shared model, log in $(BIST_BUILD)/ram_compare.log"; exit 1; }

	iverilog -g2012 -s bist_netlist_tb -o $(BIST_BUILD)/bist_netlist.vvp $(BIST_MODELS) $(TILE_NETLIST) $(TOP_NETLIST) \
		signoff/scripts/bist_netlist/bist_netlist_tb.sv > $(BIST_BUILD)/build.log 2>&1 || \
		{ tail -20 $(BIST_BUILD)/build.log; echo "FAIL: bist netlist: bench does not build"; exit 1; }
	failed=0; \
	runs=0; \
	for spec in $(BIST_RUNS); do \
		set -- $$spec; \
		run=$$1; \
		shift; \
		log=$(BIST_BUILD)/$$run.log; \
		runs=$$((runs + 1)); \
		timeout 600 vvp -n $(BIST_BUILD)/bist_netlist.vvp +run=$$run "$$@" $(BIST_PLUSARGS) > $$log 2>&1; \
		code=$$?; \
		grep -E '^(bist netlist|fault model|ERROR|FATAL)' $$log; \
		if [ $$code -ne 0 ] || ! grep -q "^bist netlist $$run: every step PASS" $$log; then \
			echo "FAIL: bist netlist $$run: exit code $$code, log in $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bist netlist: every run PASS"; else echo "bist netlist: $$failed of $$runs runs FAIL"; exit 1; fi
