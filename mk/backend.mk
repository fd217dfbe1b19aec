BACKEND_SETTINGS := $(SETTINGS) flow/$(LEVEL)/backend.tcl

.PHONY: cts global_route detail_route finish final_views layout_image

cts: $(OUT)/8_cts.odb
global_route: $(OUT)/9_groute.odb
detail_route: $(OUT)/10_droute.odb
finish: $(OUT)/final.gds
final_views: $(OUT)/views/final_views.done

# clock tree and timing repair against the tree's own port budgets
$(OUT)/8_cts.hash: $(OUT)/7_place.odb FORCE
	$(call digest,$(OUT)/7_place.hash flow/cts.tcl $(BACKEND_SETTINGS) $(SDC_FILES),)

$(OUT)/8_cts.odb: $(OUT)/8_cts.hash
	$(call STAGE,flow/cts.tcl)

# decap, port diodes, global route, repair on its parasitics and antenna repair
$(OUT)/9_groute.hash: $(OUT)/8_cts.odb FORCE
	$(call digest,$(OUT)/8_cts.hash flow/global_route.tcl $(BACKEND_SETTINGS) $(SDC_FILES),)

$(OUT)/9_groute.odb: $(OUT)/9_groute.hash
	$(call STAGE,flow/global_route.tcl)

# A short global route that may leave congestion, to judge a placement by its overflow before the
# full route (no database saved), and a map of the tiles over capacity on the placed layout.
.PHONY: groute-probe congestion-map
groute-probe: $(OUT)/8_cts.odb
	$(OPENROAD) flow/groute_probe.tcl > $(OUT)/groute_probe.log 2>&1 || { tail -20 $(OUT)/groute_probe.log; exit 1; }
	grep -A10 "Final congestion report" $(OUT)/groute_probe.log

congestion-map: $(OUT)/groute_probe_congestion.rpt placement-image
	klayout -zz -rd def_file=$(OUT)/placed.def -rd lef_files=$(subst $(space),$(comma),$(strip $(PICTURE_LEFS))) \
		-rd report=$(OUT)/groute_probe_congestion.rpt -rd out_file=$(OUT)/congestion$(if $(PICTURE_WINDOW),_window).png \
		-rd width=1600 $(if $(PICTURE_WINDOW),-rd window=$(PICTURE_WINDOW)) -r scripts/congestion_map.py

# detailed route, with one more pass after antenna repair
$(OUT)/10_droute.hash: $(OUT)/9_groute.odb FORCE
	$(call digest,$(OUT)/9_groute.hash flow/detail_route.tcl $(BACKEND_SETTINGS),)

$(OUT)/10_droute.odb: $(OUT)/10_droute.hash
	$(call STAGE,flow/detail_route.tcl)

# the nets that the router's last markers name, routed again, and timing repair on the routed wires
$(OUT)/11_eco.hash: $(OUT)/10_droute.odb FORCE
	$(call digest,$(OUT)/10_droute.hash flow/eco.tcl flow/eco_step.tcl flow/eco_timing.tcl flow/$(LEVEL)/eco_settings.tcl $(SDC_FILES) $(BACKEND_SETTINGS),)

# a round that changes nothing copies the routed database, whose date the copy keeps: touch it, so
# that it is newer than its digest and the stage does not run again at the next make
$(OUT)/11_eco.odb: $(OUT)/11_eco.hash
	$(call STAGE,flow/eco.tcl)
	touch $@

# fill cells and the final database
$(OUT)/finish.hash: $(OUT)/11_eco.odb FORCE
	$(call digest,$(OUT)/11_eco.hash flow/finish.tcl $(BACKEND_SETTINGS) $(wildcard flow/$(LEVEL)/finish_settings.tcl),)

$(OUT)/final.odb: $(OUT)/finish.hash
	$(call STAGE,flow/finish.tcl)

# GDS: the kit's cell and macro layouts under the routed top, then metal fill in the top cell alone.
# KLayout reads a relative LEF path from the DEF's folder, so the blocks' views are given whole.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef) \
	$(foreach block,$(BLOCKS),$(abspath $(BUILD)/$(block)/views/$(block).lef))
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(master).gds) \
	$(foreach block,$(BLOCKS),$(abspath $(BUILD)/$(block)/final.gds))
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(OUT)/final.gds: $(OUT)/final.odb flow/stream.py flow/fill.py $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final.gds)
	klayout -zz -rd def_file=$(OUT)/final.def -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
		-rd layer_map=$(LAYER_MAP) -rd top=$(LEVEL) -rd out_file=$(OUT)/final_unfilled.gds \
		-r flow/stream.py > $(OUT)/stream.log 2>&1 || { tail -5 $(OUT)/stream.log; exit 1; }
	klayout -zz -rd in_file=$(OUT)/final_unfilled.gds -rd out_file=$(OUT)/final_filled.gds -rd top=$(LEVEL) -rd "blocks=$(BLOCKS)" \
		-r flow/fill.py > $(OUT)/fill.log 2>&1 || { tail -5 $(OUT)/fill.log; exit 1; }
	mv -f $(OUT)/final_filled.gds $@

# views of the routed block for the top, one session a corner; the fast one writes the abstract and netlist last
$(OUT)/views/final_views.hash: $(OUT)/final.odb FORCE
	$(call digest,$(OUT)/finish.hash flow/final_views.tcl $(BACKEND_SETTINGS) $(SDC_FILES),)

$(OUT)/views/final_views.done: $(OUT)/views/final_views.hash
	@for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(OPENROAD) flow/final_views.tcl > $(OUT)/views/final_views_$$corner.log 2>&1 || { tail -20 $(OUT)/views/final_views_$$corner.log; exit 1; }; \
	done
	cp $(SDC_FILES) $(OUT)/views/
	touch $@

# a small picture of the routed block
layout_image: $(OUT)/layout.png

$(OUT)/layout.png: $(OUT)/final.gds flow/layout_image.py
	klayout -zz -rd gds_file=$< -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		-rd out_file=$@ -r flow/layout_image.py
