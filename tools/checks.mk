# Simulator commands for the netlist checks, included by scripts/checks.mk

SIM_VERSION := poppy 2026-12-14

# Gate-level run in four states: $(call simulate,TOP,FILES,LOG). The kit's
# cell models are libraries, so only the bench can be the top. Timing checks
# and specify paths are off because the runs are functional.
define simulate
	@echo "simulation: $(1)"
	@poppy sim -nospecify --threads $(THREADS) --top $(1) $(2) $(foreach model,$(CELL_MODELS),-v $(model)) \
		> $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
