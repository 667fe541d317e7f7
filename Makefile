SHELL := /bin/bash
.DELETE_ON_ERROR:

# FLOW

DESIGN ?= quercus_utx
FLOW_BUILD ?= build/$(DESIGN)
# The release is the root level; every other level has its design JSON under designs/.
DESIGN_JSON ?= $(if $(filter quercus_utx,$(DESIGN)),design.json,designs/$(DESIGN).json)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export DESIGN DESIGN_JSON FLOW_BUILD RTL_FILES

DESIGN_TOP ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')

# A derivative level sources the stage scripts of the levels that it derives from and reads the
# release's constraints, so those files are among its stage inputs.
PARENT_quercus_utx_l8 = quercus_utx
PARENT_quercus_utx_l8_eco1 = quercus_utx_l8
PARENT_quercus_utx_l8b = quercus_utx_l8
BASE_LEVEL ?= $(or $(PARENT_$(DESIGN)),$(DESIGN))
BASE_FLOW = $(filter-out flow/$(DESIGN),flow/$(BASE_LEVEL) $(addprefix flow/,$(PARENT_$(BASE_LEVEL))))
CONSTRAINTS_LEVEL ?= $(lastword $(BASE_LEVEL) $(PARENT_$(BASE_LEVEL)))
FUNC_SDC ?= flow/constraints/$(CONSTRAINTS_LEVEL)_func.sdc

# A functional ECO changes the final database of the level that it derives from, in stages of
# its own, and never writes into that level's build folder.
ECO_LEVELS = quercus_utx_l8_eco1
ECO_START = $(if $(filter $(ECO_LEVELS),$(DESIGN)),build/$(BASE_LEVEL)/6_final.odb)

# Levels built from a patched copy of the sources, named by the folder of eco/ whose patches they
# take. Revision B is the ECO's function from synthesis, so it takes the ECO's patches.
PATCH_SET_quercus_utx_l8_eco1 = quercus_utx_l8_eco1
PATCH_SET_quercus_utx_l8b = quercus_utx_l8_eco1
PATCH_SET = $(PATCH_SET_$(DESIGN))
PATCHED_LEVELS = quercus_utx_l8_eco1 quercus_utx_l8b

export QT_QPA_PLATFORM ?= offscreen
export FLOW_HOME ?= /opt/orfs/flow

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads 4 -exit
FLOW_TOOLS = $(shell $(YOSYS) -V; $(OPENROAD) -version)

FLOW_COMMON = flow/lib/kit.tcl flow/$(DESIGN)/setup.tcl $(BASE_FLOW:%=%/setup.tcl)
OPENROAD_COMMON = $(FLOW_COMMON) flow/lib/open.tcl
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_COMMON) flow/lib/synth.tcl
# A level without floorplan scripts of its own takes its base level's.
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v $(OPENROAD_COMMON) flow/lib/floorplan.tcl \
	$(wildcard flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pin_order.tcl flow/$(DESIGN)/pdn.tcl) flow/lib/pins.tcl \
	$(foreach script,floorplan pin_order pdn,$(BASE_FLOW:%=%/$(script).tcl))
SCAN_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/1_synth.scopes.tcl $(OPENROAD_COMMON) flow/lib/scan.tcl
GLOBAL_INPUTS = $(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/1_synth.scopes.tcl $(OPENROAD_COMMON) \
	flow/lib/global_place.tcl flow/lib/stitch.tcl $(FUNC_SDC)
PLACE_INPUTS = $(FLOW_BUILD)/3_global.odb $(OPENROAD_COMMON) flow/lib/place.tcl flow/lib/path_groups.tcl \
	$(FUNC_SDC)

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

.PHONY: synth floorplan scan global place check-place check-place-db check-floorplan check-floorplan-selftest \
	check-place-selftest ci-place signoff-early signoff-early-synth signoff-size signoff-bench flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
global: $(FLOW_BUILD)/3_global.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.md5: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.scopes.tcl &: $(FLOW_BUILD)/1_synth.md5
	$(call run_stage,$(YOSYS) -c flow/lib/synth.tcl,1_synth)

# An ECO level has no stages from the floorplan to placement.
ifeq ($(ECO_START),)
$(FLOW_BUILD)/2_floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_scan.md5: $(SCAN_INPUTS) FORCE
	$(call content_stamp,$(SCAN_INPUTS))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/scan.tcl,3_scan)

