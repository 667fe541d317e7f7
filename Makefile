SHELL := /bin/bash
.DELETE_ON_ERROR:

# FLOW

DESIGN ?= quercus_utx
FLOW_BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)
export DESIGN FLOW_BUILD RTL_FILES
export QT_QPA_PLATFORM ?= offscreen

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads 4 -exit
FLOW_TOOLS = $(shell $(YOSYS) -V; $(OPENROAD) -version)

FLOW_COMMON = flow/lib/kit.tcl flow/$(DESIGN)/setup.tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/lib/open.tcl
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_COMMON) flow/lib/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v $(OPENROAD_COMMON) flow/lib/floorplan.tcl \
	flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pin_order.tcl flow/$(DESIGN)/pdn.tcl
SCAN_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/1_synth.scopes.tcl $(OPENROAD_COMMON) flow/lib/scan.tcl
PLACE_INPUTS = $(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/1_synth.scopes.tcl $(OPENROAD_COMMON) \
	flow/lib/place.tcl flow/lib/stitch.tcl flow/constraints/quercus_utx_func.sdc

# A stage runs again when the content of its inputs or the tool versions change, never for a date
# alone: its stamp holds their checksums and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(FLOW_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log and run time under the build folder.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "$(2)"
	@start=$$(date +%s); \
	if $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1; then \
		echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/reports/runtime.txt; \
	else \
		tail -40 $(FLOW_BUILD)/logs/$(2).log; echo "$(2) failed, see $(FLOW_BUILD)/logs/$(2).log"; exit 1; \
	fi
endef

.PHONY: synth floorplan scan place check-floorplan signoff-early flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.md5: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.scopes.tcl &: $(FLOW_BUILD)/1_synth.md5
	$(call run_stage,$(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(FLOW_BUILD)/2_floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_scan.md5: $(SCAN_INPUTS) FORCE
	$(call content_stamp,$(SCAN_INPUTS))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/scan.tcl,3_scan)

$(FLOW_BUILD)/3_place.md5: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/place.tcl,3_place)

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD_RUN) flow/check_floorplan.tcl

signoff-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/3_place.odb --out build/signoff_early

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:
