# OWN CHECKS

CHECKS_BUILD ?= build/checks/$(DESIGN)
IVERILOG ?= iverilog
VVP ?= vvp
OPENROAD ?= openroad
YOSYS ?= yosys
SIM_TIMEOUT ?= 3600

# The lane count and the top's name reach the reset and scan benches as the testbench's defines
# in the level's design JSON.
SIM_DEFINES = $(shell python3 -c 'import json, shlex; defines = json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", {}); \
	print(" ".join(shlex.quote("-D%s=%s" % item) for item in defines.items()))')
IVERILOG_FLAGS = -g2012 -gno-specify $(SIM_DEFINES)

STDCELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_SOURCES = $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*.v) $(STDCELL_DIR)/empty.v
MACRO_MODELS = tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram7_64x28.sv
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7.v

.PHONY: scan-sim scan-sim-selftest scan-selftest-swap scan-selftest-cut
.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-selftest reset-selftest-burst reset-selftest-gate

# Icarus notes that are known and harmless: the cells' specify blocks, which -gno-specify drops
# anyway, and the wider sensitivity of loops over arrays in always_comb.
COMPILE_NOTES = sorry: ifnone with an edge-sensitive path is not supported|sorry: constant selects in always_\* processes are not fully supported

# Compiles and runs one simulation in folder $(1) from the sources $(2), with compiler flags $(3)
# and run arguments $(4). A compiler line outside the known notes, a crash or a time-out stops
# make.
define sim_run
	@mkdir -p $(1)
	@rm -f $(1)/sim.vvp $(1)/sim.log
	@if $(IVERILOG) $(IVERILOG_FLAGS) $(3) -o $(1)/sim.vvp $(2) > $(1)/compile.log 2>&1 \
		&& ! grep -vE '$(COMPILE_NOTES)' $(1)/compile.log; then :; else \
		echo "$(1): compilation failed or gave unexpected lines, see $(1)/compile.log"; exit 1; fi
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(VVP) -n $(1)/sim.vvp $(4) > $(1)/sim.log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(1)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(1)/sim.log; echo "$(1): simulator exit $$status"; exit 1; fi
endef

# A run passes on its own PASS line. Every other line must be an INFO line or the end of the
# run, so that a line which nothing reads is a failure.
define sim_verdict
awk -v word=$(2) '$$0 == word " PASS" { pass++; next } \
	/^INFO / { next } \
	/^MISS / { print; next } \
	$$0 ~ "^" word " FAIL [0-9]+$$" { print; next } \
	/^[^ ]+: \$$finish called at / { next } \
	{ print "unparsed: " $$0; unparsed++ } \
	END { exit !(pass == 1 && unparsed == 0) }' $(1)/sim.log
endef

# A selftest passes only when the run in $(1) reached its verdict and failed, with a MISS line
# for each of the patterns $(3).
define expect_miss
	@if $(call sim_verdict,$(1),$(2)) > /dev/null; then echo "$(1): passed on a broken input"; exit 1; fi
	@grep -q '^$(2) FAIL' $(1)/sim.log || { echo "$(1): the run ended without its verdict"; exit 1; }
	@for pattern in $(3); do \
		grep -qE "^MISS .*$$pattern" $(1)/sim.log || { echo "$(1): no miss on '$$pattern'"; exit 1; }; done
	@grep -m 4 '^MISS' $(1)/sim.log
	@echo "$(1): failed as expected"