$(FLOW_BUILD)/3_global.md5: $(GLOBAL_INPUTS) FORCE
	$(call content_stamp,$(GLOBAL_INPUTS))

$(FLOW_BUILD)/3_global.odb: $(FLOW_BUILD)/3_global.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/global_place.tcl,3_global)

$(FLOW_BUILD)/3_place.md5: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/place.tcl,3_place)
endif

# CHECKS
# Each check and selftest case is a target of its own, so make -j runs them side by side. The
# two SDC modes are checked in separate sessions, because OpenSTA cannot drop one mode's
# constraints before the other's are read.
MODES = func shift
SELFTEST = $(FLOW_BUILD)/selftest
SDC_CHECKS = $(addprefix check-sdc-,$(MODES))

.PHONY: $(SDC_CHECKS)

check-place: check-place-db $(SDC_CHECKS)

check-place-db: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD_RUN) flow/check_place.tcl

$(SDC_CHECKS): check-sdc-%: $(FLOW_BUILD)/3_place.odb
	CHECK_MODE=$* $(OPENROAD_RUN) flow/check_sdc.tcl

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD_RUN) flow/check_floorplan.tcl

# SELFTESTS
# Each check must fail on a damaged copy of its input: a database, the settings or an SDC. A case
# is named by its damage.
PLACE_DAMAGES = macro_overlap supply_open
SDC_DAMAGES = sdc_unmatched sdc_unconstrained
FLOORPLAN_DAMAGES = macro_flip pin_side channel chain_end settings utilization \
	$(if $(filter quercus_utx_l8 quercus_utx_l8b,$(DESIGN)),slice_column)

define selftest
	@mkdir -p $(SELFTEST)
	@DAMAGE=$* $(OPENROAD_RUN) flow/damage.tcl > $(SELFTEST)/$*.damage.log 2>&1 \
		|| { tail -5 $(SELFTEST)/$*.damage.log; echo "$*: the damaged copy was not made"; exit 1; }
	@case $* in \
		settings) copy="CHECK_SETTINGS=$(SELFTEST)/settings.tcl" ;; \
		utilization) copy="CHECK_FLOORPLAN_DB=$(SELFTEST)/utilization.odb" ;; \
		sdc_*) copy="CHECK_SDC=$(SELFTEST)/$*.sdc CHECK_MODE=func" ;; \
		*) copy="CHECK_PLACED_DB=$(SELFTEST)/$*.odb CHECK_MODE=func" ;; \
	esac; \
	env $$copy $(OPENROAD_RUN) flow/check_$(1).tcl > $(SELFTEST)/$*.log 2>&1; \
	status=$$?; \
	grep '^FAIL' $(SELFTEST)/$*.log | sed "s/^/$*: /"; \
	if [ $$status -eq 0 ]; then echo "$*: check_$(1) passed a damaged input"; exit 1; fi; \
	grep -q '^FAIL' $(SELFTEST)/$*.log || { echo "$*: check_$(1) stopped without a finding"; exit 1; }
endef

PLACE_CASES = $(addprefix selftest-,$(PLACE_DAMAGES))
SDC_CASES = $(addprefix selftest-,$(SDC_DAMAGES))
FLOORPLAN_CASES = $(addprefix selftest-,$(FLOORPLAN_DAMAGES))

.PHONY: $(PLACE_CASES) $(SDC_CASES) $(FLOORPLAN_CASES)

