# Commands of the team's tools for the node's metal-only ECO, included by the
# Makefile after tools/tools.mk. The patched copy is built under a name of its
# own (its folder and logs), while its top and layout settings stay the node's.

# synthesis of the patched copy with the release's script and settings:
# $(call synthesize_as,NAME,TOP) reads $(NAME)_RTL, _INCLUDES, _BLACKBOXES,
# _SDC, _MACRO_LEFS and _MACRO_LIBS and writes $(BUILD)/NAME/synth.v.
define synthesize_as
	@echo "synthesis: $(1) (top $(2))"
	@rm -rf $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/stages $(BUILD)/$(1)/hints
	@mkdir -p $(BUILD)/$(1)
	@OUT=$(BUILD)/$(1) DESIGN=$(2) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) \
	RTL_FILES="$($(1)_RTL)" RTL_INCLUDES="$($(1)_INCLUDES)" BLACKBOXES="$($(1)_BLACKBOXES)" \
	SDC=$($(1)_SDC) SDC_DIR=$(SIGNOFF_HOME) \
	LEF_FILES="$(LEF_FILES) $($(1)_MACRO_LEFS)" LIB_FILES="$(LIB_FILES) $($(1)_MACRO_LIBS)" \
	DONT_USE="$(DONT_USE)" CLOCK_GATE=$(CLOCK_GATE) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	gatesyn --run-record $(BUILD)/$(1)/synth_record.json tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	@tools/hooks/check_log.sh synth $(BUILD)/$(1)/synth.log
endef

# A layout step of the ECO: $(call layout_as,NAME,LEVEL,SCRIPT,STAGE[,LOG SUFFIX]).
# The script runs with the level's settings and writes into $(BUILD)/NAME.
define layout_as
	@echo "layout: $(1) $(4)"
	@mkdir -p $(BUILD)/$(1)
	@LEVEL=$(2) FLOW_DIR=$($(2)_FLOW) SDC=$($(1)_SDC) OUT=$(BUILD)/$(1) STAGE=$(4) \
	laypnr -no_splash -threads $(THREADS) -exit $(3) > $(BUILD)/$(1)/$(4)$(5).log 2>&1 \
		|| { tail -40 $(BUILD)/$(1)/$(4)$(5).log; exit 1; }
	@tools/hooks/check_log.sh layout $(BUILD)/$(1)/$(4)$(5).log
endef

# Equivalence of two netlists of the copy: $(call prove_netlists_as,NAME,TOP,GOLDEN,NETLIST),
# with the node's settings (registers free, mode settled, control rule off for
# its two clocks).
define prove_netlists_as
	@echo "equivalence: $(1) (top $(2)), $(4) against $(3)"
	@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	@gatesyn ref --top $(2) $(foreach lib,$(LIB_FILES) $($(1)_MACRO_LIBS),--lib $(lib)) \
		$(foreach dir,$($(1)_INCLUDES),-I $(dir)) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
		$(foreach port,$($(1)_SCAN_OUTPUTS),--remove-port $(port)) \
		--findings $(BUILD)/$(1)/equiv/in/findings.txt \
		-o $(BUILD)/$(1)/equiv/in/ref.v $($(1)_RTL) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@python3 tools/hooks/equiv_job.py --level $(2) --netlist $(4) --golden $(3) --folder $(BUILD)/$(1)/equiv \
		--hints $(BUILD)/$(1)/hints --scan-outputs "$($(1)_SCAN_OUTPUTS)" --constants "$($(1)_EQUIV_CONSTANTS)" \
		--clocks "$($(1)_CLOCKS)" --libs "$(LIB_FILES) $($(1)_MACRO_LIBS)" --threads $(THREADS) \
		--wall $(EQUIV_WALL_S) --mode settled $(if $(word 2,$($(1)_CLOCKS)),--several-clocks)
	@cd $$(realpath $(BUILD)/$(1)/equiv) && eqcheck --config job.yaml > equiv.log 2>&1 \
		|| { tail -30 equiv.log; exit 1; }
	@tail -5 $(BUILD)/$(1)/equiv/equiv.log
endef
