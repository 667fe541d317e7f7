# HAND-OFF

# The release's views go to build/handoff and a derivative's to a folder of its own below it.
HANDOFF ?= $(if $(filter quercus_utx,$(DESIGN)),build/handoff,build/handoff/$(DESIGN))
HANDOFF_SELFTEST ?= build/handoff_selftest/$(DESIGN)
# A derivative keeps the release's pin order, and an ECO level has no pin order file of its own.
PIN_ORDER_FILES = $(wildcard flow/$(DESIGN)/pin_order.tcl) $(BASE_FLOW:%=%/pin_order.tcl)
PIN_ORDER_SOURCE = $(lastword $(PIN_ORDER_FILES))
PIN_TABLE = $(HANDOFF)/$(DESIGN)_pins.csv
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _physical.v .spef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(MODES),_$(mode).sdc) _pins.csv)

.PHONY: handoff pin-table pin-table-selftest

handoff: $(HANDOFF_VIEWS)
	@missing=""; \
	for view in $(HANDOFF_VIEWS); do [ -s $$view ] || missing="$$missing $$view"; done; \
	if [ -n "$$missing" ]; then echo "hand-off views missing or empty:$$missing"; exit 1; fi
	@ls -l $(HANDOFF_VIEWS)
	@echo "$(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

define run_handoff
	@mkdir -p $(HANDOFF)/logs
	@echo "$(2)"
	@$(1) > $(HANDOFF)/logs/$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/$(2).log; echo "$(2) failed, see $(HANDOFF)/logs/$(2).log"; exit 1; }
endef

# COPIES OF THE FLOW VIEWS
$(HANDOFF)/$(DESIGN).gds: $(FLOW_BUILD)/6_final.gds
	$(copy_view)

$(HANDOFF)/$(DESIGN).lef: $(FLOW_BUILD)/6_final.lef
	$(copy_view)

$(HANDOFF)/$(DESIGN).v: $(FLOW_BUILD)/6_final.v
	$(copy_view)

$(HANDOFF)/$(DESIGN).spef: $(FLOW_BUILD)/6_final.spef
	$(copy_view)

$(HANDOFF)/$(DESIGN)_%.lib: $(FLOW_BUILD)/6_final_%.lib
	$(copy_view)

# NETLIST WITH PHYSICAL CELLS
$(HANDOFF)/$(DESIGN)_physical.v: $(FLOW_BUILD)/6_final.odb $(OPENROAD_COMMON) flow/lib/handoff_netlist.tcl
	$(call run_handoff,HANDOFF_NETLIST=$@ $(OPENROAD_RUN) flow/lib/handoff_netlist.tcl,netlist)

# CONSTRAINTS BY MODE
$(HANDOFF)/$(DESIGN)_%.sdc: flow/constraints/$(CONSTRAINTS_LEVEL)_%.sdc $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef \
		$(OPENROAD_COMMON) flow/lib/corners.tcl flow/lib/handoff_sdc.tcl
	$(call run_handoff,HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_SDC_SOURCE=$< $(OPENROAD_RUN) flow/lib/handoff_sdc.tcl,sdc_$*)

# PIN TABLE
pin-table: $(PIN_TABLE)

$(PIN_TABLE): $(FLOW_BUILD)/6_final.odb $(OPENROAD_COMMON) $(PIN_ORDER_FILES) flow/lib/pins.tcl \
		flow/lib/pin_table.tcl
	$(call run_handoff,PIN_TABLE=$@ $(OPENROAD_RUN) flow/lib/pin_table.tcl,pin_table)
	@tail -1 $(HANDOFF)/logs/pin_table.log

# The table must refuse a pin order that differs from the database. The copy swaps the two
# north pins that follow the grant data.
pin-table-selftest: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF_SELFTEST)
	@rm -f $(HANDOFF_SELFTEST)/pins.csv
	@sed 's/grant_valid grant_ready/grant_ready grant_valid/' $(PIN_ORDER_SOURCE) > $(HANDOFF_SELFTEST)/pin_order.tcl
	@if cmp -s $(PIN_ORDER_SOURCE) $(HANDOFF_SELFTEST)/pin_order.tcl; then \
		echo "the pin order has no 'grant_valid grant_ready' to swap"; exit 1; fi
	@if PIN_ORDER=$(HANDOFF_SELFTEST)/pin_order.tcl PIN_TABLE=$(HANDOFF_SELFTEST)/pins.csv \
		$(OPENROAD_RUN) flow/lib/pin_table.tcl > $(HANDOFF_SELFTEST)/pin_table.log 2>&1; then \
		echo "pin-table passed a swapped pin order"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_SELFTEST)/pin_table.log
	@grep -q '^FAIL  north edge, position [0-9]*: the database has grant_valid where .* has grant_ready$$' \
		$(HANDOFF_SELFTEST)/pin_table.log || { echo "pin-table failed, but not on the swap"; exit 1; }
	@if [ -e $(HANDOFF_SELFTEST)/pins.csv ]; then echo "pin-table wrote a table for the swapped order"; exit 1; fi
	@echo "pin-table failed on the swapped pin order, as it must"
