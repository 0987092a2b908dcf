# Four-state reset check of the synthesised and final netlists

FOUR_STATE_BUILD ?= $(GDC_BUILD)/four_state
FOUR_STATE_STAGES ?= 1_synth 6_final

.PHONY: four-state four-state-fault

# Run each netlist and fail at the end if one failed
four-state:
	@[ -n "$(strip $(FOUR_STATE_STAGES))" ] || { echo "four-state: FAIL: no netlist named"; exit 1; }
	@failed=""; \
	for stage in $(FOUR_STATE_STAGES); do \
	  python3 $(GDC_ROOT)/tests/four_state.py --netlist $(RESULTS)/$$stage.v \
	    --build $(FOUR_STATE_BUILD)/$$stage || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "four-state: FAIL:$$failed"; exit 1; fi; \
	echo "four-state: PASS, $(FOUR_STATE_STAGES)"

# The flop behind ahb_hreadyout without its set: the check must fail on it
four-state-fault:
	python3 $(GDC_ROOT)/tests/four_state.py --netlist $(RESULTS)/1_synth.v \
	  --build $(FOUR_STATE_BUILD)/fault --drop-reset ahb_hreadyout --expect-fail
