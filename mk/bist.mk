.PHONY: bist-final bist-final-macros bist-final-bench bist-final-fails

BIST_THREADS := 3
BIST_CONFIG := $(TOP_CONFIG)
BIST_NETLISTS := $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/netlist/ledge_band.v
export BIST_THREADS BIST_CONFIG

# memory BIST through the TAP on the top's final netlist with the four partitions' final
# netlists in it: a stuck bit in each of the 19 macros alone, then the bench's own mbist run
bist-final: bist-final-macros bist-final-bench

bist-final-macros: $(BIST_NETLISTS) $(CHECKS)/models/sg13g2_cells.v
	scripts/bist_final/run.sh $(CHECKS)/bist_final/macros macros $(CHECKS)/models/sg13g2_cells.v $(BIST_NETLISTS)

bist-final-bench: $(BIST_NETLISTS) $(CHECKS)/models/sg13g2_cells.v
	scripts/bist_final/run.sh $(CHECKS)/bist_final/bench bench $(CHECKS)/models/sg13g2_cells.v $(BIST_NETLISTS)

# the check must fail when partition 2's fail output no longer reaches the top
bist-final-fails: $(BIST_NETLISTS) $(CHECKS)/models/sg13g2_cells.v
	@mkdir -p $(CHECKS)/bist_fail_cut
	python3 tests/cases/bist_fail_cut/cut_fail.py $(CHECKS)/netlist/ledge_rip.v $(CHECKS)/bist_fail_cut/ledge_rip.v
	if scripts/bist_final/run.sh $(CHECKS)/bist_fail_cut macros $(CHECKS)/models/sg13g2_cells.v \
		$(CHECKS)/bist_fail_cut/ledge_rip.v $(CHECKS)/netlist/ledge_band.v; then \
		echo "the BIST check passed a partition whose fail output is cut"; exit 1; fi
	grep -q '^BIST u_band2\.u_bitmap\.u_sram_nw .* FAIL$$' $(CHECKS)/bist_fail_cut/run.log
	grep -q '^BIST FINAL FAIL 4 of 21 runs' $(CHECKS)/bist_fail_cut/run.log
