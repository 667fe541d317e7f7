# ASSERTION SIMULATION

ASSERT_BUILD ?= build/assert_sim/$(DESIGN)
ASSERT_RTL ?= $(RTL_FILES)
ASSERT_TIMEOUT ?= 600
VERILATOR ?= verilator

BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["timescale"])')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_DEFINES = $(shell python3 -c 'import json, shlex; defines = json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", {}); \
	print(" ".join(shlex.quote("-D%s=%s" % item) for item in defines.items()))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_MACROS = $(shell python3 -c 'import tomllib; config = tomllib.load(open("signoff/$(DESIGN).toml", "rb")); \
	print(" ".join(model for macro in config["macro"] for model in macro["model"]))')
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS = --binary --timing --assert -j 4 --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) $(BENCH_DEFINES) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN

.PHONY: assert-sim assert-sim-selftest

# Each run passes on its own BENCH PASS line with exit status 0. A fired assertion stops the
# run with a %Error line, and any %Error or %Warning line of a run fails it.
assert-sim:
	@test -n "$(ASSERT_RTL)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_RUNS)" -a -n "$(BENCH_PERIOD)" -a -n "$(BENCH_MACROS)" \
		|| { echo "assert-sim: $(DESIGN_JSON) or the sign-off configuration lacks a field"; exit 1; }
	@test -f "$(BENCH_CELLS)" || { echo "assert-sim: no kit cell models at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(ASSERT_BUILD)
	@rm -rf $(ASSERT_BUILD)/obj $(ASSERT_BUILD)/*.log
	@echo "assert-sim: building $(BENCH_TOP) with assertions in $(ASSERT_BUILD)"
	@$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(ASSERT_BUILD)/obj -o bench \
		$(BENCH_MACROS) $(BENCH_CELLS) $(ASSERT_RTL) $(BENCH_FILES) > $(ASSERT_BUILD)/build.log 2>&1 \
		&& test -x $(ASSERT_BUILD)/obj/bench \
		|| { grep -m 20 '%Error' $(ASSERT_BUILD)/build.log; echo "assert-sim: the build failed, see $(ASSERT_BUILD)/build.log"; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$${run#+test=}; log=$(ASSERT_BUILD)/$$name.log; \
		start=$$(date +%s.%N); \
		timeout $(ASSERT_TIMEOUT) $(ASSERT_BUILD)/obj/bench $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^(\[[0-9]+\] )?%(Error|Warning)' $$log; then \
			printf '%-13s pass %5.1f s\n' $$name $$seconds; \
		else \
			printf '%-13s FAIL %5.1f s, exit %s\n' $$name $$seconds $$status; \
			grep -m 4 -E '%(Error|Warning)|^ERROR|BENCH FAIL' $$log | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "assert-sim: $$failed runs failed, logs in $(ASSERT_BUILD)"; exit 1; fi
	@echo "assert-sim: every run passed with assertions on"

# The broken copy keeps removed payload words in the FIFO's stored count, so a later pop finds
# more words stored than the balance keeps, and the FIFO's assertion on a pop must fire.
ASSERT_SELFTEST = $(ASSERT_BUILD)/selftest
ASSERT_BROKEN_RTL = $(patsubst rtl/%,$(ASSERT_SELFTEST)/rtl/%,$(RTL_FILES))

assert-sim-selftest:
	@rm -rf $(ASSERT_SELFTEST)
	@mkdir -p $(ASSERT_SELFTEST)/rtl
	@cp $(RTL_FILES) $(ASSERT_SELFTEST)/rtl/
	sed -i 's/stored_words <= kept_words + /stored_words <= stored_words + /' $(ASSERT_SELFTEST)/rtl/utx_payload_fifo.sv
	@test $$(diff rtl/utx_payload_fifo.sv $(ASSERT_SELFTEST)/rtl/utx_payload_fifo.sv | grep -c '^<') -eq 1 \
		|| { echo "assert-sim-selftest: the FIFO line was not changed exactly once"; exit 1; }
	@if $(MAKE) --no-print-directory assert-sim ASSERT_BUILD=$(ASSERT_SELFTEST) ASSERT_RTL="$(ASSERT_BROKEN_RTL)"; then \
		echo "assert-sim-selftest: the broken copy passed"; exit 1; fi
	@grep -l 'Assertion failed in [^ ]*u_payload_fifo' $(ASSERT_SELFTEST)/*.log \
		|| { echo "assert-sim-selftest: the runs failed, but not on the FIFO's assertion"; exit 1; }
	@echo "assert-sim-selftest: the broken copy failed on its assertion, as expected"
