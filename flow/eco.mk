# Steps for a later ECO

ECO_STEPS_LIBRARY := flow/eco_steps.tcl
ECO_STEPS_DIR := $(BUILD)/eco_steps
ECO_STEPS_PROCS := eco_begin net_pins index_registers register find_inst new_net new_inst copy_cones \
	check_new_nets place_new_cells hold_start_cells free_start_cells legalize take_clock_pins \
	connect_open_pins connect_scan_enables add_clock_leaves read_chains write_chains stitch_registers \
	route_changes write_change_log \
	index_spares spare_free group_centre via_site pin_cover take_spare_group join_pin held_wiring \
	take_changed_wires hold_other_nets release_held_nets route_held splice_routed_nets
ECO_STEPS_CASES := tests/cases/def_splice

eco_steps_run = ECO_STEPS_LIBRARY=$(1) ECO_STEPS_PROCS="$(ECO_STEPS_PROCS)" ECO_STEPS_CASES=$(2) \
	ECO_STEPS_DIR=$(ECO_STEPS_DIR) openroad -no_init -no_splash -exit scripts/eco_steps_check.tcl

.PHONY: eco-steps-check eco-steps-check-selftest

eco-steps-check:
	@mkdir -p $(ECO_STEPS_DIR)
	$(call eco_steps_run,$(ECO_STEPS_LIBRARY),$(ECO_STEPS_CASES))

# Check a copy of the library with one step renamed, which the check must
# report: a step of the functional ECO, then one of the metal-only ECO.
# Then splice with a routed DEF in which a held net has wiring, in place
# of the good one, which the check must refuse.
define eco_steps_renamed
	@sed 's/^proc $(1) /proc $(1)_renamed /' $(ECO_STEPS_LIBRARY) > $(ECO_STEPS_DIR)/$(1).tcl
	@if cmp -s $(ECO_STEPS_LIBRARY) $(ECO_STEPS_DIR)/$(1).tcl; then echo "eco-steps: FAIL $(1) not found to rename"; exit 1; fi
	@echo "eco-steps: bad input $(ECO_STEPS_DIR)/$(1).tcl, without $(1)"
	@if $(call eco_steps_run,$(ECO_STEPS_DIR)/$(1).tcl,) > $(ECO_STEPS_DIR)/$(1).log 2>&1; then \
		echo "  FAIL the check passed a library without $(1)"; exit 1; fi
	@grep -q "FAIL no proc $(1)" $(ECO_STEPS_DIR)/$(1).log && echo "  PASS missing $(1) reported" \
		|| { cat $(ECO_STEPS_DIR)/$(1).log; echo "  FAIL missing $(1) not reported"; exit 1; }
endef

eco-steps-check-selftest:
	@mkdir -p $(ECO_STEPS_DIR)/cases
	$(call eco_steps_renamed,stitch_registers)
	$(call eco_steps_renamed,hold_other_nets)
	@cp $(ECO_STEPS_CASES)/* $(ECO_STEPS_DIR)/cases/
	@cp $(ECO_STEPS_CASES)/routed_other.def $(ECO_STEPS_DIR)/cases/routed.def
	@echo "eco-steps: bad input $(ECO_STEPS_DIR)/cases/routed.def, a held net with wiring"
	@if $(call eco_steps_run,$(ECO_STEPS_LIBRARY),$(ECO_STEPS_DIR)/cases) > $(ECO_STEPS_DIR)/splice.log 2>&1; then \
		echo "  FAIL the check passed a splice with a held net's wiring"; exit 1; fi
	@grep -q "FAIL splice_routed_nets refused the good case" $(ECO_STEPS_DIR)/splice.log \
		&& echo "  PASS the splice of a held net's wiring reported" \
		|| { cat $(ECO_STEPS_DIR)/splice.log; echo "  FAIL the bad splice not reported"; exit 1; }
