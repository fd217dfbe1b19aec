# The kit's antenna deck counts a gate as protected by any diffusion on its net, even one that only
# a higher metal joins, and signoff's antenna check reads the same deck. The strict form, generated
# here from the kit's deck at run time, counts a diode only from the metal where it joins the gate:
# the edits are those of 'signoff help closing' (ihp-sg13g2). Over half an hour on the top's GDS.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_THREADS ?= 4

.PHONY: antenna-strict antenna-strict-fails

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "antenna: the kit's deck did not take the four edits"; exit 1; }
	echo "logger.info('strict antenna deck finished')" >> $@.new
	mv -f $@.new $@

# the routed GDS of LEVEL, reported under its build folder's name, so that each outline of the top
# keeps its own reports; KLayout reads the report path from the deck's folder, so paths are whole
ANTENNA_RUN := $(ANTENNA_DIR)/$(notdir $(OUT))
antenna-strict: $(ANTENNA_DIR)/strict.drc
	klayout -b -r $< -rd input=$(abspath $(OUT)/final.gds) -rd topcell=$(LEVEL) -rd threads=$(ANTENNA_THREADS) \
		-rd report=$(abspath $(ANTENNA_RUN).lyrdb) > $(ANTENNA_RUN).log 2>&1 || { tail -5 $(ANTENNA_RUN).log; exit 1; }
	python3 scripts/antenna_strict.py $(ANTENNA_RUN).lyrdb --log $(ANTENNA_RUN).log > $(ANTENNA_RUN).rpt; \
		status=$$?; cat $(ANTENNA_RUN).rpt; exit $$status

# one gate under a Metal2 plate with no diode must fail
antenna-strict-fails: $(ANTENNA_DIR)/strict.drc
	$(PYTHON_EXE) tests/cases/antenna_strict/make_bad.py $(ANTENNA_DIR)/bad.gds
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_DIR)/bad.gds) -rd topcell=antenna_bad -rd threads=1 \
		-rd report=$(abspath $(ANTENNA_DIR)/bad.lyrdb) > $(ANTENNA_DIR)/bad.log 2>&1 || { tail -5 $(ANTENNA_DIR)/bad.log; exit 1; }
	if python3 scripts/antenna_strict.py $(ANTENNA_DIR)/bad.lyrdb --log $(ANTENNA_DIR)/bad.log > $(ANTENNA_DIR)/bad.rpt; then \
		cat $(ANTENNA_DIR)/bad.rpt; echo "antenna-strict passed a gate with no diode"; exit 1; fi
	cat $(ANTENNA_DIR)/bad.rpt
	grep -q '^FAIL gate at' $(ANTENNA_DIR)/bad.rpt
