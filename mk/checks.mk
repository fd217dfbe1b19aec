BUILD ?= build
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# databases that the checks read: the placed ones until the final ones exist
BAND_ODB ?= $(BUILD)/ledge_band/7_place.odb
RIP_ODB ?= $(BUILD)/ledge_rip/7_place.odb
BAND_CHAINS ?= $(BUILD)/ledge_band/scan_chains.rpt
RIP_CHAINS ?= $(BUILD)/ledge_rip/scan_chains.rpt

.PHONY: checks checks-fail checks-database scan-shift scan-shift-band scan-shift-rip scan-shift-fails \
	xcheck xcheck-fails flat-timing flat-timing-fails

checks: scan-shift xcheck flat-timing

checks-fail: scan-shift-fails xcheck-fails flat-timing-fails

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
# (with @corner@ in its path), and then clocks are propagated.
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
RIP_SPEF ?=
BAND_SPEF ?=
ifeq ($(RIP_SPEF)$(BAND_SPEF),)
FLAT_PARASITICS := TOP_SPEF=$(CHECKS)/netlist/ledge_rip.estimated.spef BAND_SPEF=$(CHECKS)/netlist/ledge_band.estimated.spef CLOCK_TREE=0
else
FLAT_PARASITICS := TOP_SPEF='$(RIP_SPEF)' BAND_SPEF='$(BAND_SPEF)' CLOCK_TREE=1
endif

flat_timing = status=0; \
	for mode in $(3); do for corner in $(4); do \
		MODE=$$mode CORNER=$$corner REPORT_DIR=$(1)/$$mode.$$corner CONSTRAINTS_DIR=$(2) \
		TOP_NETLIST=$(CHECKS)/netlist/ledge_rip.v BAND_NETLIST=$(CHECKS)/netlist/ledge_band.v \
		$(FLAT_PARASITICS) \
			sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/$$mode.$$corner.log 2>&1; \
		grep -E '^(FLAT [a-z]|(setup|hold) )' $(1)/$$mode.$$corner.log | grep -v '^FLAT PASS' || { tail -3 $(1)/$$mode.$$corner.log; status=1; }; \
		grep -q '^FLAT PASS' $(1)/$$mode.$$corner.log || status=1; \
	done; done

flat-timing: $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v
	@mkdir -p $(CHECKS)/flat_timing
	@$(call flat_timing,$(CHECKS)/flat_timing,constraints,$(FLAT_MODES),$(FLAT_CORNERS)); exit $$status

# flat timing must fail in a functional mode whose core clock period is cut by half
flat-timing-fails: $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v
	@mkdir -p $(CHECKS)/flat_timing_half/constraints
	python3 tests/cases/flat_timing_half/halve_period.py constraints $(CHECKS)/flat_timing_half/constraints
	@$(call flat_timing,$(CHECKS)/flat_timing_half,$(CHECKS)/flat_timing_half/constraints,func,slow); \
	if [ $$status -eq 0 ]; then echo "flat timing passed a halved clock period"; exit 1; fi
	grep -q '^FLAT func  slow setup WNS *-' $(CHECKS)/flat_timing_half/func.slow.log
	grep -q '^setup failing endpoints: [1-9][0-9]* in the bands' $(CHECKS)/flat_timing_half/func.slow.log
