# Lockstep of the working RTL against the base RTL, included by the Makefile

LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_BASE_COMMIT := 162b192
LOCKSTEP_SEED := 1
LOCKSTEP_TILE_CYCLES := 1000000
LOCKSTEP_NODE_GROUPS := 400
LOCKSTEP_ROTATION_ROWS := 4000
LOCKSTEP_RUNS := tile node rsqrt rotation first_node

# The runs read the RTL under LOCKSTEP_RTL and write under LOCKSTEP_OUT, so
# that lockstep-bad can point them at a changed copy.
LOCKSTEP_RTL := rtl
LOCKSTEP_OUT := $(LOCKSTEP)
# The base is the committed copy that scripts/lockstep_base.py made from
# LOCKSTEP_BASE_COMMIT, so that a checkout without that commit runs too;
# lockstep-base makes it again wherever git has the commit and compares.
LOCKSTEP_BASE := tests/cases/lockstep_base
LOCKSTEP_MODELS := rtl/model/ICGx1_ASAP7_75t_R.v rtl/model/fakeram_256x128.v

lockstep_new = $(patsubst rtl/%,$(LOCKSTEP_RTL)/%,$(call design_key,designs/$(1).json,files))

LOCKSTEP_tile_ARGS = $(LOCKSTEP_MODELS) $(call lockstep_new,iqr_tile) -f $(LOCKSTEP_BASE)/base.f \
	tests/lockstep/tile_lockstep.sv +cycles=$(LOCKSTEP_TILE_CYCLES)
LOCKSTEP_node_ARGS = -I $(LOCKSTEP_RTL)/node -I tests/lockstep $(LOCKSTEP_MODELS) $(call lockstep_new,iqr_node) -f $(LOCKSTEP_BASE)/base.f \
	tests/lockstep/node_lockstep.sv +groups=$(LOCKSTEP_NODE_GROUPS)
LOCKSTEP_first_node_ARGS = -I $(LOCKSTEP_RTL)/node -I tests/lockstep $(LOCKSTEP_MODELS) $(call lockstep_new,iqr_node) \
	-f $(LOCKSTEP_BASE)/base.f tests/lockstep/first_node_lockstep.sv
LOCKSTEP_rsqrt_ARGS = -I $(LOCKSTEP_RTL)/node +incdir+$(LOCKSTEP_BASE)/rtl/node $(LOCKSTEP_RTL)/node/rsqrt.sv \
	$(LOCKSTEP_BASE)/rtl/node/rsqrt_base.sv tests/lockstep/rsqrt_lockstep.sv
LOCKSTEP_rotation_ARGS = -I $(LOCKSTEP_RTL)/node +incdir+$(LOCKSTEP_BASE)/rtl/node $(LOCKSTEP_RTL)/node/rsqrt.sv \
	$(LOCKSTEP_RTL)/node/rotation_unit.sv $(LOCKSTEP_BASE)/rtl/node/rsqrt_base.sv \
	$(LOCKSTEP_BASE)/rtl/node/rotation_unit_base.sv tests/lockstep/rotation_lockstep.sv +rows=$(LOCKSTEP_ROTATION_ROWS)

.PHONY: lockstep lockstep-base lockstep-bad $(addprefix lockstep-,$(LOCKSTEP_RUNS))

lockstep-base:
	@if git cat-file -e $(LOCKSTEP_BASE_COMMIT)^{commit} 2> /dev/null; then \
		rm -rf $(LOCKSTEP)/base_check; \
		python3 scripts/lockstep_base.py --commit $(LOCKSTEP_BASE_COMMIT) --out $(LOCKSTEP)/base_check; \
		sed 's|$(LOCKSTEP)/base_check|$(LOCKSTEP_BASE)|' $(LOCKSTEP)/base_check/base.f | cmp - $(LOCKSTEP_BASE)/base.f; \
		diff -r -x base.f $(LOCKSTEP)/base_check $(LOCKSTEP_BASE); \
		echo "lockstep-base: $(LOCKSTEP_BASE) is commit $(LOCKSTEP_BASE_COMMIT)'s RTL, renamed"; \
	else \
		echo "lockstep-base: commit $(LOCKSTEP_BASE_COMMIT) is not in this checkout; $(LOCKSTEP_BASE) is used without that comparison"; \
	fi

# A run passes on exit 0 with its pass line in the log.
$(addprefix lockstep-,$(LOCKSTEP_RUNS)): lockstep-%: lockstep-base
	@mkdir -p $(LOCKSTEP_OUT)
	@rm -f $(LOCKSTEP_OUT)/$*.log
	@start=$$(date +%s); \
	sim_status=0; \
	$(MAKE) --no-print-directory lockstep-simulate LOCKSTEP_TOP=$*_lockstep \
		LOCKSTEP_ARGS="$(LOCKSTEP_$*_ARGS) +seed=$(LOCKSTEP_SEED)" LOCKSTEP_LOG=$(LOCKSTEP_OUT)/$*.log || sim_status=$$?; \
	echo "lockstep $*: $$(( $$(date +%s) - start )) s" | tee -a $(LOCKSTEP_OUT)/$*.log; \
	grep -h "^LOCKSTEP" $(LOCKSTEP_OUT)/$*.log || true; \
	[ $$sim_status -eq 0 ] && grep -q "^LOCKSTEP PASS $*:" $(LOCKSTEP_OUT)/$*.log

