# Scan shift and unknown-output checks

# The design is the bench's (BLOCK), and its netlist comes from that
# design's layout flow folder
CHECKS_DIR := $(BUILD)/checks$(if $(filter rfi_slice,$(BLOCK)),,_$(BLOCK:rfi_slice_%=%))
CHECKS_TIMEOUT := 600
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
XCHECK_NETLIST ?= $(SCAN_NETLIST)

CHECKS_RTL = $(BENCH_RTL)
CHECKS_LIBRARIES = +define+FUNCTIONAL $(BENCH_DEFINES:-D%=+define+%) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS)

# The sweep after the core reset writes 256 words, or 512 on four 512x64
# SRAMs, so the unknown-output check waits that much longer before it polls
XCHECK_SWEEP_CYCLES_rfi_slice := 300
XCHECK_SWEEP_CYCLES_rfi_slice_sram512 := 560
XCHECK_SWEEP := +sweep_cycles=$(XCHECK_SWEEP_CYCLES_$(BLOCK))

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-rtl xcheck-netlist xcheck-selftest

# Copy a netlist and its chain report, so that a flow run cannot change them mid-check
define checks_snapshot
	@test -f $(1) || { echo "$(3): netlist $(1) is missing"; exit 1; }
	@test -f $(2) || { echo "$(3): chain report $(2) is missing"; exit 1; }
	@mkdir -p $(4)
	@cp $(1) $(4)/netlist.v
	@tail -n 2 $(4)/netlist.v | grep -q endmodule || { echo "$(3): netlist $(1) is incomplete"; exit 1; }
	@cp $(2) $(4)/scan_chains.rpt
endef

# Turn a chain report into one +lengthN plusarg a chain, lockup latches left out
checks_lengths = awk '$$2 !~ /^scan_lockup/ {count[$$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' $(1)
checks_longest = awk '$$2 !~ /^scan_lockup/ {count[$$1]++} END {longest = 0; for (chain in count) if (count[chain] > longest) longest = count[chain]; print longest}' $(1)

# Count the spare flip-flops in a chain report against the stated groups,
# which the shared settings or the design's own give
CHECKS_SETTINGS := flow/settings.tcl $(wildcard flow/designs/$(BLOCK).tcl)
CHECKS_SPARE_PREFIX := $(shell awk '$$1 == "set" && $$2 == "spare_prefix" {value = $$3} END {print value}' $(CHECKS_SETTINGS))
CHECKS_SPARE_GROUPS := $(shell awk '$$1 == "set" && $$2 == "spare_groups" {value = $$3} END {print value}' $(CHECKS_SETTINGS))
checks_spares = awk -v prefix=$(CHECKS_SPARE_PREFIX) -v stated=$(CHECKS_SPARE_GROUPS) \
	'index($$2, prefix) == 1 {count++; seen[substr($$2, length(prefix) + 2) + 0] = 1} \
	END {if (prefix == "" || stated == "") {print "scan-shift: FAIL no spare_prefix or spare_groups in $(CHECKS_SETTINGS)"; exit 1} \
	printf "scan-shift: %d spare flip-flops in the chains\n", count; \
	for (number = 0; number < stated; number++) if (!(number in seen) && ++missing <= 3) absent = absent " " prefix "g" number; \
	if (missing > 3) absent = absent " and " missing - 3 " more"; \
	if (count != stated) {printf "scan-shift: FAIL %d spare flip-flops in the chains, %d stated, none from%s\n", count, stated, absent; exit 1}}' $(1)

# Run one simulation, showing its progress; it passes only with exit 0 and
# its pass line last
define checks_run
	@mkdir -p $(dir $(2))
	@echo "$(1): $(notdir $(2))"
	@start=$$(date +%s); : > $(2); \
	timeout $(CHECKS_TIMEOUT) $(3) > $(2) 2>&1 & pid=$$!; \
	tail -n +1 --pid=$$pid -f $(2) | grep --line-buffered -e '^$(1): ' -e 'PASS$$' -e 'FAIL$$'; \
	wait $$pid; status=$$?; \
	last=$$(tail -n 1 $(2)); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ "$$last" = "$(4)" ]
