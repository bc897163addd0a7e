# Mutant proofs

FORMAL_RUN := FORMAL_BUILD=$(BUILD)/formal/proofs formal/run_proof.sh

# Proofs of equivalence, as proof:mutant, the properties of the
# surroundings that they assume, and the properties of FLOORED
FORMAL_PROOFS := \
	beam_in_reset:beam_in_live2 \
	beam_in_reset:beam_in_live3 \
	sram_pins:sram_test_enable \
	sram_pins:sram_write_load \
	sram_pins:sram_clock_inverted \
	pmat_reads:pmat_reads \
	sum_tree_dq:sum_tree_dq \
	sample_spacing:sample_spacing \
	ahb_bridge:ahb_bridge_arm \
	ahb_bridge_sweep:ahb_bridge_release \
	sum_tree_floor:sum_tree_floor_const \
	floored_count:floored_count \
	floored_edge:floored_edge

# Mutants that change an output, on the miters and properties above:
# each must fail
FORMAL_SELFTESTS := \
	beam_in_reset:beam_in_channel \
	sram_pins:sram_pin_stuck \
	sum_tree_dq:sum_tree_dq_swap \
	ahb_bridge:ahb_bridge_ready \
	ahb_bridge_sweep:ahb_bridge_ready \
	sum_tree_floor:sum_tree_floor_offdiag \
	floored_count:floored_bit26 \
	floored_edge:floored_edge_early \
	floored_edge:floored_edge_late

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

# Port schedule of the derivative on four 512x64 SRAMs, read from update_seq
.PHONY: port-schedule port-schedule-selftest

port-schedule:
	python3 scripts/port_schedule.py rtl/update_seq.v

# A matrix write one cycle late meets the next update's state read
port-schedule-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/port_schedule.py tests/cases/port_schedule/matrix_write_late.v > $(BUILD)/port_schedule_selftest.log 2>&1; then \
		echo "port-schedule-selftest: FAIL the late matrix write passed"; exit 1; \
	else grep FAIL $(BUILD)/port_schedule_selftest.log | sed 's/^/port-schedule-selftest: /'; \
		grep -q 'FAIL matrix write at F + 35' $(BUILD)/port_schedule_selftest.log; \
		echo "port-schedule-selftest: the late matrix write fails, as it must"; fi
