# Place and route with laypnr

PNR_EXE := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# Run one flow script and show its own progress lines; the whole log is kept
define pnr_run
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(2) ($(PNR_EXE), log $(FLOW_BUILD)/logs/$(2).log)"
	@set -o pipefail; start=$$(date +%s); status=0; \
		$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) $(1) 2>&1 \
		| tee $(FLOW_BUILD)/logs/$(2).log | awk '/^[a-z_]+: |^Error|ERROR/ {print; fflush()}' || status=$$?; \
		echo "flow: $(2) took $$(( $$(date +%s) - start )) s, exit $$status"; \
		exit $$status
endef