endef

# Run a check on a bad input, expecting it to fail with every line of the
# case's expect file in its log
define checks_expect_failure
	@mkdir -p $(dir $(2))
	@echo "$(1): bad input, expecting a failure"
	@if timeout $(CHECKS_TIMEOUT) $(3) > $(2) 2>&1; then \
		echo "$(1): FAIL, the check passed a bad input"; exit 1; fi; \
	missing=0; \
	while IFS= read -r text; do \
		if grep -qF -- "$$text" $(2); then \
			echo "$(1): reported '$$text'"; \
		else \
			echo "$(1): did not report '$$text'"; missing=$$((missing + 1)); fi; \
	done < $(4); \
	if [ $$missing -eq 0 ]; then echo "$(1): PASS, the bad input failed as expected"; \
	else echo "$(1): FAIL, the bad input failed for another reason (log $(2))"; exit 1; fi
endef

# Scan shift

$(CHECKS_DIR)/scan_shift.f: tb/scan_shift_tb.sv
	@mkdir -p $(CHECKS_DIR)
	@echo tb/scan_shift_tb.sv $(CHECKS_DIR)/scan/netlist.v $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

$(CHECKS_DIR)/scan_shift_bad.f: tb/scan_shift_tb.sv
	@mkdir -p $(CHECKS_DIR)
	@echo tb/scan_shift_tb.sv $(CHECKS_DIR)/scan_bad/netlist.v $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

scan-shift: $(CHECKS_DIR)/scan_shift.f
	$(call checks_snapshot,$(SCAN_NETLIST),$(SCAN_REPORT),scan-shift,$(CHECKS_DIR)/scan)
	@echo "scan-shift: $(SCAN_NETLIST), chains $$($(call checks_lengths,$(CHECKS_DIR)/scan/scan_chains.rpt))"
	@echo "scan-shift: lockup latch from hclk to clk in chains $$(awk '$$2 ~ /^scan_lockup/ {printf "%s ", $$1}' $(CHECKS_DIR)/scan/scan_chains.rpt)"
	@$(call checks_spares,$(CHECKS_DIR)/scan/scan_chains.rpt)
	$(call checks_run,scan-shift,$(CHECKS_DIR)/scan/scan_shift.log,$(call checks_sim,$(CHECKS_DIR)/scan_shift.f,scan_shift_tb,$(CHECKS_SIM_NETLIST) $$($(call checks_lengths,$(CHECKS_DIR)/scan/scan_chains.rpt))),SCAN PASS)

# Swap two flip-flops of chain 5 in a copy of the netlist, then drop one
# spare group's flip-flop from a copy of the chain report
scan-shift-selftest: $(CHECKS_DIR)/scan_shift_bad.f
	$(call checks_snapshot,$(SCAN_NETLIST),$(SCAN_REPORT),scan-shift,$(CHECKS_DIR)/scan_bad)
	@python3 tests/cases/scan_shift/swap_flops.py $(CHECKS_DIR)/scan_bad/netlist.v $(CHECKS_DIR)/scan_bad/scan_chains.rpt \
		$(CHECKS_DIR)/scan_bad/netlist.v 5
	$(call checks_expect_failure,scan-shift,$(CHECKS_DIR)/scan_bad/scan_shift.log,$(call checks_sim,$(CHECKS_DIR)/scan_shift_bad.f,scan_shift_tb,$(CHECKS_SIM_NETLIST) $$($(call checks_lengths,$(CHECKS_DIR)/scan_bad/scan_chains.rpt))),tests/cases/scan_shift/bad.expect)
	@awk -v prefix=$(CHECKS_SPARE_PREFIX) 'index($$2, prefix) == 1 && !dropped {dropped = $$2; next} {print} \
		END {print "scan-shift: dropped " dropped > "/dev/stderr"}' $(CHECKS_DIR)/scan_bad/scan_chains.rpt \
		> $(CHECKS_DIR)/scan_bad/missing_group.rpt
	$(call checks_expect_failure,scan-shift,$(CHECKS_DIR)/scan_bad/missing_group.log,$(call checks_spares,$(CHECKS_DIR)/scan_bad/missing_group.rpt),$(SPARE_CASES)/scan.expect)

