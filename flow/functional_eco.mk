# FUNCTIONAL ECO
# An ECO level builds from a copy of the RTL, model, testbench and cases with its patches from
# eco/LEVEL applied, and its stages start from the final database of the level that it changes.

# A patched level that is no ECO, such as revision B, takes the patched copy and its cases alone
# and builds through every stage of the flow from synthesis.

ifneq ($(PATCH_SET),)

ECO_SOURCE = $(FLOW_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/$(PATCH_SET)/*.patch))
ECO_ORIGINALS = $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_CASES = $(ECO_SOURCE)/tests/cases/lanes8/invert
ECO_CASE_COMMAND = python3 $(ECO_SOURCE)/model/gen_cases.py --lanes 8 --out $(ECO_SOURCE)/tests/cases/lanes8 invert

.PHONY: sources

sources: $(ECO_SOURCE)/patch.log $(ECO_CASES)/expect.txt

# PATCHED COPY
# Each patch is tried with --dry-run before it is applied, and must apply exactly: no fuzz and
# nothing reversed. A patch that does not apply stops make and leaves no copy behind.
$(FLOW_BUILD)/src.md5: $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
	$(call content_stamp,$(ECO_ORIGINALS) $(ECO_PATCHES))

PATCH = patch -d $(ECO_SOURCE).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch

$(ECO_SOURCE)/patch.log: $(FLOW_BUILD)/src.md5
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/$(PATCH_SET)"; exit 1; }
	@rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp --parents $(ECO_ORIGINALS) $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		{ $(PATCH) --dry-run < $$patch && $(PATCH) < $$patch; } >> $(ECO_SOURCE).new/patch.log 2>&1 \
			|| { cat $(ECO_SOURCE).new/patch.log; echo "$$patch does not apply to the copy"; rm -rf $(ECO_SOURCE).new; exit 1; }; \
	done
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)

$(RTL_FILES): $(ECO_SOURCE)/patch.log ;

# CASES OF THE PATCHED MODEL
$(ECO_CASES)/stim.txt $(ECO_CASES)/payload.hex $(ECO_CASES)/expect.txt &: $(ECO_SOURCE)/patch.log
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -rf $(ECO_CASES)
	@echo "$(ECO_CASE_COMMAND)"
	@$(ECO_CASE_COMMAND) > $(FLOW_BUILD)/logs/cases.log 2>&1 \
		|| { cat $(FLOW_BUILD)/logs/cases.log; echo "the patched model did not write the cases"; exit 1; }

endif

ifneq ($(ECO_START),)

.PHONY: eco-splice eco-place eco-repair frozen-table

eco-splice: $(FLOW_BUILD)/eco_1_splice.odb
eco-place: $(FLOW_BUILD)/eco_2_place.odb
eco-repair: $(FLOW_BUILD)/eco_3_repair.odb

# ECO STAGES
# Every stage reads the settings and procedures of the level's own flow folder. The placement
# lists the scan chains again with the new flops in them. The start's files are read and never
# made here.
ECO_STAGE_SCRIPTS = $(foreach stage,splice place repair route,flow/$(DESIGN)/$(stage).tcl)
ECO_COMMON = $(BACKEND_COMMON) $(call BASE_SETTINGS,cts eco route) \
	$(filter-out $(ECO_STAGE_SCRIPTS) flow/$(DESIGN)/setup.tcl,$(sort $(wildcard flow/$(DESIGN)/*.tcl)))
SPLICE_INPUTS = $(ECO_START) $(FLOW_BUILD)/1_synth.v $(ECO_COMMON) flow/$(DESIGN)/splice.tcl
ECO_PLACE_INPUTS = $(FLOW_BUILD)/eco_1_splice.odb build/$(BASE_LEVEL)/reports/3_place.chains.txt $(ECO_COMMON) \
	flow/$(DESIGN)/place.tcl
ECO_REPAIR_INPUTS = $(FLOW_BUILD)/eco_2_place.odb $(ECO_COMMON) flow/$(DESIGN)/repair.tcl
ECO_ROUTE_INPUTS = $(FLOW_BUILD)/eco_3_repair.odb $(ECO_COMMON) flow/$(DESIGN)/route.tcl

$(ECO_START) build/$(BASE_LEVEL)/reports/3_place.chains.txt:
	@echo "no $@: make DESIGN=$(BASE_LEVEL) final builds the database that $(DESIGN) starts from"; exit 1

$(FLOW_BUILD)/eco_1_splice.md5: $(SPLICE_INPUTS) FORCE
	$(call content_stamp,$(SPLICE_INPUTS))

$(FLOW_BUILD)/eco_1_splice.odb: $(FLOW_BUILD)/eco_1_splice.md5
	$(call run_stage,$(OPENROAD_RUN) flow/$(DESIGN)/splice.tcl,eco_1_splice)

$(FLOW_BUILD)/eco_2_place.md5: $(ECO_PLACE_INPUTS) FORCE
	$(call content_stamp,$(ECO_PLACE_INPUTS))

$(FLOW_BUILD)/eco_2_place.odb $(FLOW_BUILD)/reports/3_place.chains.txt &: $(FLOW_BUILD)/eco_2_place.md5
	$(call run_stage,$(OPENROAD_RUN) flow/$(DESIGN)/place.tcl,eco_2_place)

$(FLOW_BUILD)/eco_3_repair.md5: $(ECO_REPAIR_INPUTS) FORCE
	$(call content_stamp,$(ECO_REPAIR_INPUTS))

$(FLOW_BUILD)/eco_3_repair.odb: $(FLOW_BUILD)/eco_3_repair.md5
	$(call run_stage,$(OPENROAD_RUN) flow/$(DESIGN)/repair.tcl,eco_3_repair)

# The route writes the router_violations line that the final stage reads.
$(FLOW_BUILD)/5_eco.md5: $(ECO_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ECO_ROUTE_INPUTS))

$(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/reports/5_eco.txt &: $(FLOW_BUILD)/5_eco.md5
	$(call run_stage,$(ROUTE_SLOT) $(OPENROAD_RUN) flow/$(DESIGN)/route.tcl,5_eco)

# FROZEN TABLE
# The exceptions of [frozen] are the ECO's new registers, which hang on the clock tree. The
# sign-off run holds the committed copy to this one.
FROZEN_TABLE = $(FLOW_BUILD)/frozen.toml
FROZEN_REGISTERS = $(FLOW_BUILD)/reports/eco_1_splice.registers.txt

frozen-table: $(FROZEN_TABLE)

$(FROZEN_TABLE): $(FLOW_BUILD)/eco_1_splice.odb flow/$(DESIGN)/frozen_table.py
	python3 flow/$(DESIGN)/frozen_table.py --start $(ECO_START) --registers $(FROZEN_REGISTERS) --out $@

endif
