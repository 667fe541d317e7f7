# BACK END
# Detailed routing takes 8 threads and every other stage 4, pinned so that runs repeat.

ROUTE_THREADS ?= 8
export ROUTE_THREADS
# Every stage that runs the detailed router waits for a route slot.
ROUTE_SLOT = flow/lib/route_slot.sh
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_COMMON = $(OPENROAD_COMMON) flow/lib/corners.tcl $(FUNC_SDC) $(RECOVERY_PROCS)
# A derivative's stage settings source its base level's.
BASE_SETTINGS = $(foreach script,$(1),$(BASE_FLOW:%=%/$(script).tcl))

# A level that recovers power does so in a stage of its own after the clock tree and after global
# route, and the next stage starts from the recovered database.
RECOVERY_LEVELS = quercus_utx_l8b
RECOVERY = $(filter $(RECOVERY_LEVELS),$(DESIGN))
RECOVERY_PROCS = $(if $(RECOVERY),flow/lib/recovery.tcl)
GLOBAL_ROUTE_START = $(FLOW_BUILD)/$(if $(RECOVERY),4_recover,4_cts).odb
ROUTE_START = $(FLOW_BUILD)/$(if $(RECOVERY),5_recover,5_global).odb

CTS_INPUTS = $(FLOW_BUILD)/3_place.odb $(BACKEND_COMMON) flow/lib/cts.tcl flow/$(DESIGN)/cts.tcl $(call BASE_SETTINGS,cts)
RECOVERY_INPUTS = $(BACKEND_COMMON) flow/lib/recover.tcl flow/$(DESIGN)/cts.tcl flow/$(DESIGN)/route.tcl \
	$(call BASE_SETTINGS,cts route)
GLOBAL_ROUTE_INPUTS = $(GLOBAL_ROUTE_START) $(BACKEND_COMMON) flow/lib/global_route.tcl \
	flow/$(DESIGN)/cts.tcl flow/$(DESIGN)/route.tcl $(call BASE_SETTINGS,cts route)
ROUTE_INPUTS = $(ROUTE_START) $(OPENROAD_COMMON) flow/lib/corners.tcl flow/lib/route.tcl flow/$(DESIGN)/route.tcl \
	$(call BASE_SETTINGS,route)
ECO_INPUTS = $(FLOW_BUILD)/5_route.odb $(BACKEND_COMMON) flow/lib/eco.tcl $(if $(RECOVERY),flow/lib/eco_plan.tcl flow/lib/eco_fix.tcl) \
	flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/cts.tcl \
	flow/$(DESIGN)/route.tcl $(call BASE_SETTINGS,eco cts route)
FINAL_INPUTS = $(FLOW_BUILD)/5_eco.odb $(BACKEND_COMMON) flow/lib/finish.tcl
VIEW_INPUTS = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(OPENROAD_COMMON) flow/lib/views.tcl \
	$(FUNC_SDC)
VIEW_CORNERS = ss tt ff
GDS_CELLS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x28.lef
GDS_INPUTS = $(FLOW_BUILD)/6_final.def $(GDS_CELLS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py $(shell command -v $(KLAYOUT))

.PHONY: cts global-route route eco final gds views

cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(if $(RECOVERY),$(FLOW_BUILD)/5_recover.odb,$(FLOW_BUILD)/5_global.odb)
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: gds views
gds: $(FLOW_BUILD)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/6_final_$(corner).lib)

# An ECO level makes its own 5_eco.odb from the final database that it starts from.
ifeq ($(ECO_START),)
$(FLOW_BUILD)/4_cts.md5: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/cts.tcl,4_cts)

$(FLOW_BUILD)/5_global.md5: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(GLOBAL_ROUTE_INPUTS))

$(FLOW_BUILD)/5_global.odb: $(FLOW_BUILD)/5_global.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/global_route.tcl,5_global)

ifneq ($(RECOVERY),)
$(FLOW_BUILD)/4_recover.md5: $(FLOW_BUILD)/4_cts.odb $(RECOVERY_INPUTS) FORCE
	$(call content_stamp,$(FLOW_BUILD)/4_cts.odb $(RECOVERY_INPUTS))

$(FLOW_BUILD)/4_recover.odb: $(FLOW_BUILD)/4_recover.md5
	$(call run_stage,RECOVERY_STAGE=4_cts $(OPENROAD_RUN) flow/lib/recover.tcl,4_recover)

$(FLOW_BUILD)/5_recover.md5: $(FLOW_BUILD)/5_global.odb $(RECOVERY_INPUTS) FORCE
	$(call content_stamp,$(FLOW_BUILD)/5_global.odb $(RECOVERY_INPUTS))

$(FLOW_BUILD)/5_recover.odb: $(FLOW_BUILD)/5_recover.md5
	$(call run_stage,RECOVERY_STAGE=5_global $(OPENROAD_RUN) flow/lib/recover.tcl,5_recover)
endif

$(FLOW_BUILD)/5_route.md5: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.md5
	$(call run_stage,$(ROUTE_SLOT) $(OPENROAD_RUN) flow/lib/route.tcl,5_route)

# Fixes on the routed database: clock sinks far from their leaf driver.
$(FLOW_BUILD)/5_eco.md5: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS))

# A recovering level then plans setup and hold moves on the extraction of the routed block and
# makes them in a session of its own.
ECO_SESSIONS = $(ROUTE_SLOT) $(OPENROAD_RUN) flow/lib/eco.tcl \
	$(if $(RECOVERY),&& $(OPENROAD_RUN) flow/lib/eco_plan.tcl && $(ROUTE_SLOT) $(OPENROAD_RUN) flow/lib/eco_fix.tcl)

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.md5
	$(call run_stage,{ $(ECO_SESSIONS); },5_eco)
endif

$(FLOW_BUILD)/6_final.md5: $(FINAL_INPUTS) FORCE
	$(call content_stamp,$(FINAL_INPUTS))

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.lef \
		$(FLOW_BUILD)/6_final.sdc $(FLOW_BUILD)/6_final.spef &: $(FLOW_BUILD)/6_final.md5
	$(call run_stage,$(OPENROAD_RUN) flow/lib/finish.tcl,6_final)

$(FLOW_BUILD)/6_views.md5: $(VIEW_INPUTS) FORCE
	$(call content_stamp,$(VIEW_INPUTS))

$(FLOW_BUILD)/6_final_%.lib: $(FLOW_BUILD)/6_views.md5
	$(call run_stage,VIEW_CORNER=$* $(OPENROAD_RUN) flow/lib/views.tcl,6_final_$*)

$(FLOW_BUILD)/6_gds.md5: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS))

# The layer map and LEF paths come from the kit's KLayout technology, with the LEFs named
# relative to the DEF's folder, or the signal vias are lost with a warning alone. The fakeram
# macros have no GDS and stay empty cells. The top cell is named after the top module, which an
# ECO level shares with the level that it changes.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_gds.md5
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/6_final.lyt --reference-dir $(FLOW_BUILD) --lef-files $(GDS_LEFS)
	$(call run_stage,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) \
		-rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/6_final.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py,6_gds)
