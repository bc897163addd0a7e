# Block views for the chip

# Each design's files carry its own name, so that the views of both
# designs can stand side by side at the chip
VIEWS_NAME := $(BLOCK)
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_CORNERS := slow typ fast
CELL_LIB_TYP := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_TYP := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
VIEWS_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
VIEWS_LIBS_typ := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
VIEWS_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)

# The routed layout as sign-off reads it. These files are read, never
# made here: a view rule that named them as prerequisites would run the
# flow's stages in a build folder that may be someone else's.
VIEWS_LAYOUT := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/rules/rules.tcl

# Speed grades of each design, each with the core period of its sign-off
# configuration
VIEWS_GRADES_rfi_slice := 150 137p5
VIEWS_CONFIG_rfi_slice_150 := signoff/rfi_slice_150.toml
VIEWS_CONFIG_rfi_slice_137p5 := signoff/rfi_slice.toml
VIEWS_GRADES_rfi_slice_sram512 := 137p5
VIEWS_CONFIG_rfi_slice_sram512_137p5 := signoff/rfi_slice_sram512.toml

VIEWS_GRADES := $(VIEWS_GRADES_$(BLOCK))
$(if $(VIEWS_GRADES),,$(error BLOCK $(BLOCK) has no speed grade in flow/views.mk))
$(foreach grade,$(VIEWS_GRADES),$(eval VIEWS_CONFIG_$(grade) := $(VIEWS_CONFIG_$(BLOCK)_$(grade))))
$(foreach grade,$(VIEWS_GRADES),$(eval VIEWS_PERIOD_$(grade) := $(call grade_period,$(VIEWS_CONFIG_$(grade)))))
$(foreach grade,$(VIEWS_GRADES),$(if $(filter 1,$(words $(VIEWS_PERIOD_$(grade)))),,\
	$(error $(VIEWS_CONFIG_$(grade)) gives no single core period)))

VIEWS_MODES := func shift
VIEWS_SDC_FILES := $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(VIEWS_DIR)/$(VIEWS_NAME)_$(grade)_$(mode)_$(corner).sdc)))
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_FILES := $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME)_pins.csv \
	$(VIEWS_LIB) $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pg.v $(VIEWS_SPEF) $(VIEWS_SDC_FILES)

export VIEWS_DIR VIEWS_NAME

.PHONY: views views-check views-check-selftest views-compare views-compare-selftest views-ports views-sdc-selftest
.PHONY: views-pin-order views-pin-order-selftest

# The derivative's pins are placed anew on its own outline, so its views
# are held to release 1.7's pin order rather than its checksums
VIEWS_OWN_CHECKS_rfi_slice_sram512 := views-pin-order

views: $(VIEWS_DIR)/manifest.txt views-check views-sdc-selftest $(VIEWS_OWN_CHECKS_$(BLOCK))
	@echo "views: all views in $(VIEWS_DIR), listed in $(VIEWS_DIR)/manifest.txt"

# Record the layout's content, so that the views follow a new layout
$(VIEWS_DIR)/stamps/layout.sum: FORCE
	@for file in $(VIEWS_LAYOUT); do \
		test -f $$file || { echo "views: no $$file, so build the layout first (make gds)"; exit 1; }; done
	$(call input_stamp,$(VIEWS_LAYOUT))

# GDS as signed off
$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_DIR)/stamps/layout.sum
	@start=$$(date +%s); cp $(FLOW_BUILD)/final.gds $@; \
		echo "views: gds copied in $$(( $$(date +%s) - start )) s"

# Abstract, with the obstructions rewritten for the reserved tracks
$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_DIR)/stamps/layout.sum flow/views_lef.tcl $(FLOW_SETTINGS)
	$(call pnr_run,flow/views_lef.tcl,views_lef)

$(VIEWS_DIR)/$(VIEWS_NAME)_pins.csv: $(VIEWS_DIR)/$(VIEWS_NAME).lef ;

