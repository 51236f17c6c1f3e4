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

# RTL run in four states: $(call simulate_rtl,TOP,ARGUMENTS,LOG). ARGUMENTS
# holds the sources, include folders, file lists and plusargs. A run that
# ends in $fatal, $error or a failed assertion exits non-zero.
define simulate_rtl
	@echo "simulation: $(1)"
	@poppy sim --threads $(THREADS) --top $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# A script on a layout database in the router's session, one thread:
# $(call odb_session,SCRIPT,ENVIRONMENT,LOG). The status is the script's.
odb_session = env $(2) laypnr -no_splash -threads 1 -exit $(1) > $(3) 2>&1