$(PLACE_CASES): selftest-%: $(FLOW_BUILD)/3_place.odb
	$(call selftest,place)

$(SDC_CASES): selftest-%: $(FLOW_BUILD)/3_place.odb
	$(call selftest,sdc)

$(FLOORPLAN_CASES): selftest-%: $(FLOW_BUILD)/3_place.odb
	$(call selftest,floorplan)

check-floorplan-selftest: $(FLOORPLAN_CASES)
	@echo "every damaged input failed its check"

check-place-selftest: $(PLACE_CASES) $(SDC_CASES)
	@echo "every damaged input failed its check"

signoff-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/3_place.odb --out build/signoff_early/$(DESIGN)

# A level that CI does not place is judged on its synthesized netlist.
signoff-early-synth: $(FLOW_BUILD)/1_synth.v
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/1_synth.v --out build/signoff_early_synth/$(DESIGN)

signoff-size: $(FLOW_BUILD)/1_synth.v
	signoff run signoff/$(DESIGN).toml --only size --out build/signoff_size/$(DESIGN)

signoff-bench: $(if $(PATCH_SET),sources)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j $(TEST_CORES) --out build/signoff_bench/$(DESIGN)

# The longest parts are listed first, so that make -j starts them first.
ci-place: signoff-early check-place check-place-selftest check-floorplan check-floorplan-selftest

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:

# TESTS
# The README's test command: the model's own tests, and for each level the sign-off run of the
# bench with its mutants and coverage on the RTL. Under make -j the levels run side by side,
# each on its share of the cores. A patched level's own make builds its patched copy first.
# Revision B has the ECO's RTL, bench and cases, patched from the same files, so the ECO's bench,
# mutant and coverage runs serve it too; its own test runs the lock and design checks.
LEVELS = quercus_utx quercus_utx_l8 $(ECO_LEVELS) quercus_utx_l8b
LEVEL_TESTS = $(addprefix test-,$(LEVELS))
TEST_CHECKS = lock,design,bench,mutants,coverage
TEST_CHECKS_quercus_utx_l8b = lock,design
TEST_CORES ?= 7
# The level's build folder, design JSON and RTL list are taken out of the environment that this
# make exports, so that each level's make derives its own.
LEVEL_MAKE = env -u DESIGN_JSON -u FLOW_BUILD -u RTL_FILES $(MAKE) --no-print-directory

.PHONY: test model-test $(LEVEL_TESTS)
test: model-test $(LEVEL_TESTS)

model-test:
	python3 -m pytest -q model/test_model.py

$(LEVEL_TESTS): test-%:
	$(if $(filter $(PATCHED_LEVELS),$*),$(LEVEL_MAKE) DESIGN=$* sources)
	signoff run signoff/$*.toml --only $(or $(TEST_CHECKS_$*),$(TEST_CHECKS)) -j $(TEST_CORES) \
		--out build/signoff_test/$*

# FINAL CHECKS
# SLVT share and pin order on the final database, and the floorplan and scan targets again. An ECO
# level's floorplan is the one of the level that it changes.
FLOORPLAN_DB = $(if $(ECO_START),build/$(BASE_LEVEL),$(FLOW_BUILD))/2_floorplan.odb
.PHONY: check-final check-final-selftest signoff
check-final: $(FLOW_BUILD)/6_final.odb
	CHECK_FINAL_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD_RUN) flow/check_final.tcl
	CHECK_PLACED_DB=$(FLOW_BUILD)/6_final.odb CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD_RUN) flow/check_floorplan.tcl