# Netlists with and without the supplies
$(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pg.v &: $(VIEWS_DIR)/stamps/layout.sum flow/views_netlist.tcl \
		$(FLOW_SETTINGS) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
	$(call pnr_run,flow/views_netlist.tcl,views_netlist)

# Parasitics, one extraction for all corners
$(VIEWS_SPEF) &: $(VIEWS_DIR)/stamps/layout.sum flow/views_spef.tcl $(FLOW_SETTINGS) $(EXTRACTION_RULES)
	$(call pnr_run,flow/views_spef.tcl,views_spef)

# Functional constraints for the timing models, without the driving cells
$(VIEWS_DIR)/work/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@removed=$$(grep -c '^[[:space:]]*set_driving_cell' $<); \
	if [ $$removed -eq 0 ] || grep -q 'set_driving_cell' $@; then \
		echo "views: FAIL $< must set its driving cells on lines of their own"; rm -f $@; exit 1; fi; \
	echo "views: $(@F) from $<, $$removed set_driving_cell lines left out"

# Timing models, each corner in a session of its own, under the flow's
# core period
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: export VIEWS_CORNER = $*
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: export VIEWS_LIBS = $(VIEWS_LIBS_$*)
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_DIR)/work/func_model.sdc flow/views_timing.tcl \
		$(FLOW_SETTINGS) $(VIEWS_LIBS_slow) $(VIEWS_LIBS_typ) $(VIEWS_LIBS_fast)
	$(call pnr_run,flow/views_timing.tcl,views_lib_$*)

# Constraints of each grade, mode and corner as the timer holds them on
# the routed layout, port budgets resolved to plain delays, then timed
# again and held to the signed-off port slacks. The grade's CORE_PERIOD is
# private to each file, so that no view built on the way takes it in place
# of the flow's period.
define views_sdc_rule
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2)_$(3).sdc: private export CORE_PERIOD = $(VIEWS_PERIOD_$(1))
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2)_$(3).sdc: export VIEWS_GRADE = $(1)
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2)_$(3).sdc: export VIEWS_MODE = $(2)
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2)_$(3).sdc: export VIEWS_CORNER = $(3)
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2)_$(3).sdc: export VIEWS_LIBS = $(VIEWS_LIBS_$(3))
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2)_$(3).sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_$(3).spef $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_CONFIG_$(1)) \
		flow/views_sdc.tcl flow/views_sdc_check.tcl $(FLOW_SETTINGS)
	$$(call pnr_run,flow/views_sdc.tcl,views_sdc_$(1)_$(2)_$(3))
	$$(call pnr_run,flow/views_sdc_check.tcl,views_sdc_check_$(1)_$(2)_$(3))
endef
$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_sdc_rule,$(grade),$(mode),$(corner))))))

# Show the constraint check failing on a file of the 137.5 MHz grade with
# a budget made optimistic, the sign-off helper sourced again, and the clk
# period and path bounds of the base's 150 MHz grade
VIEWS_SELFTEST_DIR := $(VIEWS_DIR)/selftest
VIEWS_SELFTEST_SDC := $(VIEWS_NAME)_137p5_func_slow.sdc
VIEWS_SELFTEST_PERIOD := $(call grade_period,signoff/rfi_slice_150.toml)

