HANDOFF := $(BUILD)/handoff$(OUTLINE_SUFFIX)
HANDOFF_LEVELS := ledge_band ledge_rip
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
SIGNOFF_REPORTS ?= $(BUILD)/signoff

.PHONY: handoff-gather handoff-fails ir-sum ir-sum-fails tap-currents tap-currents-fails

# build folders, the top's of the chosen outline
handoff_out_ledge_band := $(BUILD)/ledge_band
handoff_out_ledge_rip := $(TOP_OUT)
handoff_blocks_ledge_rip := ledge_band
handoff_outline_ledge_rip := $(if $(OUTLINE_SUFFIX),$(space)of the $(OUTLINE) outline)

# files of one level as the flow writes them; each mode's SDC sources the shared one beside it
handoff_sources = $(handoff_out_$(1))/final.gds $(handoff_out_$(1))/views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_out_$(1))/views/$(1)_$(corner).lib) \
	$(handoff_out_$(1))/views/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_out_$(1))/views/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(handoff_out_$(1))/views/$(1).$(mode).sdc) $(handoff_out_$(1))/views/$(1).shared.sdc

# the partition first, then the top, whose GDS nests the partition's
handoff:
	$(MAKE) LEVEL=ledge_band BLOCK_VIEW_DIR=views finish final_views
	$(MAKE) LEVEL=ledge_rip BLOCK_VIEW_DIR=views finish final_views
	$(MAKE) handoff-gather

# The gathering reads the build as it stands and never starts the flow. A view or GDS older
# than the database it was written from fails, as does a top older than the partition it nests.
handoff-gather: $(addprefix handoff-gather-,$(HANDOFF_LEVELS))

handoff-gather-%:
	@rm -rf $(HANDOFF)/$*
	@status=0; \
	for file in $(call handoff_sources,$*); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; status=1; }; \
	done; \
	for file in $(handoff_out_$*)/final.gds $(handoff_out_$*)/views/final_views.done; do \
		test $$file -nt $(handoff_out_$*)/final.odb || { echo "handoff: $$file is not newer than $(handoff_out_$*)/final.odb"; status=1; }; \
	done; \
	for block in $(handoff_blocks_$*); do \
		test $(handoff_out_$*)/final.gds -nt $(BUILD)/$$block/final.gds || { echo "handoff: $(handoff_out_$*)/final.gds is not newer than $(BUILD)/$$block/final.gds"; status=1; }; \
	done; \
	commit=$$(git describe --always) || { echo "handoff: no commit to name"; status=1; }; \
	changed=$$(git status --porcelain --untracked-files=no | cut -c4- | tr '\n' ' ') || { echo "handoff: no checkout state"; status=1; }; \
	changed=$${changed% }; [ -n "$$changed" ] && commit="$$commit, with tracked files changed in the checkout: $$changed"; \
	if [ $$status -ne 0 ]; then echo "handoff: $* not gathered"; exit 1; fi; \
	mkdir -p $(HANDOFF)/$*; \
	cp $(handoff_out_$*)/final.gds $(HANDOFF)/$*/$*.gds || exit 1; \
	cp $(filter-out %.gds,$(call handoff_sources,$*)) $(HANDOFF)/$*/ || exit 1; \
	cd $(HANDOFF)/$* || exit 1; \
	{ \
		echo "$* hand-off$(handoff_outline_$*), written by make handoff-gather from commit $$commit"; \
		echo "bytes sha256 file"; \
		for file in $(notdir $(call handoff_sources,$*)); do \
			name=$$file; [ $$name = final.gds ] && name=$*.gds; \
			size=$$(stat -c %s $$name) && sum=$$(sha256sum $$name) || exit 1; \
			echo "$$size $${sum%% *} $$name"; \
		done; \
	} > files.txt.new || exit 1; \
	mv files.txt.new files.txt; \
	echo "handoff: $(HANDOFF)/$* holds $$(($$(wc -l < files.txt) - 2)) files from commit $$commit"