.PHONY: lockstep-simulate
lockstep-simulate:
	$(call simulate_rtl,$(LOCKSTEP_TOP),$(LOCKSTEP_ARGS),$(LOCKSTEP_LOG))

# Every run goes ahead after a failure, and the failures are listed at the end.
lockstep: lockstep-base
	@failed=""; for run in $(LOCKSTEP_RUNS); do \
		$(MAKE) --no-print-directory lockstep-$$run || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "lockstep: failed:$$failed"; exit 1; fi; \
	echo "lockstep: passed: $(LOCKSTEP_RUNS)"

# Planted changes in a copy of the working RTL, each of which must be caught
# by the run named after the colon: two one-bit changes of a tie's rounding
# (ties to odd in the tile's round_saturate16, ties rounded up in the
# rounding of the product p of the reciprocal square root), and the two
# decisions in which the node differs from the base on purpose, each put back
# as the base has it (a group stays armed for its first source, and only the
# first snapshot after a core reset loads the credit count), and every
# snapshot before the first word loading the count, written or not.
LOCKSTEP_PLANTS := tile_tie:tile rsqrt_tie:rsqrt feed_rearm:first_node credit_reload:first_node \
	credit_written:first_node
LOCKSTEP_tile_tie_FILE := tile/iqr_tile.sv
LOCKSTEP_tile_tie_FROM := up      = r.half & (r.sticky | r.quotient[0]);
LOCKSTEP_tile_tie_TO := up      = r.half & (r.sticky | !r.quotient[0]);
LOCKSTEP_rsqrt_tie_FILE := node/rsqrt.sv
LOCKSTEP_rsqrt_tie_FROM := assign scaled_low = {scaled_sum[27:17], scaled_sum[16] & !scaled_tie};
LOCKSTEP_rsqrt_tie_TO := assign scaled_low = {scaled_sum[27:17], scaled_sum[16] | scaled_tie};
LOCKSTEP_feed_rearm_FILE := node/sequencer.sv
LOCKSTEP_feed_rearm_FROM := if (feed_source_changed)
LOCKSTEP_feed_rearm_TO := if (0)
LOCKSTEP_credit_reload_FILE := node/chain_transmitter.sv
LOCKSTEP_credit_reload_FROM := if (credit_load && !word_sent && !send)
LOCKSTEP_credit_reload_TO := if (credit_load && credits == 0)
LOCKSTEP_credit_written_FILE := node/apb_registers.sv
LOCKSTEP_credit_written_FROM := assign config_credits_load = config_load && (!config_valid || config_credits_written);
LOCKSTEP_credit_written_TO := assign config_credits_load = config_load;

# The copy is changed with a plain text replacement that must match once.
define plant
	@rm -rf $(LOCKSTEP)/bad/$(1) && mkdir -p $(LOCKSTEP)/bad/$(1) && cp -r rtl $(LOCKSTEP)/bad/$(1)/rtl
	@python3 -c 'import pathlib, sys; path = pathlib.Path(sys.argv[1]); text = path.read_text(); \
		count = text.count(sys.argv[2]); \
		sys.exit(f"{path}: the text to change is found {count} times") if count != 1 else None; \
		path.write_text(text.replace(sys.argv[2], sys.argv[3]))' \
		$(LOCKSTEP)/bad/$(1)/rtl/$(LOCKSTEP_$(1)_FILE) '$(LOCKSTEP_$(1)_FROM)' '$(LOCKSTEP_$(1)_TO)'
	@diff rtl/$(LOCKSTEP_$(1)_FILE) $(LOCKSTEP)/bad/$(1)/rtl/$(LOCKSTEP_$(1)_FILE) || true
endef

lockstep-bad: lockstep-base
	$(call plant,tile_tie)
	$(call plant,rsqrt_tie)
	$(call plant,feed_rearm)
	$(call plant,credit_reload)
	$(call plant,credit_written)
	@missed=""; for entry in $(LOCKSTEP_PLANTS); do \
		plant=$${entry%%:*}; expected=$${entry##*:}; caught=""; \
		for run in $(LOCKSTEP_RUNS); do \
			$(MAKE) --no-print-directory lockstep-$$run LOCKSTEP_RTL=$(LOCKSTEP)/bad/$$plant/rtl \
				LOCKSTEP_OUT=$(LOCKSTEP)/bad/$$plant > /dev/null 2>&1 || caught="$$caught $$run"; \
			grep -h "^LOCKSTEP FAIL" $(LOCKSTEP)/bad/$$plant/$$run.log | sed "s/^/lockstep-bad: $$plant, $$run: /" || true; done; \
		echo "lockstep-bad: $$plant caught by:$${caught:- none}"; \
		case " $$caught " in *" $$expected "*) ;; *) missed="$$missed $$plant";; esac; done; \
	if [ -n "$$missed" ]; then echo "lockstep-bad: not caught by their own run:$$missed"; exit 1; fi; \
	echo "lockstep-bad: every planted change was caught"
