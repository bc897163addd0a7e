# Equivalence of the placed netlist with the RTL, by eqcheck

EQUIV_EXE := eqcheck
EQUIV_WALL_S := 1800

.PHONY: equiv

# The proof runs in two steps, the RTL against the synthesized netlist
# with the synthesis stages as hints, then that netlist against the placed
# one. Together they prove the placed netlist equal to the RTL. In one step
# the hints stop matching once placement has resized gates and replaced
# buffers, and the search on the 1.2 layout gave no answer on 49 product
# bits within 30 minutes.
#
# eqcheck refuses a path through a link and inputs in its working folder,
# so each job works in the real build folder with its inputs one folder
# below.
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes']"; \
	  echo "  - ['in/net.v', 'in/boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: ['$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(1)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(2),echo "hints: ['in/stages']";) \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv.json'"; \
	  echo "log_file: 'equiv.log'"; }
endef

define equiv_run
	cd $(1); start=$$(date +%s); status=0; set -o pipefail; \
	$(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log | awk '/^eqcheck:|Verdict/ {print; fflush()}' || status=$$?; \
	echo "equiv: $(2) exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

equiv: $(FLOW_BUILD)/synth_equiv.v $(FLOW_BUILD)/place_equiv.v
	@set -e; work=$$(realpath -m $(FLOW_BUILD)/equiv); rm -rf $$work; mkdir -p $$work/synth/in $$work/place/in; \
	echo "equiv: reference from the RTL without the scan outputs"; \
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) -G LANES=$(LANES) $(addprefix -D ,$(RTL_DEFINES)) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
		--remove-port scan_out --findings $$work/synth/in/findings.txt -o $$work/synth/in/golden.v $(RTL_FILES) \
		> $$work/ref.log 2>&1 || { cat $$work/ref.log; exit 1; }; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $$work/synth/in/findings.txt; then \
		golden_x=dont_care; \
		echo "equiv: the RTL leaves values open, so an x of the reference may take any value"; \
	fi; \
	mv $$work/synth/in/golden.v.boxes $$work/synth/in/boxes; \
	cp $$work/synth/in/boxes $$work/place/in/boxes; \
	cp $(FLOW_BUILD)/synth_equiv.v $$work/synth/in/net.v; \
	cp -r $(FLOW_BUILD)/stages $$work/synth/in/stages; \
	cp $(FLOW_BUILD)/synth_equiv.v $$work/place/in/golden.v; \
	cp $(FLOW_BUILD)/place_equiv.v $$work/place/in/net.v; \
	$(call equiv_job,$$golden_x,hints) > $$work/synth/job.yaml; \
	$(call equiv_job,free,) > $$work/place/job.yaml; \
	echo "equiv: $(EQUIV_EXE), the RTL against the synthesized netlist, scan_en held at 0"; \
	( $(call equiv_run,$$work/synth,synthesized netlist) ); \
	echo "equiv: $(EQUIV_EXE), the synthesized netlist against the placed one, scan_en held at 0"; \
	( $(call equiv_run,$$work/place,placed netlist) ); \
	echo "equiv: the placed netlist is equal to the RTL"
