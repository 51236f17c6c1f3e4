# Commands of the team's tools, included by the Makefile

SYNTH_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0
EQUIV_VERSION := eqcheck 0.14.0

SYNTH_EFFORT ?= high

# Layout estimate figures of each level (aim: the share of the period that
# synthesis builds for).
iqr_tile_SYNTH_FIGURES ?= aim 0.975
iqr_node_SYNTH_FIGURES ?= aim 0.85

# synthesis: $(call synthesize,LEVEL)
define synthesize
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/stages $(BUILD)/$(1)/hints
	@OUT=$(BUILD)/$(1) DESIGN=$(1) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) \
	RTL_FILES="$($(1)_RTL)" RTL_INCLUDES="$($(1)_INCLUDES)" BLACKBOXES="$($(1)_BLACKBOXES)" \
	SDC=$($(1)_SDC) SDC_DIR=$(SIGNOFF_HOME) \
	LEF_FILES="$(LEF_FILES) $($(1)_MACRO_LEFS)" LIB_FILES="$(LIB_FILES) $($(1)_MACRO_LIBS)" \
	DONT_USE="$(DONT_USE)" CLOCK_GATE=$(CLOCK_GATE) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	ESTIMATE_FIGURES="$($(1)_SYNTH_FIGURES)" \
	gatesyn --run-record $(BUILD)/$(1)/synth_record.json tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	@tools/hooks/check_log.sh synth $(BUILD)/$(1)/synth.log
endef

# A layout step: $(call layout,LEVEL,SCRIPT,STAGE[,LOG SUFFIX]). The script
# reads its settings from the environment.
define layout
	@echo "layout: $(1) $(3)"
	@LEVEL=$(1) FLOW_DIR=$($(1)_FLOW) SDC=$($(1)_SDC) OUT=$(BUILD)/$(1) STAGE=$(3) \
	laypnr -no_splash -threads $(THREADS) -exit $(2) > $(BUILD)/$(1)/$(3)$(4).log 2>&1 \
		|| { tail -40 $(BUILD)/$(1)/$(3)$(4).log; exit 1; }
	@tools/hooks/check_log.sh layout $(BUILD)/$(1)/$(3)$(4).log
endef

# Equivalence of the last layout netlist with the RTL: $(call prove,LEVEL,NETLIST).
# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level down.
define prove
	@echo "equivalence: $(1)"
	@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	@gatesyn ref --top $(1) $(foreach lib,$(LIB_FILES) $($(1)_MACRO_LIBS),--lib $(lib)) \
		$(foreach dir,$($(1)_INCLUDES),-I $(dir)) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
		$(foreach port,$($(1)_SCAN_OUTPUTS),--remove-port $(port)) \
		--findings $(BUILD)/$(1)/equiv/in/findings.txt \
		-o $(BUILD)/$(1)/equiv/in/ref.v $($(1)_RTL) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@python3 tools/hooks/equiv_job.py --level $(1) --netlist $(2) --folder $(BUILD)/$(1)/equiv \
		--hints $(BUILD)/$(1)/hints --scan-outputs "$($(1)_SCAN_OUTPUTS)" --constants "$($(1)_EQUIV_CONSTANTS)" \
		--clocks "$($(1)_CLOCKS)" --libs "$(LIB_FILES) $($(1)_MACRO_LIBS)" --threads $(THREADS) \
		--wall $(EQUIV_WALL_S)
	@cd $$(realpath $(BUILD)/$(1)/equiv) && eqcheck --config job.yaml > equiv.log 2>&1 \
		|| { tail -30 equiv.log; exit 1; }
	@tail -5 $(BUILD)/$(1)/equiv/equiv.log
endef

# Equivalence of two netlists of a level: $(call prove_netlists,LEVEL,GOLDEN,NETLIST).
# The reference is written only for its black-box list. Registers are left
# free (mode settled) because the layout copies clock gates, and a level with
# several clocks is proved without the control rule, so crossings are unchecked.
define prove_netlists
	@echo "equivalence: $(1), $(3) against $(2)"
	@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	@gatesyn ref --top $(1) $(foreach lib,$(LIB_FILES) $($(1)_MACRO_LIBS),--lib $(lib)) \
		$(foreach dir,$($(1)_INCLUDES),-I $(dir)) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
		$(foreach port,$($(1)_SCAN_OUTPUTS),--remove-port $(port)) \
		--findings $(BUILD)/$(1)/equiv/in/findings.txt \
		-o $(BUILD)/$(1)/equiv/in/ref.v $($(1)_RTL) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@python3 tools/hooks/equiv_job.py --level $(1) --netlist $(3) --golden $(2) --folder $(BUILD)/$(1)/equiv \
		--hints $(BUILD)/$(1)/hints --scan-outputs "$($(1)_SCAN_OUTPUTS)" --constants "$($(1)_EQUIV_CONSTANTS)" \
		--clocks "$($(1)_CLOCKS)" --libs "$(LIB_FILES) $($(1)_MACRO_LIBS)" --threads $(THREADS) \
		--wall $(EQUIV_WALL_S) --mode settled $(if $(word 2,$($(1)_CLOCKS)),--several-clocks)
	@cd $$(realpath $(BUILD)/$(1)/equiv) && eqcheck --config job.yaml > equiv.log 2>&1 \
		|| { tail -30 equiv.log; exit 1; }
	@tail -5 $(BUILD)/$(1)/equiv/equiv.log
endef

# The tree builder copies clock gates until each drives its own cluster of
# flops with no buffer behind it, and holds skew to 30 ps.
CTS_ARGS := -clone_clock_gates -max_skew 30
export CTS_ARGS

# router layer ranges for the node's scan-input and pass-through nets
NET_LAYERS_TCL := tools/hooks/net_layers.tcl
export NET_LAYERS_TCL

# repair settings of every layout stage
REPAIR_SETTINGS_TCL := tools/hooks/repair_settings.tcl
export REPAIR_SETTINGS_TCL

# model writer settings for the blocks' timing views
VIEW_SETTINGS_TCL := tools/hooks/view_settings.tcl
export VIEW_SETTINGS_TCL

# lines of the router's congestion summary that the placement targets print
CONGESTION_LINES := ^Total|GRT-9011
