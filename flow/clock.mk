# CLOCK FIGURES
# The figures read the final database and SPEF as they stand and never start the flow, because a
# changed flow file would otherwise rebuild the block from synthesis. CLOCK_REPORTS moves the
# outputs out of the build folder for a trial.

CLOCK_CORNERS = ss tt ff
CLOCK_REPORTS ?= $(FLOW_BUILD)/reports
CLOCK_SELFTEST = build/selftest_clock/$(DESIGN)
CLOCK_TABLES = $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORTS)/clock_figures_$(corner).csv)

.PHONY: clock-figures clock-figures-selftest

clock-figures:
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/clock_figures.csv $(CLOCK_REPORTS)/clock_figures.txt
	@for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_REPORTS)/clock_figures_$$corner.log; \
		start=$$(date +%s); \
		CLOCK_CORNER=$$corner CLOCK_REPORTS=$(CLOCK_REPORTS) $(OPENROAD_RUN) flow/clock_figures.tcl > $$log 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		echo "clock_figures_$$corner $$seconds s, exit $$status"; \
		if [ $$status -ne 0 ] || [ ! -s $(CLOCK_REPORTS)/clock_figures_$$corner.csv ]; then \
			grep '^FAIL' $$log || tail -20 $$log; echo "clock figures at $$corner failed, see $$log"; exit 1; \
		fi; \
		echo "clock_figures_$$corner $$seconds s" >> $(CLOCK_REPORTS)/runtime.txt; \
	done

	@awk 'FNR > 1 || NR == 1' $(CLOCK_TABLES) > $(CLOCK_REPORTS)/clock_figures.csv
	@{ \
		echo "Clock insertion delay and skew of $(DESIGN), written by make clock-figures (flow/clock_figures.tcl)"; \
		echo "from $(FLOW_BUILD)/6_final.odb and $(FLOW_BUILD)/6_final.spef with the functional constraints."; \
		echo; \
		echo "Each figure is the late arrival of the rising edge at a sink, in ps from the clock port, without"; \
		echo "the constraints' derates and with no driving cell on the clock ports. Registers are the"; \
		echo "flop clock pins and macros the SRAM clock pins (clk). Skew is the latest arrival less the"; \
		echo "earliest among the sinks of one kind. The SRAM Liberty is typical at every corner, so the"; \
		echo "macro figures are estimates."; \
		echo; \
		column -t -s, $(CLOCK_REPORTS)/clock_figures.csv; \
	} > $(CLOCK_REPORTS)/clock_figures.txt
	@cat $(CLOCK_REPORTS)/clock_figures.txt

# Two damaged copies of the functional constraints at TT: clk_cfg is never created, or it is held
# at 0 and reaches its sinks without an arrival. Both must fail with their own message.
clock-figures-selftest:
	@mkdir -p $(CLOCK_SELFTEST)
	@grep -v '^create_clock -name clk_cfg ' $(FUNC_SDC) > $(CLOCK_SELFTEST)/no_clock.sdc
	@{ cat $(FUNC_SDC); echo 'set_case_analysis 0 [get_ports clk_cfg]'; } \
		> $(CLOCK_SELFTEST)/stopped.sdc
	@if cmp -s $(FUNC_SDC) $(CLOCK_SELFTEST)/no_clock.sdc; then \
		echo "no create_clock for clk_cfg to remove"; exit 1; fi
	@for case in "no_clock:clock arg 'clk_cfg' clock not found" \
			"stopped:^FAIL  an arrival of clk_cfg alone at every sink"; do \
		damage=$${case%%:*}; pattern=$${case#*:}; \
		log=$(CLOCK_SELFTEST)/$$damage.log; \
		CLOCK_CORNER=tt CLOCK_SDC=$(CLOCK_SELFTEST)/$$damage.sdc CLOCK_REPORTS=$(CLOCK_SELFTEST)/$$damage \
			$(OPENROAD_RUN) flow/clock_figures.tcl > $$log 2>&1; \
		status=$$?; \
		grep '^FAIL' $$log | sed "s/^/$$damage: /"; \
		if [ $$status -eq 0 ]; then echo "$$damage: clock figures passed damaged constraints"; exit 1; fi; \
		grep -q '^FAIL' $$log && grep -qE "$$pattern" $$log \
			|| { echo "$$damage: clock figures failed, but not on the damage"; exit 1; }; \
	done
	@echo "clock figures failed on both damaged constraints, as they must"
