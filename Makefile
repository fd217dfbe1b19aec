LEVEL ?= ledge_band
BUILD ?= build
KIT_COPY := $(BUILD)/kit
THREADS := 8

# The top's outline is tall (release 1.0's, the default until the compact one is signed off) or
# compact. Each outline has a build folder and a sign-off configuration of its own.
OUTLINE ?= tall
ifeq ($(OUTLINE),tall)
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),compact)
OUTLINE_SUFFIX := _compact
else
$(error OUTLINE=$(OUTLINE): the top's outline is tall or compact)
endif
TOP_NAME := ledge_rip$(OUTLINE_SUFFIX)
TOP_OUT := $(BUILD)/$(TOP_NAME)
TOP_CONFIG := signoff/$(TOP_NAME).toml

ifeq ($(LEVEL),ledge_rip)
OUT := $(TOP_OUT)
DESIGN_JSON ?= design.json
BLOCKS := ledge_band
else
OUT := $(BUILD)/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
BLOCKS :=
endif

# The top is built on the routed partition's views. BLOCK_VIEW_DIR=views_placed builds it early on
# views of the placed partition, to try the top's own stages while the partition routes.
BLOCK_VIEW_DIR ?= views
ifeq ($(BLOCK_VIEW_DIR),views)
BLOCK_VIEW_HASH := final_views.hash
BLOCK_VIEW_TARGET := final_views
else
BLOCK_VIEW_HASH := views.hash
BLOCK_VIEW_TARGET := views
endif

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(BLOCK_VIEW_DIR))
SDC_FILES := $(wildcard constraints/$(LEVEL).*.sdc)
SETTINGS := flow/common.tcl flow/$(LEVEL)/settings.tcl
ifeq ($(LEVEL),ledge_rip)
SETTINGS += flow/ledge_rip/outline_$(OUTLINE).tcl
ifeq ($(OUTLINE),compact)
SETTINGS += flow/ledge_rip/regions.tcl
endif
endif

# a level with wire figures of its own reads them after the platform's
WIRE_RC := $(wildcard flow/$(LEVEL)/wire_rc.tcl)
ifneq ($(WIRE_RC),)
KIT_COPY := $(BUILD)/kit_$(LEVEL)
SETTINGS += $(WIRE_RC)
endif

export LEVEL OUT KIT_COPY BLOCKS BUILD BLOCK_VIEW_DIR OUTLINE
export FLOW_DIR := flow
export CONSTRAINTS_DIR := constraints

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE = $(OPENROAD) $(1) > $(OUT)/$(basename $(notdir $@)).log 2>&1 || { tail -20 $(OUT)/$(basename $(notdir $@)).log; exit 1; }

# A stage reruns when the content of its inputs changes: each .hash file holds a digest of
# the files and settings that a stage reads, and is rewritten only when that digest changes.
define digest
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

.DEFAULT_GOAL := place

.PHONY: FORCE synth floorplan scan pdn global_place stitch spares place views check-floorplan \
	ledge_band-synth ledge_band-place ledge_band-views ledge_rip-synth ledge_rip-place \
	ci-flow floorplan-check-fails audit-fails clean-level check-final handoff
FORCE:

synth: $(OUT)/synth.v
floorplan: $(OUT)/1_floorplan.odb
scan: $(OUT)/2_scan.odb
pdn: $(OUT)/3_pdn.odb
global_place: $(OUT)/4_gplace.odb
stitch: $(OUT)/5_stitch.odb
spares: $(OUT)/6_spares.odb
place: $(OUT)/7_place.odb
views: $(OUT)/views_placed/$(LEVEL).lef

ledge_band-synth ledge_band-place ledge_band-views ledge_rip-synth ledge_rip-place:
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# kit files that the tools read at run time
$(KIT_COPY)/setRC.tcl: $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl $(WIRE_RC)
	@mkdir -p $(dir $@)
	cat $^ > $@

# synthesis
$(OUT)/synth.hash: $(DESIGN_JSON) FORCE
	$(call digest,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script,$(LEVEL) $(BLOCKS))

$(OUT)/synth.v: $(OUT)/synth.hash
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
	grep -B2 -A200 "Number of cells\|cells$$" $(OUT)/synth_stat.rpt | head -120 > $(OUT)/synth_cells.rpt

