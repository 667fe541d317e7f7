# ECO CHECK
# Receiving leaves of the ECO within the stage's fanout and slew limits. Like the clock figures,
# both targets read the databases as they stand and never start the flow.

.PHONY: check-eco check-eco-selftest

check-eco:
	$(OPENROAD_RUN) flow/check_eco.tcl

# The damaged copy holds the moves of the stage as it was before it checked each move, with
# twelve registers on one leaf, and the check must fail on that leaf's slew.
check-eco-selftest:
	@mkdir -p $(SELFTEST)
	@DAMAGED_DB=$(SELFTEST)/eco_crowded.odb DAMAGED_MOVES=$(SELFTEST)/eco_crowded.moves.txt \
		$(OPENROAD_RUN) flow/damage_eco.tcl > $(SELFTEST)/eco_crowded.damage.log 2>&1 \
		|| { tail -5 $(SELFTEST)/eco_crowded.damage.log; echo "eco_crowded: the damaged copy was not made"; exit 1; }
	@grep '^damage:' $(SELFTEST)/eco_crowded.damage.log
	@CHECK_ECO_DB=$(SELFTEST)/eco_crowded.odb CHECK_ECO_MOVES=$(SELFTEST)/eco_crowded.moves.txt \
		$(OPENROAD_RUN) flow/check_eco.tcl > $(SELFTEST)/eco_crowded.log 2>&1; \
	status=$$?; \
	grep '^FAIL' $(SELFTEST)/eco_crowded.log | sed "s/^/eco_crowded: /"; \
	if [ $$status -eq 0 ]; then echo "eco_crowded: check_eco passed a damaged input"; exit 1; fi; \
	grep -q '^FAIL  .* ps at SS on placement parasitics' $(SELFTEST)/eco_crowded.log \
		|| { echo "eco_crowded: check_eco failed, but not on the slew of a receiving leaf"; exit 1; }
	@echo "check_eco failed on the crowded leaf, as it must"
