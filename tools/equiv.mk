# Equivalence of the placed netlist with the RTL, by eqcheck

EQUIV_EXE := eqcheck
EQUIV_WALL_S := 1800

.PHONY: equiv

# eqcheck refuses a path through a link and inputs in its working folder,
# so it works in the real build folder with its inputs one folder below.
equiv: $(BUILD)/flow/place_equiv.v
	@set -e; work=$$(realpath -m $(BUILD)/flow/equiv); rm -rf $$work; mkdir -p $$work/in; \
	echo "equiv: reference from the RTL without the scan outputs"; \
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) -G LANES=$(LANES) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
		--remove-port scan_out --findings $$work/in/findings.txt -o $$work/in/ref.v $(RTL_FILES) \
		> $$work/ref.log 2>&1 || { cat $$work/ref.log; exit 1; }; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $$work/in/findings.txt; then \
		golden_x=dont_care; \
		echo "equiv: the RTL leaves values open, so an x of the reference may take any value"; \
	fi; \
	cp $(BUILD)/flow/place_equiv.v $$work/in/net.v; \
	cp -r $(BUILD)/flow/stages $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: ['$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv.json'"; \
	  echo "log_file: 'equiv.log'"; } > $$work/job.yaml; \
	echo "equiv: $(EQUIV_EXE) on the placed netlist, scan_en held at 0"; \
	cd $$work; start=$$(date +%s); status=0; set -o pipefail; \
	$(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log | awk '/^eqcheck:|Verdict/ {print; fflush()}' || status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