endef

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT names are made from them. Every register
# and latch output gets 20 ps of delay, since with zero delay a register behind a deeper clock
# path (buffers or a clock gate) takes the new value of its neighbour and the chain loses a bit.
$(CELL_MODELS): $(STDCELL_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(@D)
	@for flavour in R L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
		    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' \
		    $(STDCELL_SOURCES) || exit 1; \
	done > $@.new
	@outputs=$$(cat $(STDCELL_SOURCES) | grep -cE '^\s*buf \(QN?, int_fwire_IQN?\);'); \
	delayed=$$(grep -c 'buf #(0.02)' $@.new); \
	if [ "$$outputs" -eq 0 ] || [ "$$delayed" -ne $$(( 3 * outputs )) ]; then \
		echo "register outputs: $$outputs in the kit, $$delayed delayed"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# RTL FOR ICARUS
# Icarus does not parse concurrent assertions, so the four-state runs read a copy of the RTL
# without them. A multi-line assertion stops the copy rather than being left half removed. An ECO
# level's RTL is the patched copy in its build folder.
RTL_SOURCE = $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
SIM_RTL = $(patsubst $(RTL_SOURCE)/%,$(CHECKS_BUILD)/rtl/%,$(RTL_FILES))

$(CHECKS_BUILD)/rtl/%.sv: $(RTL_SOURCE)/%.sv
	@mkdir -p $(@D)
	@sed -E '/^\s*(assert|assume|cover)\s+property\s*\(.*;\s*$$/d' $< > $@
	@if grep -nE '^\s*(assert|assume|cover)\s+property' $@; then \
		echo "$<: an assertion that the copy cannot drop"; rm -f $@; exit 1; fi

# SCAN SHIFT SIMULATION
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_STAGE ?= $(if $(ECO_START)$(wildcard $(FLOW_BUILD)/6_final.odb),6_final,3_place)
SCAN_DB = $(FLOW_BUILD)/$(SCAN_STAGE).odb
SCAN_CHAINS = $(FLOW_BUILD)/reports/3_place.chains.txt
SCAN_BENCH = tests/scan/scan_tb.sv

# Writes the netlist of $(SCAN_DB) into folder $(1), damaged by $(2) (none, swap or cut).
define scan_netlist
	@mkdir -p $(1)
	@rm -f $(1)/netlist.v $(1)/netlist.v.flops
	@echo "$(1): netlist of $(SCAN_DB), damage $(2)"
	@SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DAMAGE=$(2) SCAN_NETLIST=$(1)/netlist.v \
		$(OPENROAD) -no_init -no_splash -threads 4 -exit tests/scan/netlist.tcl > $(1)/netlist.log 2>&1 \
		&& test -s $(1)/netlist.v && test -s $(1)/netlist.v.flops \
		|| { tail -20 $(1)/netlist.log; echo "$(1): the netlist was not written"; exit 1; }
endef

define scan_run
	$(call scan_netlist,$(1),$(2))
	$(call sim_run,$(1),$(SCAN_BENCH) $(CELL_MODELS) $(1)/netlist.v $(MACRO_MODELS),-s scan_tb,+chains=$(SCAN_CHAINS) +flops=$(1)/netlist.v.flops)
endef

scan-sim: $(CELL_MODELS) $(SCAN_DB) $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_BUILD)/$(SCAN_STAGE),none)
	@$(call sim_verdict,$(SCAN_BUILD)/$(SCAN_STAGE),SCAN)
	@grep '^INFO' $(SCAN_BUILD)/$(SCAN_STAGE)/sim.log
	@echo "scan-sim: every chain of $(SCAN_DB) passed"

scan-sim-selftest: scan-selftest-swap scan-selftest-cut

scan-selftest-swap: $(CELL_MODELS) $(SCAN_DB) $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_BUILD)/swap,swap)
	$(call expect_miss,$(SCAN_BUILD)/swap,SCAN,'chain 2:' 'chain 9:')

scan-selftest-cut: $(CELL_MODELS) $(SCAN_DB) $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_BUILD)/cut,cut)
	$(call expect_miss,$(SCAN_BUILD)/cut,SCAN,'chain 15:')

