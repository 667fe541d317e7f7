# HOLD AND POWER BASELINE
# The measurement reads the derivative's and the ECO's built databases and sign-off folders as they
# stand and never starts the flow. Each session holds a few GB, so make -j2 is the most to use.

RECOVERY_LEVEL_BUILD ?= build/quercus_utx_l8
RECOVERY_SIGNOFF ?= build/signoff/quercus_utx_l8
RECOVERY_ECO_BUILD ?= build/quercus_utx_l8_eco1
RECOVERY_ECO_SIGNOFF ?= build/signoff/quercus_utx_l8_eco1
RECOVERY_OUT ?= build/recovery
RECOVERY_DUMP_LIMIT ?= 1000
RECOVERY_RUN = DESIGN=quercus_utx_l8 FLOW_BUILD=$(RECOVERY_LEVEL_BUILD) RECOVERY_SIGNOFF=$(RECOVERY_SIGNOFF) \
	RECOVERY_DUMP_LIMIT=$(RECOVERY_DUMP_LIMIT) $(OPENROAD_RUN)

RECOVERY_STAGES = 4_cts 5_global
RECOVERY_SIGNOFF_RUNS = SS_func SS_shift FF_func FF_shift
RECOVERY_TABLES = $(foreach stage,$(RECOVERY_STAGES),$(RECOVERY_OUT)/hold_$(stage).tsv) \
	$(RECOVERY_OUT)/hold_4_cts_unrepaired.tsv \
	$(foreach run,$(RECOVERY_SIGNOFF_RUNS),$(RECOVERY_OUT)/hold_signoff_$(run).tsv) \
	$(RECOVERY_OUT)/buffers.tsv $(RECOVERY_OUT)/kinds.tsv

.PHONY: recovery-baseline

recovery-baseline: $(RECOVERY_TABLES)
	python3 flow/recovery/summarise.py --work $(RECOVERY_OUT) --signoff $(RECOVERY_SIGNOFF) \
		--power $(RECOVERY_ECO_SIGNOFF)/power/instances.tsv > $(RECOVERY_OUT)/baseline.txt
	cat $(RECOVERY_OUT)/baseline.txt

$(RECOVERY_OUT)/hold_%.tsv: flow/recovery/hold_stage.tcl flow/recovery/endpoints.tcl
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_STAGE=$* RECOVERY_TABLE=$@.tmp RECOVERY_BUFFERS=$(RECOVERY_OUT)/buffers_$*.tsv \
		$(RECOVERY_RUN) flow/recovery/hold_stage.tcl > $(RECOVERY_OUT)/hold_$*.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/hold_$*.log; exit 1; }
	mv $@.tmp $@

$(RECOVERY_OUT)/hold_4_cts_unrepaired.tsv: flow/recovery/hold_stage.tcl flow/recovery/endpoints.tcl
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_STAGE=4_cts RECOVERY_UNREPAIRED=1 RECOVERY_TABLE=$@.tmp \
		$(RECOVERY_RUN) flow/recovery/hold_stage.tcl > $(RECOVERY_OUT)/hold_4_cts_unrepaired.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/hold_4_cts_unrepaired.log; exit 1; }
	mv $@.tmp $@

$(RECOVERY_OUT)/hold_signoff_%.tsv: flow/recovery/hold_signoff.tcl flow/recovery/endpoints.tcl
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_CORNER=$(word 1,$(subst _, ,$*)) RECOVERY_MODE=$(word 2,$(subst _, ,$*)) RECOVERY_TABLE=$@.tmp \
		$(RECOVERY_RUN) flow/recovery/hold_signoff.tcl > $(RECOVERY_OUT)/hold_signoff_$*.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/hold_signoff_$*.log; exit 1; }
	mv $@.tmp $@

$(RECOVERY_OUT)/buffers.tsv: flow/recovery/buffers.tcl
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_TABLE=$@.tmp $(RECOVERY_RUN) flow/recovery/buffers.tcl > $(RECOVERY_OUT)/buffers.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/buffers.log; exit 1; }
	mv $@.tmp $@

$(RECOVERY_OUT)/kinds.tsv: flow/recovery/kinds.tcl
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_TABLE=$@.tmp DESIGN=quercus_utx_l8 FLOW_BUILD=$(RECOVERY_ECO_BUILD) \
		$(OPENROAD_RUN) flow/recovery/kinds.tcl > $(RECOVERY_OUT)/kinds.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/kinds.log; exit 1; }
	mv $@.tmp $@