# the gathering must fail on a build with a view missing and one left empty
HANDOFF_BAD := $(HANDOFF)_bad
handoff-fails:
	tests/cases/handoff_missing_view/make_bad.sh $(BUILD) $(HANDOFF_BAD)/build $(TOP_NAME)
	if $(MAKE) --no-print-directory -k BUILD=$(HANDOFF_BAD)/build handoff-gather > $(HANDOFF_BAD)/gather.log 2>&1; then \
		echo "handoff-gather passed a build without the partition's fast Liberty"; exit 1; fi
	grep '^handoff:' $(HANDOFF_BAD)/gather.log
	grep -q '^handoff: .*/ledge_band/views/ledge_band_fast.lib is missing or empty' $(HANDOFF_BAD)/gather.log
	grep -q '^handoff: .*/$(TOP_NAME)/views/ledge_rip.shift.sdc is missing or empty' $(HANDOFF_BAD)/gather.log
	test ! -e $(HANDOFF_BAD)/build/$(notdir $(HANDOFF))/ledge_band/files.txt

# static drop of both levels added on each rail, at 1.25 times the peak workload's power
ir-sum:
	python3 scripts/ir_sum.py --partition $(SIGNOFF_REPORTS)/ledge_band --top $(SIGNOFF_REPORTS)/$(TOP_NAME)

# the sum must fail where the partition misses its share, and on a rail without a figure
ir-sum-fails:
	@mkdir -p $(BUILD)
	if python3 scripts/ir_sum.py --partition tests/cases/ir_sum_over/ledge_band --top tests/cases/ir_sum_over/ledge_rip \
		> $(BUILD)/ir_sum_over.log 2>&1; then echo "ir_sum passed a drop over the limit"; exit 1; fi
	cat $(BUILD)/ir_sum_over.log
	grep -q '^VSS .* FAIL$$' $(BUILD)/ir_sum_over.log
	if python3 scripts/ir_sum.py --partition tests/cases/ir_sum_missing_rail/ledge_band --top tests/cases/ir_sum_over/ledge_rip \
		> $(BUILD)/ir_sum_missing_rail.log 2>&1; then echo "ir_sum passed a rail without a figure"; exit 1; fi
	cat $(BUILD)/ir_sum_missing_rail.log
	grep -q '^IR SUM FAIL: no drop figure for VSS in the run of ledge_band' $(BUILD)/ir_sum_missing_rail.log

# current through each supply tap of the top at the peak workload, from the top's IR check
TAP_CASE = tests/cases/tap_currents_missing
tap-currents:
	@mkdir -p $(BUILD)
	python3 scripts/tap_currents.py --config $(TOP_CONFIG) --ir $(SIGNOFF_REPORTS)/$(TOP_NAME)/ir \
		| tee $(BUILD)/tap_currents$(OUTLINE_SUFFIX).txt
	grep -q '^TAP CURRENTS PASS$$' $(BUILD)/tap_currents$(OUTLINE_SUFFIX).txt

# the report must fail on a tap that no segment leaves, and on a line without its current
tap-currents-fails:
	@mkdir -p $(BUILD)
	if python3 scripts/tap_currents.py --config $(TAP_CASE)/config.toml --ir $(TAP_CASE) \
		> $(BUILD)/tap_currents_missing.log 2>&1; then echo "tap_currents passed a tap without current"; exit 1; fi
	cat $(BUILD)/tap_currents_missing.log
	grep -q '^TAP CURRENTS FAIL: rail VDD: no segment leaves the tap at 5.00, 875.56' $(BUILD)/tap_currents_missing.log
	if python3 scripts/tap_currents.py --config $(TAP_CASE)/config_vss.toml --ir $(TAP_CASE) \
		> $(BUILD)/tap_currents_unparsed.log 2>&1; then echo "tap_currents passed an unparsed line"; exit 1; fi
	cat $(BUILD)/tap_currents_unparsed.log
	grep -q '^TAP CURRENTS FAIL: .*VSS.current.csv:3: unparsed line' $(BUILD)/tap_currents_unparsed.log