views-sdc-selftest: private export CORE_PERIOD = $(VIEWS_PERIOD_137p5)
views-sdc-selftest: export VIEWS_GRADE = 137p5
views-sdc-selftest: export VIEWS_MODE = func
views-sdc-selftest: export VIEWS_CORNER = slow
views-sdc-selftest: export VIEWS_LIBS = $(VIEWS_LIBS_slow)
views-sdc-selftest: $(VIEWS_DIR)/$(VIEWS_SELFTEST_SDC)
	@rm -rf $(VIEWS_SELFTEST_DIR) && mkdir -p $(VIEWS_SELFTEST_DIR)/work
	@cp $(VIEWS_DIR)/$(VIEWS_NAME)_slow.spef $(VIEWS_SELFTEST_DIR)/
	@cp $(VIEWS_DIR)/work/137p5_func_slow_slacks.txt $(VIEWS_SELFTEST_DIR)/work/
	@awk -v period=$$(printf '%.4f' $(VIEWS_SELFTEST_PERIOD)) 'BEGIN { done = 0 } \
		!done && /^set_input_delay .* -max / { $$2 = sprintf("%.4f", $$2 - 0.5); done = 1 } \
		/^create_clock -name clk / { $$5 = period } \
		/^set_max_delay / { $$NF = period } { print }' \
		$(VIEWS_DIR)/$(VIEWS_SELFTEST_SDC) > $(VIEWS_SELFTEST_DIR)/$(VIEWS_SELFTEST_SDC)
	@echo "source /opt/signoff/sdc.tcl" >> $(VIEWS_SELFTEST_DIR)/$(VIEWS_SELFTEST_SDC)
	@echo "views-sdc: bad input $(VIEWS_SELFTEST_DIR)/$(VIEWS_SELFTEST_SDC)"
	@if VIEWS_DIR=$(VIEWS_SELFTEST_DIR) $(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) flow/views_sdc_check.tcl \
		> $(VIEWS_SELFTEST_DIR)/check.log 2>&1; then echo "  FAIL the check passed a bad input"; exit 1; fi
	@missing=0; \
	for text in "above the signed-off" "still sources a file" "clk period .*, not the core period" \
			"set_max_delay bound .*, not the core period"; do \
		if grep -q "FAIL .*$$text" $(VIEWS_SELFTEST_DIR)/check.log; then echo "  PASS reported: $$text"; \
		else echo "  FAIL not reported: $$text"; missing=$$((missing + 1)); fi; \
	done; \
	test $$missing -eq 0

# List every view with what it serves. The layout must not have changed
# since the views were started. Constraints named before the speed grades
# are removed, so that no stale file is handed on with the views.
$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES)
	@if ! grep -v '^$$' $(VIEWS_DIR)/stamps/layout.sum | sha256sum --quiet -c - > /dev/null 2>&1; then \
		echo "views: FAIL the layout in $(FLOW_BUILD) changed while the views were built; run make views again"; \
		exit 1; fi
	@rm -f $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode)_$(corner).sdc))
	@declare -A period=( $(foreach grade,$(VIEWS_GRADES),[$(grade)]=$(VIEWS_PERIOD_$(grade))) ); \
	{ echo "# Views of $(DESIGN_TOP) as $(VIEWS_NAME), from the layout below"; \
	   grep -v '^$$' $(VIEWS_DIR)/stamps/layout.sum | sed 's/^/# /'; \
	   $(foreach grade,$(VIEWS_GRADES),echo "# $(subst p,.,$(grade)) MHz grade: core period $(VIEWS_PERIOD_$(grade)) ns from $(VIEWS_CONFIG_$(grade))";) \
	   printf '%-40s %11s  %-64s  %s\n' file bytes sha256 serves; \
	   for file in $(VIEWS_FILES); do \
		name=$$(basename $$file); \
		view=$${name#$(VIEWS_NAME)_}; \
		case $$name in \
			*.gds) serves="layout as signed off, SRAMs and cells merged";; \
			*.lef) serves="abstract: pins, obstructions, reserved Metal5 tracks open";; \
			*_pins.csv) serves="signal pins by side, layer and position";; \
			*_pg.v) serves="netlist with supplies, for LVS";; \
			*.v) serves="netlist without supplies, for timing and simulation";; \
			*_slow.lib|*_typ.lib|*_fast.lib) \
				serves="timing model, func mode at core period $(CORE_PERIOD) ns, $${view%.lib} corner";; \
			*.spef) serves="parasitics, $${view%.spef} corner";; \
			*.sdc) IFS=_ read -r grade mode corner <<< "$${view%.sdc}"; \
				if [ -z "$${period[$$grade]:-}" ]; then echo "views: FAIL no speed grade for $$name"; exit 1; fi; \
				serves="constraints, $${grade/p/.} MHz grade at $${period[$$grade]} ns, $$mode mode, $$corner corner, plain port delays";; \
			*) serves="unknown"; echo "views: FAIL no entry for $$name"; exit 1;; \
		esac; \
		printf '%-40s %11s  %-64s  %s\n' $$name $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) "$$serves"; \
	   done; } > $@
	@echo "views: manifest of $(words $(VIEWS_FILES)) files written"