check-final-selftest: $(FLOW_BUILD)/6_final.odb
	@mkdir -p build/selftest_final/$(DESIGN)
	@echo "set slvt_limit 0.001" > build/selftest_final/$(DESIGN)/settings.tcl
	@CHECK_FINAL_DB=$(FLOW_BUILD)/6_final.odb DAMAGED_DB=build/selftest_final/$(DESIGN)/pins.odb \
		$(OPENROAD_RUN) flow/damage_final.tcl > build/selftest_final/$(DESIGN)/damage.log 2>&1
	@if CHECK_FINAL_DB=build/selftest_final/$(DESIGN)/pins.odb CHECK_SETTINGS=build/selftest_final/$(DESIGN)/settings.tcl \
		$(OPENROAD_RUN) flow/check_final.tcl > build/selftest_final/$(DESIGN)/check.log 2>&1; then \
		echo "check-final passed a damaged database"; exit 1; fi
	@grep -q "FAIL  SLVT share" build/selftest_final/$(DESIGN)/check.log && grep -q "FAIL  north edge" build/selftest_final/$(DESIGN)/check.log \
		|| { echo "check-final failed, but not on the damage"; exit 1; }
	@echo "check-final failed on the damaged database and settings, as it must"

include flow/backend.mk
include flow/functional_eco.mk
include flow/eco.mk
include tests/checks.mk
include tb/assert.mk
include flow/clock.mk
include flow/handoff.mk
include flow/pictures.mk
include flow/recovery.mk

# SIGN-OFF
# The whole flow to GDS, the sign-off run in both modes and the project's own checks. Every part
# runs even when an earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv. The pin table is built first, because the
# sign-off run compares it with the committed one, so this rule follows the included files.
SIGNOFF_ARGS ?=
SIGNOFF_RECORD ?=
# An ECO level moves no clock sinks, so check-eco has nothing to judge there. The leaves that take
# its new flops are judged by the sign-off run's clocks and electrical checks.
SIGNOFF_CHECKS = scan-sim scan-sim-selftest reset-sim reset-sim-selftest check-final check-final-selftest \
	pin-table-selftest clock-figures clock-figures-selftest ir-map ir-map-selftest unit-picture \
	$(if $(ECO_START),,check-eco check-eco-selftest)
# With no level named, the release and the derivative are built and signed off side by side,
# each in a make of its own, whose stages keep their own thread counts, with its log in
# build/signoff-LEVEL.log. An ECO level's make starts only once the make of the level that it
# changes has returned, because it starts from that level's final database. The target fails if
# any level fails. SIGNOFF_RECORD names the levels whose figures the run records, so that one
# level can be recorded without the others.
SIGNOFF_LEVELS = quercus_utx quercus_utx_l8 quercus_utx_l8b
ifeq ($(origin DESIGN),file)
signoff:
	@mkdir -p build; status=0; \
	start_level() { \
		args="$(SIGNOFF_ARGS)"; \
		case " $(SIGNOFF_RECORD) " in *" $$1 "*) args="$$args --record";; esac; \
		$(LEVEL_MAKE) DESIGN=$$1 SIGNOFF_ARGS="$$args" signoff > build/signoff-$$1.log 2>&1 & \
		eval "pid_$$1=$$!"; \
	}; \
	finish_level() { \
		eval "pid=\$${pid_$$1:-}"; \
		[ -n "$$pid" ] || return 0; \
		eval "pid_$$1="; \
		if wait $$pid; then result=passed; else result=FAILED; status=1; fi; \
		echo "== $$1: sign-off and own checks $$result (build/signoff-$$1.log)"; \
		grep -E "SIGNOFF|failed$$" build/signoff-$$1.log || true; \
	}; \
	for level in $(SIGNOFF_LEVELS); do start_level $$level; done; \
	$(foreach level,$(ECO_LEVELS),finish_level $(PARENT_$(level)); start_level $(level);) \
	for level in $(SIGNOFF_LEVELS) $(ECO_LEVELS); do finish_level $$level; done; \
	exit $$status
else
signoff: $(FLOW_BUILD)/6_final.gds $(PIN_TABLE) $(if $(PATCH_SET),sources) $(if $(ECO_START),$(FROZEN_TABLE))
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	for target in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status
endif
