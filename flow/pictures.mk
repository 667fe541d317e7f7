# PICTURES
# Both pictures print PICTURE_RUN as the run they show. It defaults to the sign-off run of the
# checked-out commit, and must name another run when the database or sign-off folder comes from one.

PICTURES = build/pictures
PICTURE_OUT = $(PICTURES)/$(DESIGN)
PICTURE_DB ?= $(FLOW_BUILD)/6_final.odb
IR_SIGNOFF ?= build/signoff/$(DESIGN)
PICTURE_RUN ?= signoff-$(shell git rev-parse --short=7 HEAD)
PICTURE_PYTHON = $(PICTURES)/venv/bin/python
PICTURE_PACKAGES = matplotlib==3.10.8 numpy==2.4.6

.PHONY: ir-map ir-map-selftest unit-picture

$(PICTURES)/venv/packages.txt: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(PICTURE_PACKAGES)" ]; then \
		rm -rf $(PICTURES)/venv && python3 -m venv $(PICTURES)/venv \
		&& $(PICTURES)/venv/bin/pip install --quiet $(PICTURE_PACKAGES) \
		&& echo "$(PICTURE_PACKAGES)" > $@; \
	fi

# The database is read and never made here, so that drawing a picture cannot start a flow stage.
$(PICTURE_OUT)/units.tsv: flow/unit_dump.tcl FORCE
	@mkdir -p $(PICTURE_OUT)
	@test -f $(PICTURE_DB) || { echo "no $(PICTURE_DB): the flow has not reached its final database"; exit 1; }
	@if [ ! -f $@ -o $(PICTURE_DB) -nt $@ -o flow/unit_dump.tcl -nt $@ -o "$$(cat $@.source 2>/dev/null)" != "$(PICTURE_DB)" ]; then \
		UNIT_DB=$(PICTURE_DB) UNIT_DUMP=$@.tmp $(OPENROAD_RUN) flow/unit_dump.tcl > $(PICTURE_OUT)/unit_dump.log 2>&1 \
		&& mv $@.tmp $@ && echo "$(PICTURE_DB)" > $@.source \
		|| { tail -5 $(PICTURE_OUT)/unit_dump.log; echo "unit dump of $(PICTURE_DB) failed"; exit 1; }; \
	fi

# An ECO level marks its own cells, less fill: the new registers that the splice lists and every
# cell that carries the ECO's prefix.
PICTURE_MARKED = $(if $(ECO_START),$(PICTURE_OUT)/eco_cells.txt)

$(PICTURE_OUT)/eco_cells.txt: $(PICTURE_OUT)/units.tsv $(FLOW_BUILD)/reports/eco_1_splice.registers.txt
	@{ cat $(FLOW_BUILD)/reports/eco_1_splice.registers.txt; \
		awk -F '\t' '$$1 == "cell" && $$2 ~ /eco1_/ { print $$2 }' $(PICTURE_OUT)/units.tsv; } > $@

ir-map: $(PICTURES)/venv/packages.txt $(PICTURE_OUT)/units.tsv $(PICTURE_MARKED)
	$(PICTURE_PYTHON) flow/ir_map.py --signoff $(IR_SIGNOFF) --units $(PICTURE_OUT)/units.tsv --design $(DESIGN) --run $(PICTURE_RUN) \
		--png $(PICTURE_OUT)/ir_drop.png --summary $(PICTURE_OUT)/ir_drop.txt $(if $(PICTURE_MARKED),--marked $(PICTURE_MARKED))

unit-picture: $(PICTURES)/venv/packages.txt $(PICTURE_OUT)/units.tsv $(PICTURE_MARKED)
	$(PICTURE_PYTHON) flow/unit_picture.py --units $(PICTURE_OUT)/units.tsv --design $(DESIGN) --run $(PICTURE_RUN) --png $(PICTURE_OUT)/units.png \
		$(if $(PICTURE_MARKED),--marked $(PICTURE_MARKED))

# Each damaged copy of the VDD voltage file must stop the map with its own message. The other
# inputs of a copy are links to the run's own files.
IR_SELFTEST = $(PICTURE_OUT)/selftest

ir-map-selftest: $(PICTURES)/venv/packages.txt $(PICTURE_OUT)/units.tsv
	@for damage in truncated garbled column empty; do \
		copy=$(IR_SELFTEST)/$$damage; \
		rm -rf $$copy; mkdir -p $$copy/ir $$copy/power; \
		ln -s $(abspath $(IR_SIGNOFF))/ir/VSS.voltage.csv $$copy/ir/VSS.voltage.csv; \
		ln -s $(abspath $(IR_SIGNOFF))/power/instances.tsv $$copy/power/instances.tsv; \
		source=$(IR_SIGNOFF)/ir/VDD.voltage.csv; target=$$copy/ir/VDD.voltage.csv; \
		case $$damage in \
			truncated) head -n 60000 $$source > $$target; expected="rows for 59999 of the database" ;; \
			garbled) sed '1000s/,[^,]*$$/,0.69x/' $$source > $$target; expected="line 1000: cannot parse" ;; \
			column) sed '1s/Voltage/Volts/' $$source > $$target; expected="no column Voltage" ;; \
			empty) : > $$target; expected="empty file" ;; \
		esac; \
		if $(PICTURE_PYTHON) flow/ir_map.py --signoff $$copy --units $(PICTURE_OUT)/units.tsv --design $(DESIGN) --run $$damage \
			--png $$copy/ir_drop.png --summary $$copy/ir_drop.txt > $$copy/ir_map.log 2>&1; then \
			echo "$$damage: the map passed a damaged voltage file"; exit 1; \
		fi; \
		grep -q "^ERROR: .*$$expected" $$copy/ir_map.log \
			|| { cat $$copy/ir_map.log; echo "$$damage: the map stopped without the expected message"; exit 1; }; \
		echo "$$damage: $$(grep '^ERROR' $$copy/ir_map.log)"; \
	done
	@echo "every damaged voltage file stopped the map"
