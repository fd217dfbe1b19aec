BUILD ?= build

# Each outline keeps its own netlists here. A netlist is rewritten only when its database is newer,
# so one written from the other outline's top could otherwise stand.
CHECKS := $(BUILD)/checks$(OUTLINE_SUFFIX)
CHECK_THREADS := 4
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# databases that the checks read: the placed ones until the final ones exist
BAND_ODB ?= $(BUILD)/ledge_band/7_place.odb
RIP_ODB ?= $(TOP_OUT)/7_place.odb
BAND_CHAINS ?= $(BUILD)/ledge_band/scan_chains.rpt
RIP_CHAINS ?= $(TOP_OUT)/scan_chains.rpt

.PHONY: checks checks-fail checks-database scan-shift scan-shift-band scan-shift-rip scan-shift-fails \
	xcheck xcheck-fails flat-timing flat-timing-fails flat-timing-reference-fails

checks: scan-shift xcheck flat-timing

checks-fail: scan-shift-fails xcheck-fails flat-timing-fails flat-timing-reference-fails

# The checks read the databases as they stand and never start the flow, so a netlist is
# rewritten here when its database is newer, not through a prerequisite that has a flow rule.
write_netlist = test -f $(1) || { echo "no database $(1)"; exit 1; }; \
	mkdir -p $(dir $@); \
	if [ ! $@ -nt $(1) ] || [ ! -f $(basename $@).estimated.spef ]; then \
		ODB=$(1) NETLIST=$@ ESTIMATED_SPEF=$(basename $@).estimated.spef $(CHECK_OPENROAD) scripts/scan_shift/write_netlist.tcl \
			> $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; rm -f $@; exit 1; }; \
	fi

$(CHECKS)/netlist/ledge_band.v: checks-database
	@$(call write_netlist,$(BAND_ODB))

$(CHECKS)/netlist/ledge_rip.v: checks-database
	@$(call write_netlist,$(RIP_ODB))

# cell models from the kit's Liberty, written at run time
$(CHECKS)/models/sg13g2_cells.v: $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

# scan shift through every chain of each level
scan-shift: scan-shift-band scan-shift-rip

scan-shift-band: $(CHECKS)/netlist/ledge_band.v $(CHECKS)/models/sg13g2_cells.v
	scripts/scan_shift/run.sh $(CHECKS)/scan_shift/ledge_band ledge_band $(BAND_CHAINS) - \
		$(CHECKS)/models/sg13g2_cells.v $(CHECKS)/netlist/ledge_band.v

scan-shift-rip: $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v $(CHECKS)/models/sg13g2_cells.v
	scripts/scan_shift/run.sh $(CHECKS)/scan_shift/ledge_rip ledge_rip $(RIP_CHAINS) $(BAND_CHAINS) \
		$(CHECKS)/models/sg13g2_cells.v $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v

# the shift check must fail on a partition netlist with two scan inputs swapped
scan-shift-fails: $(CHECKS)/netlist/ledge_band.v $(CHECKS)/models/sg13g2_cells.v
	@mkdir -p $(CHECKS)/scan_broken
	python3 tests/cases/scan_broken/break_chain.py $(CHECKS)/netlist/ledge_band.v $(CHECKS)/scan_broken/ledge_band.v
	if scripts/scan_shift/run.sh $(CHECKS)/scan_broken ledge_band $(BAND_CHAINS) - \
		$(CHECKS)/models/sg13g2_cells.v $(CHECKS)/scan_broken/ledge_band.v; then \
		echo "the scan shift check passed a broken chain"; exit 1; fi
	grep -q '^SCAN SHIFT FAIL' $(CHECKS)/scan_broken/resets_inactive.log

# no control output of the top unknown after reset, on the RTL in Icarus
xcheck:
	scripts/xcheck/run.sh $(CHECKS)/xcheck

# the four-state check must fail when the stream ready register loses its reset
xcheck-fails:
	@mkdir -p $(CHECKS)/xcheck_no_reset
	python3 tests/cases/xcheck_no_reset/remove_reset.py rtl/axis_in.sv $(CHECKS)/xcheck_no_reset/axis_in.sv
	if scripts/xcheck/run.sh $(CHECKS)/xcheck_no_reset/run $(CHECKS)/xcheck_no_reset/axis_in.sv; then \
		echo "the four-state check passed an unreset ready register"; exit 1; fi
	grep -q 'XCHECK FAIL: .* unknown control output' $(CHECKS)/xcheck_no_reset/run/run.log
	grep -m 3 's_axis_tready is x' $(CHECKS)/xcheck_no_reset/run/run.log

# flat timing of the top with the four bands as logic, one session for each mode and corner.
# Wires are estimated from placement with ideal clocks until each level's routed SPEF is given
# (with @corner@ in its path), and then clocks are propagated. The typical corner gives only the
# budgets' references and the clock insertion figures.
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
FLAT_CLOCK_CORNERS := typ
RIP_SPEF ?=
BAND_SPEF ?=
ifeq ($(RIP_SPEF)$(BAND_SPEF),)
FLAT_CLOCK_TREE := 0
FLAT_PARASITICS := TOP_SPEF=$(CHECKS)/netlist/ledge_rip.estimated.spef BAND_SPEF=$(CHECKS)/netlist/ledge_band.estimated.spef
else
FLAT_CLOCK_TREE := 1
FLAT_PARASITICS := TOP_SPEF='$(RIP_SPEF)' BAND_SPEF='$(BAND_SPEF)'
endif