# floorplan: outline, macros, keep-outs, rows, tracks and pins. It follows the netlist's content, so an
# RTL edit that synthesis leaves out (a simulation check) rebuilds nothing.
$(OUT)/1_floorplan.hash: $(OUT)/synth.v $(KIT_COPY)/setRC.tcl $(foreach view,$(BLOCK_VIEWS),$(view)/$(BLOCK_VIEW_HASH)) FORCE
	$(call digest,$(OUT)/synth.v flow/$(LEVEL)/floorplan.tcl $(SETTINGS) $(foreach view,$(BLOCK_VIEWS),$(view)/$(BLOCK_VIEW_HASH)),$(if $(BLOCKS),$(BLOCK_VIEW_DIR)))

$(OUT)/1_floorplan.odb: $(OUT)/1_floorplan.hash
	$(call STAGE,flow/$(LEVEL)/floorplan.tcl)

# scan flip-flops go in before the power grid
$(OUT)/2_scan.hash: $(OUT)/1_floorplan.odb FORCE
	$(call digest,$(OUT)/1_floorplan.hash flow/scan_replace.tcl $(SETTINGS),)

$(OUT)/2_scan.odb: $(OUT)/2_scan.hash
	$(call STAGE,flow/scan_replace.tcl)

# power grid
$(OUT)/3_pdn.hash: $(OUT)/2_scan.odb FORCE
	$(call digest,$(OUT)/2_scan.hash flow/$(LEVEL)/pdn.tcl $(SETTINGS),)

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.hash
	$(call STAGE,flow/$(LEVEL)/pdn.tcl)

# global placement
$(OUT)/4_gplace.hash: $(OUT)/3_pdn.odb FORCE
	$(call digest,$(OUT)/3_pdn.hash flow/global_place.tcl $(SETTINGS) $(SDC_FILES),)

$(OUT)/4_gplace.odb: $(OUT)/4_gplace.hash
	$(call STAGE,flow/global_place.tcl)

# scan chains stitched by location
$(OUT)/5_stitch.hash: $(OUT)/4_gplace.odb FORCE
	$(call digest,$(OUT)/4_gplace.hash flow/scan_stitch.tcl $(SETTINGS),)

$(OUT)/5_stitch.odb: $(OUT)/5_stitch.hash
	$(call STAGE,flow/scan_stitch.tcl)

# spare cell groups
$(OUT)/6_spares.hash: $(OUT)/5_stitch.odb FORCE
	$(call digest,$(OUT)/5_stitch.hash flow/spares.tcl $(SETTINGS),)

$(OUT)/6_spares.odb: $(OUT)/6_spares.hash
	$(call STAGE,flow/spares.tcl)

# repair and detailed placement, with the placed timing reports
$(OUT)/7_place.hash: $(OUT)/6_spares.odb FORCE
	$(call digest,$(OUT)/6_spares.hash flow/place.tcl $(SETTINGS) flow/$(LEVEL)/backend.tcl $(SDC_FILES),)

$(OUT)/7_place.odb: $(OUT)/7_place.hash
	$(call STAGE,flow/place.tcl)

# abstract and timing views of the placed block, one session a corner
$(OUT)/views_placed/views.hash: $(OUT)/7_place.odb FORCE
	$(call digest,$(OUT)/7_place.hash flow/views.tcl $(SETTINGS) $(SDC_FILES),)

$(OUT)/views_placed/$(LEVEL).lef: $(OUT)/views_placed/views.hash
	@for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(OUT)/views_placed/views_$$corner.log 2>&1 || { tail -20 $(OUT)/views_placed/views_$$corner.log; exit 1; }; \
	done

ifneq ($(BLOCKS),)
$(foreach view,$(BLOCK_VIEWS),$(view)/$(BLOCK_VIEW_HASH)): FORCE
	$(MAKE) LEVEL=$(notdir $(patsubst %/$(BLOCK_VIEW_DIR)/$(BLOCK_VIEW_HASH),%,$@)) $(BLOCK_VIEW_TARGET)
endif

# floorplan and scan targets on the placed database
check-floorplan: $(OUT)/7_place.odb
	ODB=$(OUT)/7_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the same targets on the routed database, with the final utilization and decap
check-final: $(OUT)/final.odb
	ODB=$(OUT)/final.odb FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a database that breaks its targets
