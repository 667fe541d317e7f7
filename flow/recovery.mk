# SLACK GAP AND POWER BASELINE
# The measurement reads a level's built databases and sign-off folders as they stand and never
# starts the flow. Each session holds a few GB, so make -j2 is the most to use. Tables already in
# RECOVERY_OUT are kept, so each level or build gets a folder of its own.

RECOVERY_DESIGN ?= quercus_utx_l8
RECOVERY_LEVEL_BUILD ?= build/quercus_utx_l8
RECOVERY_SIGNOFF ?= build/signoff/quercus_utx_l8
RECOVERY_ECO_BUILD ?= build/quercus_utx_l8_eco1
RECOVERY_ECO_SIGNOFF ?= build/signoff/quercus_utx_l8_eco1
RECOVERY_STAGES ?= 4_cts 5_global
RECOVERY_OUT ?= build/recovery
RECOVERY_DUMP_LIMIT ?= 1000
RECOVERY_SETUP_LIMIT ?= 100
RECOVERY_RUN = DESIGN=$(RECOVERY_DESIGN) FLOW_BUILD=$(RECOVERY_LEVEL_BUILD) RECOVERY_SIGNOFF=$(RECOVERY_SIGNOFF) \
	RECOVERY_DUMP_LIMIT=$(RECOVERY_DUMP_LIMIT) $(OPENROAD_RUN)

# The baseline's buffer and margin tables are written for the derivative's two stages.
RECOVERY_BASELINE_STAGES = 4_cts 5_global
RECOVERY_HOLD_SIGNOFF_RUNS = SS_func SS_shift FF_func FF_shift
RECOVERY_HOLD_TABLES = $(foreach run,$(RECOVERY_HOLD_SIGNOFF_RUNS),$(RECOVERY_OUT)/hold_signoff_$(run).tsv)
RECOVERY_BASELINE_TABLES = $(foreach stage,$(RECOVERY_BASELINE_STAGES),$(RECOVERY_OUT)/hold_$(stage).tsv) \
	$(RECOVERY_OUT)/hold_4_cts_unrepaired.tsv $(RECOVERY_HOLD_TABLES) \
	$(RECOVERY_OUT)/buffers.tsv $(RECOVERY_OUT)/kinds.tsv

# Scan shift runs at 10 ns, so setup is measured in functional mode alone.
RECOVERY_SETUP_TABLES = $(foreach stage,$(RECOVERY_STAGES),$(RECOVERY_OUT)/setup_$(stage).tsv) \
	$(RECOVERY_OUT)/setup_signoff_SS_func.tsv

.PHONY: recovery-baseline recovery-hold recovery-setup

recovery-baseline: $(RECOVERY_BASELINE_TABLES)
	python3 flow/recovery/summarise.py baseline --work $(RECOVERY_OUT) --signoff $(RECOVERY_SIGNOFF) \
		--power $(RECOVERY_ECO_SIGNOFF)/power/instances.tsv > $(RECOVERY_OUT)/baseline.txt
	cat $(RECOVERY_OUT)/baseline.txt

recovery-hold: $(foreach stage,$(RECOVERY_STAGES),$(RECOVERY_OUT)/hold_$(stage).tsv) $(RECOVERY_HOLD_TABLES)
	python3 flow/recovery/summarise.py hold --work $(RECOVERY_OUT) --signoff $(RECOVERY_SIGNOFF) \
		--stages $(RECOVERY_STAGES) > $(RECOVERY_OUT)/hold.txt.tmp
	mv $(RECOVERY_OUT)/hold.txt.tmp $(RECOVERY_OUT)/hold.txt
	cat $(RECOVERY_OUT)/hold.txt

recovery-setup: $(RECOVERY_SETUP_TABLES)
	python3 flow/recovery/summarise.py setup --work $(RECOVERY_OUT) --signoff $(RECOVERY_SIGNOFF) \
		--reports $(RECOVERY_LEVEL_BUILD)/reports --stages $(RECOVERY_STAGES) --limit $(RECOVERY_SETUP_LIMIT) \
		$(if $(RECOVERY_EXTRACTED),--extracted $(RECOVERY_EXTRACTED)) \
		> $(RECOVERY_OUT)/setup.txt.tmp
	mv $(RECOVERY_OUT)/setup.txt.tmp $(RECOVERY_OUT)/setup.txt
	cat $(RECOVERY_OUT)/setup.txt

# STAGE SESSIONS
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

$(RECOVERY_OUT)/setup_%.tsv: flow/recovery/setup_stage.tcl flow/recovery/endpoints.tcl
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_STAGE=$* RECOVERY_TABLE=$@.tmp \
		$(RECOVERY_RUN) flow/recovery/setup_stage.tcl > $(RECOVERY_OUT)/setup_$*.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/setup_$*.log; exit 1; }
	mv $@.tmp $@

# SIGN-OFF SESSIONS
RECOVERY_SIGNOFF_SCRIPTS = flow/recovery/signoff_session.tcl flow/recovery/endpoints.tcl

$(RECOVERY_OUT)/hold_signoff_%.tsv: flow/recovery/hold_signoff.tcl $(RECOVERY_SIGNOFF_SCRIPTS)
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_CORNER=$(word 1,$(subst _, ,$*)) RECOVERY_MODE=$(word 2,$(subst _, ,$*)) RECOVERY_TABLE=$@.tmp \
		$(RECOVERY_RUN) flow/recovery/hold_signoff.tcl > $(RECOVERY_OUT)/hold_signoff_$*.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/hold_signoff_$*.log; exit 1; }
	mv $@.tmp $@

$(RECOVERY_OUT)/setup_signoff_%.tsv: flow/recovery/setup_signoff.tcl $(RECOVERY_SIGNOFF_SCRIPTS)
	@mkdir -p $(RECOVERY_OUT)
	RECOVERY_CORNER=$(word 1,$(subst _, ,$*)) RECOVERY_MODE=$(word 2,$(subst _, ,$*)) RECOVERY_TABLE=$@.tmp \
		$(RECOVERY_RUN) flow/recovery/setup_signoff.tcl > $(RECOVERY_OUT)/setup_signoff_$*.log 2>&1 \
		|| { tail -20 $(RECOVERY_OUT)/setup_signoff_$*.log; exit 1; }
	mv $@.tmp $@

# DATABASE SESSIONS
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

# Hold buffers by stage and kind in the level's saved databases.
RECOVERY_COUNT_STAGES ?= 4_cts 4_recover 5_global 5_recover 5_route 5_eco 6_final

.PHONY: recovery-hold-count
recovery-hold-count:
	RECOVERY_LEVEL_BUILD=$(RECOVERY_LEVEL_BUILD) RECOVERY_COUNT_STAGES="$(RECOVERY_COUNT_STAGES)" \
		$(OPENROAD) -no_init -no_splash -exit flow/recovery/hold_count.tcl