# A session passes only on its verdict line together with a clk_core reference line, the six
# clk_core insertion lines once the tree is built (both levels, the top and each band) and, when
# it times paths, the summary line, each with every figure a number.
flat_number := -?[0-9]+\.[0-9]{3}
flat_reference := reference clk_core registers [0-9]+ mean ($(flat_number)|none) pin [^ ]+ arrival ($(flat_number)|none) delays [1-9]
flat_insertion := insertion clk_core (all|top|u_band[0-3]) registers [1-9][0-9]* min $(flat_number) mean $(flat_number) max $(flat_number) skew $(flat_number)$$
flat_summary := setup WNS +$(flat_number) TNS +$(flat_number) +hold WNS +$(flat_number) TNS +$(flat_number) +unchecked [0-9]+ +reference faults [0-9]+ +parasitics

flat_timing = for mode in $(3); do for corner in $(4); do \
		log=$(1)/$$mode.$$corner.log; \
		MODE=$$mode CORNER=$$corner SCOPE=$(5) REPORT_DIR=$(1)/$$mode.$$corner CONSTRAINTS_DIR=$(2) CLOCK_TREE=$(FLAT_CLOCK_TREE) \
		TOP_NETLIST=$(CHECKS)/netlist/ledge_rip.v BAND_NETLIST=$(CHECKS)/netlist/ledge_band.v \
		$(FLAT_PARASITICS) \
			sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
		grep -E '^(FLAT |(setup|hold) )' $$log | grep -Ev '^FLAT (PASS|MEASURED) ' || { tail -3 $$log; status=1; }; \
		grep -q '^FLAT $(if $(filter clocks,$(5)),MEASURED,PASS) ' $$log || { echo "$$log: no passing verdict"; status=1; }; \
		grep -Eq '^FLAT [a-z]+ +[a-z]+ +$(flat_reference)' $$log || { echo "$$log: no clk_core reference line"; status=1; }; \
		$(if $(filter 1,$(FLAT_CLOCK_TREE)),[ "$$(grep -Ec '^FLAT [a-z]+ +[a-z]+ +$(flat_insertion)' $$log)" -eq 6 ],grep -q 'insertion clk_core ideal' $$log) \
			|| { echo "$$log: clk_core insertion lines missing or unparsed"; status=1; }; \
		$(if $(filter timing,$(5)),grep -Eq '^FLAT [a-z]+ +[a-z]+ +$(flat_summary)' $$log || { echo "$$log: no summary line"; status=1; };) \
	done; done

flat-timing: $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; \
	$(call flat_timing,$(CHECKS)/flat_timing,constraints,$(FLAT_MODES),$(FLAT_CORNERS),timing); \
	$(call flat_timing,$(CHECKS)/flat_timing,constraints,func,$(FLAT_CLOCK_CORNERS),clocks); \
	exit $$status

# flat timing must fail in a functional mode whose core clock period is cut by half
flat-timing-fails: $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v
	@mkdir -p $(CHECKS)/flat_timing_half/constraints
	python3 tests/cases/flat_timing_half/halve_period.py constraints $(CHECKS)/flat_timing_half/constraints
	@status=0; $(call flat_timing,$(CHECKS)/flat_timing_half,$(CHECKS)/flat_timing_half/constraints,func,slow,timing); \
	if [ $$status -eq 0 ]; then echo "flat timing passed a halved clock period"; exit 1; fi
	grep -q '^FLAT func  slow setup WNS *-' $(CHECKS)/flat_timing_half/func.slow.log
	grep -q '^setup failing endpoints: [1-9][0-9]* in the bands' $(CHECKS)/flat_timing_half/func.slow.log

# flat timing must fail where the stream and modulator budgets count from a register inside a band
flat-timing-reference-fails: $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v
	@mkdir -p $(CHECKS)/flat_timing_band_reference/constraints
	python3 tests/cases/flat_timing_band_reference/band_reference.py constraints $(CHECKS)/flat_timing_band_reference/constraints
	@status=0; $(call flat_timing,$(CHECKS)/flat_timing_band_reference,$(CHECKS)/flat_timing_band_reference/constraints,func,slow,timing); \
	if [ $$status -eq 0 ]; then echo "flat timing passed port budgets counted inside a band"; exit 1; fi
	grep -Eq '^FLAT func  slow reference clk_core .* pin u_band0/[^ ]+ arrival none .*s_axis_tdata.* fault not a register of the top$$' \
		$(CHECKS)/flat_timing_band_reference/func.slow.log
	grep -Eq '^FLAT func  slow setup .* reference faults [1-9]' $(CHECKS)/flat_timing_band_reference/func.slow.log

# render time of one partition at each rasterizer count, on the rated load; outside CI
.PHONY: render-load

render-load:
	RENDER_LOAD_THREADS=$(CHECK_THREADS) scripts/render_load/run.sh $(BUILD)/checks/render_load