floorplan-check-fails: $(OUT)/7_place.odb
	ODB=$(OUT)/7_place.odb BAD_ODB=$(OUT)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad/make_bad.tcl > $(OUT)/floorplan_bad.log 2>&1
	if ODB=$(OUT)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/floorplan_bad_check.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep FAIL $(OUT)/floorplan_bad_check.log
	grep -q 'FAIL macro .*u_sram_sw/u_macro R0' $(OUT)/floorplan_bad_check.log
	grep -q 'FAIL every signal pin on its edge' $(OUT)/floorplan_bad_check.log
	grep -q 'FAIL chain 0:' $(OUT)/floorplan_bad_check.log
	grep -q 'FAIL [0-9]* spare gates in' $(OUT)/floorplan_bad_check.log
	grep -q "FAIL every row's rails strapped" $(OUT)/floorplan_bad_check.log
	if ODB=$(OUT)/floorplan_bad.odb FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/floorplan_bad_final.log 2>&1; then \
		echo "check_floorplan passed a block without decap as routed"; exit 1; fi
	grep -q 'FAIL decap 0.00%' $(OUT)/floorplan_bad_final.log

# continuous integration: the partition through global placement and scan stitching
ci-flow:
	$(MAKE) LEVEL=ledge_band stitch
	$(MAKE) LEVEL=ledge_band audit

AUDIT_MODES := func shift mbist
.PHONY: audit
audit: $(OUT)/5_stitch.odb
	@for mode in $(AUDIT_MODES); do \
		ODB=$(OUT)/5_stitch.odb MODE=$$mode $(OPENROAD) flow/audit.tcl > $(OUT)/audit_$$mode.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)' $(OUT)/audit_$$mode.log; \
		if [ $$status -ne 0 ]; then tail -5 $(OUT)/audit_$$mode.log; echo "audit $$mode failed"; exit 1; fi; \
		if grep -E '\[(WARNING|ERROR) STA-' $(OUT)/audit_$$mode.log; then echo "audit $$mode: timing constraints gave warnings"; exit 1; fi; \
	done

# the audit must fail on a constraint that matches nothing
audit-fails: $(OUT)/5_stitch.odb
	rm -rf $(OUT)/audit_bad && mkdir -p $(OUT)/audit_bad
	cp constraints/$(LEVEL).*.sdc $(OUT)/audit_bad/
	cat tests/cases/audit_bad/unmatched.sdc >> $(OUT)/audit_bad/$(LEVEL).func.sdc
	CONSTRAINTS_DIR=$(OUT)/audit_bad ODB=$(OUT)/5_stitch.odb MODE=func $(OPENROAD) flow/audit.tcl > $(OUT)/audit_bad.log 2>&1; \
	if [ $$? -eq 0 ] && ! grep -E '\[(WARNING|ERROR) STA-' $(OUT)/audit_bad.log; then \
		echo "the audit passed a constraint that matches nothing"; exit 1; fi
	grep -E '\[(WARNING|ERROR) STA-' $(OUT)/audit_bad.log

clean-level:
	rm -rf $(OUT)

# a picture of the placed database for the documents
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PICTURE_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x*_c2_bm_bist.lef) $(foreach view,$(BLOCK_VIEWS),$(view)/ledge_band.lef)
comma := ,
empty :=
space := $(empty) $(empty)

# PICTURE_WINDOW=x0,y0,x1,y1 (um) draws that window alone, into placed_window.png
.PHONY: placement-image
placement-image: $(OUT)/7_place.odb
	ODB=$< DEF=$(OUT)/placed.def $(OPENROAD) scripts/placement_image.tcl > $(OUT)/placement_image.log 2>&1
	klayout -zz -rd def_file=$(OUT)/placed.def -rd lef_files=$(subst $(space),$(comma),$(strip $(PICTURE_LEFS))) \
		-rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		$(if $(PICTURE_WINDOW),-rd window=$(PICTURE_WINDOW) -rd out_file=$(OUT)/placed_window.png -rd width=1600,-rd out_file=$(OUT)/placed.png -rd width=$(if $(BLOCKS),1200,800)) \
		-r scripts/placement_image.py

# clock tree, routing, finishing and the project's own checks
include mk/backend.mk
include mk/checks.mk
include mk/bist.mk
include mk/handoff.mk
include mk/antenna.mk

# continuous integration, the README's test command
.PHONY: ci signoff
ci:
	scripts/ci.sh

# every level to GDS, signoff at each and the project's own checks; hours, outside CI
signoff:
	scripts/signoff.sh
