# Synthesis with gatesyn

SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

define synth_run
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: synth ($(SYNTH_EXE), log $(FLOW_BUILD)/logs/synth.log)"
	@set -o pipefail; start=$$(date +%s); status=0; \
		$(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 \
		| tee $(FLOW_BUILD)/logs/synth.log | awk '/^synth: |^ERROR|FLOW-04[02]/ {print; fflush()}' || status=$$?; \
		echo "flow: synth took $$(( $$(date +%s) - start )) s, exit $$status"; \
		exit $$status
endef