# RESET SIMULATION
RESET_BUILD = $(CHECKS_BUILD)/reset
RESET_BENCH = tests/reset/reset_tb.sv
# The final netlist once it exists, as for the scan run; the synthesized one before.
RESET_NETLIST ?= $(if $(wildcard $(FLOW_BUILD)/6_final.v),$(FLOW_BUILD)/6_final.v,$(FLOW_BUILD)/1_synth.v)

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl: $(CELL_MODELS) $(SIM_RTL)
	@test -n "$(RTL_FILES)" || { echo "RTL_FILES is empty"; exit 1; }
	$(call sim_run,$(RESET_BUILD)/rtl,$(RESET_BENCH) $(SIM_RTL) $(MACRO_MODELS) $(CELL_MODELS),-s reset_tb)
	@$(call sim_verdict,$(RESET_BUILD)/rtl,RESET)
	@echo "$@: passed"

reset-sim-netlist: $(CELL_MODELS) $(RESET_NETLIST)
	$(call sim_run,$(RESET_BUILD)/netlist,$(RESET_BENCH) $(CELL_MODELS) $(RESET_NETLIST) $(MACRO_MODELS),-s reset_tb)
	@$(call sim_verdict,$(RESET_BUILD)/netlist,RESET)
	@echo "$@: passed on $(RESET_NETLIST)"

reset-sim-selftest: reset-selftest-burst reset-selftest-gate

# The register of dac_burst loses its reset.
RESET_BURST = $(RESET_BUILD)/burst

reset-selftest-burst: $(CELL_MODELS) $(SIM_RTL)
	@mkdir -p $(RESET_BURST)
	sed "/burst_line <= '0;/d" $(CHECKS_BUILD)/rtl/utx_framer.sv > $(RESET_BURST)/utx_framer.sv
	@test $$(diff $(CHECKS_BUILD)/rtl/utx_framer.sv $(RESET_BURST)/utx_framer.sv | grep -c '^<') -eq 1 \
		|| { echo "the reset of burst_line was not removed exactly once"; exit 1; }
	$(call sim_run,$(RESET_BURST),$(RESET_BENCH) $(patsubst %/utx_framer.sv,$(RESET_BURST)/utx_framer.sv,$(SIM_RTL)) $(MACRO_MODELS) $(CELL_MODELS),-s reset_tb)
	$(call expect_miss,$(RESET_BURST),RESET,'dac_burst is unknown')

# The slice clock gate's enable loses the reset term, so the DAC register sits behind a closed
# gate in reset. An RTL simulation takes the unknown gated clock for an edge and passes, so this
# break is synthesized and judged on the netlist.
RESET_GATE = $(RESET_BUILD)/gate

reset-selftest-gate: $(CELL_MODELS) $(RTL_FILES)
	@mkdir -p $(RESET_GATE)/synth
	sed '/assign slice_enable = /s/ | !rst_n;/;/' $(RTL_SOURCE)/utx_lane_slice.sv > $(RESET_GATE)/utx_lane_slice.sv
	@test $$(diff $(RTL_SOURCE)/utx_lane_slice.sv $(RESET_GATE)/utx_lane_slice.sv | grep -c '^<') -eq 1 \
		|| { echo "the reset term of slice_enable was not removed exactly once"; exit 1; }
	@FLOW_BUILD=$(RESET_GATE)/synth RTL_FILES="$(patsubst $(RTL_SOURCE)/utx_lane_slice.sv,$(RESET_GATE)/utx_lane_slice.sv,$(RTL_FILES))" \
		$(YOSYS) -c flow/lib/synth.tcl > $(RESET_GATE)/synth.log 2>&1 \
		|| { tail -20 $(RESET_GATE)/synth.log; echo "synthesis of the broken copy failed"; exit 1; }
	$(call sim_run,$(RESET_GATE),$(RESET_BENCH) $(CELL_MODELS) $(RESET_GATE)/synth/1_synth.v $(MACRO_MODELS),-s reset_tb)
	$(call expect_miss,$(RESET_GATE),RESET,'dac_x[iq] is unknown')