# Unknown outputs, on the RTL and on the netlist

$(CHECKS_DIR)/xcheck_rtl.f: tb/xcheck_tb.sv $(BENCH_DESIGN)
	@mkdir -p $(CHECKS_DIR)
	@echo tb/xcheck_tb.sv $(CHECKS_RTL) $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

$(CHECKS_DIR)/xcheck_netlist.f: tb/xcheck_tb.sv
	@mkdir -p $(CHECKS_DIR)
	@echo tb/xcheck_tb.sv $(CHECKS_DIR)/xcheck/netlist.v $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

# Patch a copy of the RTL with one bad case
$(CHECKS_DIR)/xcheck_bad/%.f: tb/xcheck_tb.sv $(BENCH_DESIGN) $(CHECKS_RTL) tests/cases/xcheck/%.patch
	@rm -rf $(CHECKS_DIR)/xcheck_bad/$*
	@mkdir -p $(CHECKS_DIR)/xcheck_bad/$*
	@cp --parents $(CHECKS_RTL) $(wildcard rtl/*.vh) $(CHECKS_DIR)/xcheck_bad/$*/
	@patch -s -p1 -d $(CHECKS_DIR)/xcheck_bad/$* < tests/cases/xcheck/$*.patch
	@echo tb/xcheck_tb.sv $(addprefix $(CHECKS_DIR)/xcheck_bad/$*/,$(CHECKS_RTL)) $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CHECKS_DIR)/xcheck_rtl.f
	$(call checks_run,xcheck,$(CHECKS_DIR)/xcheck/rtl.log,$(call checks_sim,$(CHECKS_DIR)/xcheck_rtl.f,xcheck_tb,$(XCHECK_SWEEP)),XCHECK PASS)

# Flush the chains before scan_out is checked, since shift mode starts from
# flip-flops that have no reset
xcheck-netlist: $(CHECKS_DIR)/xcheck_netlist.f
	$(call checks_snapshot,$(XCHECK_NETLIST),$(SCAN_REPORT),xcheck,$(CHECKS_DIR)/xcheck)
	$(call checks_run,xcheck,$(CHECKS_DIR)/xcheck/netlist.log,$(call checks_sim,$(CHECKS_DIR)/xcheck_netlist.f,xcheck_tb,$(CHECKS_SIM_NETLIST) $(XCHECK_SWEEP) +flush=$$($(call checks_longest,$(CHECKS_DIR)/xcheck/scan_chains.rpt))),XCHECK PASS)

# Take the reset off the sample valid line of the output port, then make
# the freeze decision unknown while FREEZE_ALL is 1, each in a copy
XCHECK_BAD_CASES := valid_line_reset freeze_all_unknown
xcheck_bad_run = $(call checks_expect_failure,xcheck,$(CHECKS_DIR)/xcheck_bad/$(1).log,$(call checks_sim,$(CHECKS_DIR)/xcheck_bad/$(1).f,xcheck_tb,$(XCHECK_SWEEP)),tests/cases/xcheck/$(1).expect)

xcheck-selftest: $(foreach case,$(XCHECK_BAD_CASES),$(CHECKS_DIR)/xcheck_bad/$(case).f)
	$(call xcheck_bad_run,valid_line_reset)
	$(call xcheck_bad_run,freeze_all_unknown)
