# The ECO's world is a second make of this project with BUILD set to
# $(ECO_BUILD), the patched copy's design description, the ECO's sign-off
# configuration, and LAYOUT_BY_ECO naming the base layout. Its final layout
# comes from the ECO script, not from the layout stages.
ECO_BUILD := $(BUILD)/eco
ECO_CONFIG := signoff/grep_engine_eco.toml
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff/grep_engine_eco
# The layout variables are exported by the base's make, so they are given
# again here.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) LAYOUT_BY_ECO=$(LAYOUT_DIR) \
  LAYOUT_DIR=$(ECO_BUILD)/pnr LAYOUT_NETLIST=$(ECO_BUILD)/syn/$(TOP).synth.v \
  SIGNOFF_CONFIG=$(ECO_CONFIG) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_OUT) IR_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT)

ifdef LAYOUT_BY_ECO
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(LAYOUT_BY_ECO)))
$(error the ECO's layout folder $(LAYOUT_DIR) is the base layout's)
endif

# the ECO on the base layout's final database, against the resynthesized
# patched RTL, whose register names it takes
$(LAYOUT_DIR)/eco.inputs: $(LAYOUT_BY_ECO)/7_final.odb $(SYNTH_NETLIST) eco/blocks_fetched.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version))

$(FINAL_OUTPUTS) $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/eco.inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	ln -sfn $$(realpath --relative-to=$(LAYOUT_DIR) $(LAYOUT_BY_ECO)/7_final.odb) $(LAYOUT_DIR)/base.odb
	@echo "layout: eco"
	@start=$$(date +%s); \
	if ! ECO_SYNTH=$(SYNTH_NETLIST) $(PNR) -threads $(PNR_THREADS) -exit eco/blocks_fetched.tcl > $(LAYOUT_DIR)/logs/eco.log 2>&1; then \
	  tail -n 30 $(LAYOUT_DIR)/logs/eco.log; echo "eco: FAIL: the ECO stopped, see $(LAYOUT_DIR)/logs/eco.log"; exit 1; fi; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt

# The same ECO told to clock the new flops from the leaf of fetch_req[47],
# which sits behind a clock gate, must stop at the clock rule.
ECO_CLOCK_BAD := $(BUILD)/clock-bad

clock-rule-bad: $(LAYOUT_BY_ECO)/7_final.odb $(SYNTH_NETLIST) eco/blocks_fetched.tcl
	@mkdir -p $(ECO_CLOCK_BAD)/logs $(ECO_CLOCK_BAD)/reports
	@ln -sfn $$(realpath --relative-to=$(ECO_CLOCK_BAD) $(LAYOUT_BY_ECO)/7_final.odb) $(ECO_CLOCK_BAD)/base.odb
	@log=$(ECO_CLOCK_BAD)/logs/eco.log; \
	if LAYOUT_DIR=$(ECO_CLOCK_BAD) ECO_SYNTH=$(SYNTH_NETLIST) ECO_CLOCK_FROM='u_sched.fetch_req[47]' \
	  $(PNR) -threads $(PNR_THREADS) -exit eco/blocks_fetched.tcl > $$log 2>&1; then \
	  echo "clock-rule-bad: FAIL: the ECO accepted the gated leaf of fetch_req[47]"; exit 1; \
	elif grep -q "eco: FAIL: clock net .* is refused: it comes from clk through [1-9]" $$log; then \
	  echo "the ECO refused the gated leaf, as it must:"; grep -o "eco: FAIL: clock net .*" $$log; \
	else \
	  tail -n 5 $$log; echo "clock-rule-bad: FAIL: the ECO stopped for another reason, see $$log"; exit 1; \
	fi

.PHONY: clock-rule-bad

else

# The ECO starts from release 1.1's final layout, which the released sources
# must rebuild exactly.
ECO_BASE_MD5 := ed99f1dcc042517b86e00145c996b63d
BASE_DEF ?= $(FINAL_DEF)

check-base-def:
	@test -f $(BASE_DEF) || { echo "base-def: FAIL, cannot run: $(BASE_DEF) not found"; exit 1; }
	@md5=$$(md5sum < $(BASE_DEF) | cut -c 1-32); \
	if [ "$$md5" = $(ECO_BASE_MD5) ]; then echo "base-def: $(BASE_DEF) is release 1.1's final DEF (md5 $$md5)"; \
	else echo "base-def: FAIL: $(BASE_DEF) has md5 $$md5, release 1.1's final DEF has $(ECO_BASE_MD5)"; exit 1; fi

# the same check on the ECO's own DEF, which it must refuse
check-base-def-bad: $(ECO_BUILD)/pnr/7_final.def
	@if $(MAKE) --no-print-directory check-base-def BASE_DEF=$< > $(ECO_BUILD)/base-def-bad.log 2>&1; then \
	  echo "check-base-def passed the ECO's DEF"; exit 1; \
	elif grep -q "^base-def: FAIL: .* has md5" $(ECO_BUILD)/base-def-bad.log; then \
	  echo "check-base-def refused the ECO's DEF, as it must:"; cat $(ECO_BUILD)/base-def-bad.log; \
	else echo "check-base-def could not run, see $(ECO_BUILD)/base-def-bad.log"; exit 1; fi

# sign-off's checks of the patched sources, as CI runs them
check-eco-sources: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only $(CI_SIGNOFF_ONLY) --out $(ECO_BUILD)/signoff-ci

.PHONY: check-base-def check-base-def-bad check-eco-sources

# any target of the ECO's world, once the base layout and the patched copy exist
eco-%: $(FINAL_OUTPUTS) $(ECO_DESIGN) FORCE
	+$(ECO_MAKE) $*

endif