# Read the abstract back and hold it to the reserved tracks and the supply layer
VIEWS_LIMITS := signoff/$(BLOCK).limits.toml
abstract_check_run = openroad -python -no_init -no_splash -exit scripts/check_abstract.py --tech-lef $(TECH_LEF) \
	--lef $(1) --macro $(2) --settings $(3) --rules $(4) --limits $(VIEWS_LIMITS)

views-check: $(VIEWS_DIR)/$(VIEWS_NAME).lef
	$(call check_run,views_check,$(call abstract_check_run,$<,$(DESIGN_TOP),flow/settings.tcl,$(FLOW_BUILD)/rules/rules.tcl))

views-check-selftest:
	@mkdir -p $(CHECK_DIR)
	@echo "views-check: bad input tests/cases/views/bad.lef"
	@if $(call abstract_check_run,tests/cases/views/bad.lef,rfi_slice_bad,tests/cases/views/settings.tcl,tests/cases/views/rules.tcl) \
		> $(CHECK_DIR)/views_check_bad.log 2>&1; then echo "  FAIL views-check passed a bad input"; exit 1; fi; \
	missing=0; \
	while IFS= read -r text; do \
		if grep -F "FAIL" $(CHECK_DIR)/views_check_bad.log | grep -qF -- "$$text"; then \
			echo "  PASS views-check reported '$$text'"; \
		else \
			echo "  FAIL views-check did not report '$$text'"; missing=$$((missing + 1)); fi; \
	done < tests/cases/views/bad.expect; \
	test $$missing -eq 0

# Hold the views to release 1.6's, whose checksums are kept in
# tests/cases/views. The chip keeps the abstract's shapes and the pin
# list. The abstract's antenna properties follow the block's own routes to
# its pins, which every new layout routes again, so they may change.
VIEWS_RELEASE := tests/cases/views/release_1_6.sha256
VIEWS_RELEASE_NAME := 1.6
VIEWS_CHANGED ?= rfi_slice.lef
VIEWS_COMPARE_DIR := $(BUILD)/views_compare
views_compare = scripts/views_compare.sh $(1) $(2) $(VIEWS_RELEASE_NAME) $(3) $(4)

views-compare:
	@test "$(BLOCK)" = rfi_slice || { echo "views-compare: FAIL $(BLOCK) has pins of its own; make views-pin-order holds them"; exit 1; }
	@$(call views_compare,$(VIEWS_DIR),$(VIEWS_RELEASE),signoff/pending,$(VIEWS_CHANGED))

# Hold a pin list to release 1.7's in every pin's name, edge, direction and
# layer and in the order of the pins along each edge. Release 1.7 kept
# release 1.6's pin list (run r31), which is the base's flow/pins.csv, and
# the check takes that file only while its checksum is the release's.
PIN_ORDER_RELEASE := flow/pins.csv
pin_order_run = python3 scripts/pin_order.py --release $(2) --sums $(VIEWS_RELEASE) --name rfi_slice_pins.csv \
	--release-name 1.7 $(1)

views-pin-order: $(VIEWS_DIR)/$(VIEWS_NAME)_pins.csv
	@$(call pin_order_run,$<,$(PIN_ORDER_RELEASE))

# The derivative's written pin list must pass. Two pins swapped on the
# west edge, a pin turned around, and a release list that is not the
# release's must fail.
PIN_ORDER_DIR := $(CHECK_DIR)/pin_order
PIN_ORDER_GOOD := $(call pin_list_of,rfi_slice_sram512)

define pin_order_bad
	@echo "views-pin-order: bad input, $(1)"
	@if $(call pin_order_run,$(2),$(3)) > $(PIN_ORDER_DIR)/$(4).log 2>&1; then \
		echo "  FAIL views-pin-order passed $(1)"; exit 1; fi
	@grep FAIL $(PIN_ORDER_DIR)/$(4).log | grep -qF -- "$(5)" && echo "  PASS views-pin-order reported '$(5)'" \
		|| { cat $(PIN_ORDER_DIR)/$(4).log; echo "  FAIL views-pin-order did not report '$(5)'"; exit 1; }
