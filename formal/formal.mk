# Mutant proofs

FORMAL_RUN := formal/run_proof.sh

# Proofs of equivalence, as proof:mutant, and the properties of the
# surroundings that they assume
FORMAL_PROOFS := \
	beam_in_reset:beam_in_live2 \
	beam_in_reset:beam_in_live3 \
	sram_pins:sram_test_enable \
	sram_pins:sram_write_load \
	sram_pins:sram_clock_inverted \
	pmat_reads:pmat_reads \
	sum_tree_dq:sum_tree_dq \
	sample_spacing:sample_spacing \
	ahb_bridge:ahb_bridge_arm

# Mutants that change an output, on the miters above: each must fail
FORMAL_SELFTESTS := \
	beam_in_reset:beam_in_channel \
	sram_pins:sram_pin_stuck \
	sum_tree_dq:sum_tree_dq_swap \
	ahb_bridge:ahb_bridge_ready

# Surviving mutants that change an output: their counterexamples are tests to add
FORMAL_COUNTEREXAMPLES := \
	state_init_drain:state_init_drain \
	ahb_slave_rdata:ahb_slave_rdata \
	ahb_bridge_long:ahb_bridge_launch \
	ahb_bridge_long:ahb_bridge_strobe

define formal_run_list
	@passed=0; failed=0; \
	for item in $(1); do \
	    if $(FORMAL_RUN) $${item%%:*} $${item#*:} $(2); then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "proofs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: proofs proofs-selftest proofs-counterexamples

proofs:
	$(call formal_run_list,$(FORMAL_PROOFS),pass)

proofs-selftest:
	$(call formal_run_list,$(FORMAL_SELFTESTS),fail)

proofs-counterexamples:
	$(call formal_run_list,$(FORMAL_COUNTEREXAMPLES),fail)

# Proofs on the ECO's patched RTL: the counting property of FLOORED, on
# the RTL and on a copy with bit 26 of the count held at 0, which no
# simulation reaches and which must give a counterexample; and the
# equivalence of a surviving mutant of the floor, with its self-test
ECO1_PROOF_MUTANT := $(ECO1_BUILD)/formal/floored_bit26
ECO1_PROOF_RUN := PROOF_RTL=$(ECO1_SRC)/rtl PROOF_PATCHES=eco/tests/cases/mutants $(FORMAL_RUN)

.PHONY: eco1-proofs

eco1-proofs: $(ECO1_BUILD)/design.json
	@rm -rf $(ECO1_PROOF_MUTANT)
	@mkdir -p $(ECO1_PROOF_MUTANT)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_PROOF_MUTANT)/
	@patch -s -p1 -d $(ECO1_PROOF_MUTANT) < eco/tests/cases/mutants/floored_bit26.patch
	@status=0; \
	$(ECO1_PROOF_RUN) floored_count floored_count pass || status=1; \
	PROOF_RTL=$(ECO1_PROOF_MUTANT)/rtl $(FORMAL_RUN) floored_count floored_bit26 fail || status=1; \
	$(ECO1_PROOF_RUN) sum_tree_floor sum_tree_floor_const pass || status=1; \
	$(ECO1_PROOF_RUN) sum_tree_floor sum_tree_floor_offdiag fail || status=1; \
	exit $$status
