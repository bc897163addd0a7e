# Steps for a later functional ECO

ECO_STEPS_LIBRARY := flow/eco_steps.tcl
ECO_STEPS_DIR := $(BUILD)/eco_steps
ECO_STEPS_PROCS := eco_begin net_pins index_registers register find_inst new_net new_inst copy_cones \
	check_new_nets place_new_cells hold_start_cells free_start_cells legalize take_clock_pins \
	connect_open_pins connect_scan_enables add_clock_leaves read_chains write_chains stitch_registers \
	route_changes write_change_log

eco_steps_run = ECO_STEPS_LIBRARY=$(1) ECO_STEPS_PROCS="$(ECO_STEPS_PROCS)" \
	openroad -no_init -no_splash -exit scripts/eco_steps_check.tcl

.PHONY: eco-steps-check eco-steps-check-selftest

eco-steps-check:
	$(call eco_steps_run,$(ECO_STEPS_LIBRARY))

# Rename one step in a copy of the library, which the check must report
eco-steps-check-selftest:
	@mkdir -p $(ECO_STEPS_DIR)
	@sed 's/^proc stitch_registers /proc stitch_register /' $(ECO_STEPS_LIBRARY) > $(ECO_STEPS_DIR)/renamed.tcl
	@if cmp -s $(ECO_STEPS_LIBRARY) $(ECO_STEPS_DIR)/renamed.tcl; then echo "eco-steps: FAIL stitch_registers not found to rename"; exit 1; fi
	@echo "eco-steps: bad input $(ECO_STEPS_DIR)/renamed.tcl"
	@if $(call eco_steps_run,$(ECO_STEPS_DIR)/renamed.tcl) > $(ECO_STEPS_DIR)/renamed.log 2>&1; then \
		echo "  FAIL the check passed a library without stitch_registers"; exit 1; fi
	@grep -q "FAIL no proc stitch_registers" $(ECO_STEPS_DIR)/renamed.log && echo "  PASS missing stitch_registers reported" \
		|| { cat $(ECO_STEPS_DIR)/renamed.log; echo "  FAIL missing stitch_registers not reported"; exit 1; }