endef

views-pin-order-selftest:
	@rm -rf $(PIN_ORDER_DIR) && mkdir -p $(PIN_ORDER_DIR)
	@echo "views-pin-order: good input $(PIN_ORDER_GOOD)"
	@$(call pin_order_run,$(PIN_ORDER_GOOD),$(PIN_ORDER_RELEASE)) > $(PIN_ORDER_DIR)/good.log 2>&1 \
		&& echo "  PASS the derivative's pin list passes" || { cat $(PIN_ORDER_DIR)/good.log; exit 1; }
	@awk -F, '$$1 == "west" && ++west <= 2 {held[west] = $$0; if (west == 2) {print held[2]; print held[1]}; next} \
		{print}' $(PIN_ORDER_GOOD) > $(PIN_ORDER_DIR)/swapped.csv
	$(call pin_order_bad,the first two west pins swapped,$(PIN_ORDER_DIR)/swapped.csv,$(PIN_ORDER_RELEASE),swapped,pin 1: pin)
	@sed 's/^south,ahb_resp,output,/south,ahb_resp,input,/' $(PIN_ORDER_GOOD) > $(PIN_ORDER_DIR)/turned.csv
	$(call pin_order_bad,ahb_resp an input,$(PIN_ORDER_DIR)/turned.csv,$(PIN_ORDER_RELEASE),turned,ahb_resp: direction input)
	$(call pin_order_bad,the derivative's list as the release's,$(PIN_ORDER_GOOD),$(PIN_ORDER_GOOD),release,$(PIN_ORDER_GOOD) is not release 1.7's)

# Run the comparison on copies: equal, a changed shape, a changed antenna
# property with and without its pending row, and a missing pin list
views-compare-selftest:
	@rm -rf $(VIEWS_COMPARE_DIR) && mkdir -p $(VIEWS_COMPARE_DIR)
	@cp tests/cases/views/bad.lef $(VIEWS_COMPARE_DIR)/rfi_slice.lef
	@printf '    ANTENNAGATEAREA 0.5 LAYER Metal2 ;\n' >> $(VIEWS_COMPARE_DIR)/rfi_slice.lef
	@printf 'side,pin,direction,layer,x_um,y_um\n' > $(VIEWS_COMPARE_DIR)/rfi_slice_pins.csv
	@cd $(VIEWS_COMPARE_DIR) && { sha256sum rfi_slice_pins.csv; \
		echo "$$(grep -v '^ *ANTENNA' rfi_slice.lef | sha256sum | cut -d' ' -f1)  rfi_slice.lef#shapes"; \
		sha256sum rfi_slice.lef; } > release.sha256
	@printf 'abstract_antenna  listed\n' > $(VIEWS_COMPARE_DIR)/pending
	@: > $(VIEWS_COMPARE_DIR)/none
	@echo "views-compare: good input $(VIEWS_COMPARE_DIR)"
	@$(call views_compare,$(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/release.sha256,$(VIEWS_COMPARE_DIR)/none) \
		&& echo "  PASS equal copies pass" || { echo "  FAIL equal copies failed"; exit 1; }
	@sed -i 's/ANTENNAGATEAREA 0.5/ANTENNAGATEAREA 0.6/' $(VIEWS_COMPARE_DIR)/rfi_slice.lef
	@echo "views-compare: bad input, an antenna property of $(VIEWS_COMPARE_DIR)/rfi_slice.lef changed"
	@if $(call views_compare,$(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/release.sha256,$(VIEWS_COMPARE_DIR)/none) \
		> $(VIEWS_COMPARE_DIR)/antenna.log 2>&1; then echo "  FAIL views-compare passed a changed antenna property"; exit 1; fi
	@grep -qx "views-compare: FAIL rfi_slice.lef differs from release $(VIEWS_RELEASE_NAME)'s" $(VIEWS_COMPARE_DIR)/antenna.log \
		&& echo "  PASS changed antenna property reported" || { cat $(VIEWS_COMPARE_DIR)/antenna.log; exit 1; }
	@$(call views_compare,$(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/release.sha256,$(VIEWS_COMPARE_DIR)/pending) \
		> $(VIEWS_COMPARE_DIR)/listed.log 2>&1 && grep -q "OPEN rfi_slice.lef differs" $(VIEWS_COMPARE_DIR)/listed.log \
		&& echo "  PASS changed antenna property open while listed" || { cat $(VIEWS_COMPARE_DIR)/listed.log; exit 1; }
	@printf 'X' | dd of=$(VIEWS_COMPARE_DIR)/rfi_slice.lef bs=1 seek=100 conv=notrunc status=none
	@echo "views-compare: bad input, byte 100 of $(VIEWS_COMPARE_DIR)/rfi_slice.lef changed"
	@if $(call views_compare,$(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/release.sha256,$(VIEWS_COMPARE_DIR)/pending) \
		> $(VIEWS_COMPARE_DIR)/changed.log 2>&1; then echo "  FAIL views-compare passed a changed abstract"; exit 1; fi
	@grep -qx "views-compare: FAIL rfi_slice.lef without its antenna properties differs from release $(VIEWS_RELEASE_NAME)'s" $(VIEWS_COMPARE_DIR)/changed.log \
		&& grep -qx "views-compare: rfi_slice_pins.csv equals release $(VIEWS_RELEASE_NAME)'s" $(VIEWS_COMPARE_DIR)/changed.log \
		&& echo "  PASS changed shape reported" || { cat $(VIEWS_COMPARE_DIR)/changed.log; echo "  FAIL changed shape not reported"; exit 1; }
	@rm $(VIEWS_COMPARE_DIR)/rfi_slice_pins.csv
	@echo "views-compare: bad input, $(VIEWS_COMPARE_DIR)/rfi_slice_pins.csv removed"
	@if $(call views_compare,$(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_DIR)/release.sha256,$(VIEWS_COMPARE_DIR)/pending) \
		> $(VIEWS_COMPARE_DIR)/missing.log 2>&1; then echo "  FAIL views-compare passed a missing pin list"; exit 1; fi
	@grep -q "FAIL rfi_slice_pins.csv is missing" $(VIEWS_COMPARE_DIR)/missing.log \
		&& echo "  PASS missing pin list reported" || { cat $(VIEWS_COMPARE_DIR)/missing.log; echo "  FAIL missing pin list not reported"; exit 1; }

# Slack left at each port group over its budget, every corner alone
VIEWS_PORT_REPORTS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/ports_$(corner).rpt)

views-ports: $(VIEWS_PORT_REPORTS)

$(VIEWS_DIR)/reports/ports_%.rpt: export VIEWS_CORNER = $*
$(VIEWS_DIR)/reports/ports_%.rpt: export VIEWS_LIBS = $(VIEWS_LIBS_$*)
$(VIEWS_DIR)/reports/ports_%.rpt: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef flow/views_ports.tcl $(FUNC_SDC)
	$(call pnr_run,flow/views_ports.tcl,views_ports_$*)

# Port arcs of the timing models by port group, at the first point of each
# table, beside those of another release's models in LIB_REFERENCE
LIB_REFERENCE ?=

.PHONY: views-lib-summary views-lib-summary-selftest

views-lib-summary:
	@for corner in $(VIEWS_CORNERS); do \
		python3 scripts/lib_summary.py $(if $(LIB_REFERENCE),$(LIB_REFERENCE)/rfi_slice_$$corner.lib) \
			$(VIEWS_DIR)/$(VIEWS_NAME)_$$corner.lib || exit 1; done

# A model without a clocked arc must fail
views-lib-summary-selftest:
	@echo "views-lib-summary: bad input tests/cases/views/bad_model.lib"
	@if python3 scripts/lib_summary.py tests/cases/views/bad_model.lib > /dev/null 2>&1; then \
		echo "  FAIL the summary passed a model without a clocked arc"; exit 1; fi
	@echo "  PASS model without a clocked arc reported"
