# The metal change's world is a second make of this project with BUILD set to
# $(ECO_BUILD), the patched copy's design description, the change's sign-off
# configuration, and LAYOUT_BY_ECO naming the base layout. Its final layout
# comes from the ECO script on the base's final database, not from the layout
# stages, and its scan chains are the base's.
ECO_BUILD := $(BUILD)/eco
ECO_CONFIG := signoff/grep_engine_metal.toml
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff/grep_engine_metal
ECO_SCRIPT := eco/rail_hold.tcl
# The layout variables are exported by the base's make, so they are given
# again here.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) LAYOUT_BY_ECO=$(LAYOUT_DIR) \
  LAYOUT_DIR=$(ECO_BUILD)/pnr LAYOUT_NETLIST=$(ECO_BUILD)/syn/$(TOP).synth.v \
  SIGNOFF_CONFIG=$(ECO_CONFIG) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_OUT) IR_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT)

ifdef LAYOUT_BY_ECO
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(LAYOUT_BY_ECO)))
$(error the change's layout folder $(LAYOUT_DIR) is the base layout's)
endif

$(LAYOUT_DIR)/eco.inputs: $(LAYOUT_BY_ECO)/7_final.odb $(ECO_SCRIPT) $(layout_common) FORCE
	$(call content_stamp,$(layout_version) $(ECO_SPARE_SUPPLY))

$(FINAL_OUTPUTS) $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/eco.inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	ln -sfn $$(realpath --relative-to=$(LAYOUT_DIR) $(LAYOUT_BY_ECO)/7_final.odb) $(LAYOUT_DIR)/base.odb
	cp $(LAYOUT_BY_ECO)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	@echo "layout: metal change"
	@start=$$(date +%s); \
	if ! $(PNR) -threads $(PNR_THREADS) -exit $(ECO_SCRIPT) > $(LAYOUT_DIR)/logs/eco.log 2>&1; then \
	  tail -n 30 $(LAYOUT_DIR)/logs/eco.log; echo "eco: FAIL: the change stopped, see $(LAYOUT_DIR)/logs/eco.log"; exit 1; fi; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt

# The same change told to take its gate from a VDD_LANE cluster must stop at
# the supply rule, since all_idle and ECO_CTRL are always-on.
ECO_SUPPLY_BAD := $(BUILD)/supply-bad

check-supply-bad: $(LAYOUT_BY_ECO)/7_final.odb $(ECO_SCRIPT)
	@mkdir -p $(ECO_SUPPLY_BAD)/logs $(ECO_SUPPLY_BAD)/reports
	@ln -sfn $$(realpath --relative-to=$(ECO_SUPPLY_BAD) $(LAYOUT_BY_ECO)/7_final.odb) $(ECO_SUPPLY_BAD)/base.odb
	@log=$(ECO_SUPPLY_BAD)/logs/eco.log; \
	if LAYOUT_DIR=$(ECO_SUPPLY_BAD) ECO_SPARE_SUPPLY=VDD_LANE $(PNR) -threads $(PNR_THREADS) -exit $(ECO_SCRIPT) > $$log 2>&1; then \
	  echo "check-supply-bad: FAIL: the change took a VDD_LANE spare for an always-on net"; exit 1; \
	elif grep -q "eco: FAIL: .* always-on .* refused" $$log; then \
	  echo "the change refused the lane spare, as it must:"; grep -o "eco: FAIL: .*" $$log; \
	else \
	  tail -n 5 $$log; echo "check-supply-bad: FAIL: the change stopped for another reason, see $$log"; exit 1; \
	fi

.PHONY: check-supply-bad

else

# The change starts from release 1.4's final layout, which the sources must
# rebuild exactly.
ECO_BASE_MD5 := d497800e0984ae844d428590d021f188
BASE_DEF ?= $(FINAL_DEF)

check-base-def:
	@test -f $(BASE_DEF) || { echo "base-def: FAIL, cannot run: $(BASE_DEF) not found"; exit 1; }
	@md5=$$(md5sum < $(BASE_DEF) | cut -c 1-32); \
	if [ "$$md5" = $(ECO_BASE_MD5) ]; then echo "base-def: $(BASE_DEF) is release 1.4's final DEF (md5 $$md5)"; \
	else echo "base-def: FAIL: $(BASE_DEF) has md5 $$md5, release 1.4's final DEF has $(ECO_BASE_MD5)"; exit 1; fi

# the same check on the change's own DEF, which it must refuse
check-base-def-bad: $(ECO_BUILD)/pnr/7_final.def
	@if $(MAKE) --no-print-directory check-base-def BASE_DEF=$< > $(ECO_BUILD)/base-def-bad.log 2>&1; then \
	  echo "check-base-def passed the change's DEF"; exit 1; \
	elif grep -q "^base-def: FAIL: .* has md5" $(ECO_BUILD)/base-def-bad.log; then \
	  echo "check-base-def refused the change's DEF, as it must:"; cat $(ECO_BUILD)/base-def-bad.log; \
	else echo "check-base-def could not run, see $(ECO_BUILD)/base-def-bad.log"; exit 1; fi

# sign-off's checks of the patched sources, as CI runs them, and the patched
# bench against faulty copies of the change
check-eco-sources: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only $(CI_SIGNOFF_ONLY) --out $(ECO_BUILD)/signoff-ci
	@$(MAKE) --no-print-directory eco-bench-bad

check-eco-bench:
	@$(MAKE) --no-print-directory eco-bench-bad

# the nets whose wiring the change altered, for its record
eco-rerouted-nets: $(FINAL_DEF) $(ECO_BUILD)/pnr/7_final.def eco/rerouted_nets.py
	python3 eco/rerouted_nets.py $(FINAL_DEF) $(ECO_BUILD)/pnr/7_final.def

.PHONY: check-base-def check-base-def-bad check-eco-sources check-eco-bench eco-rerouted-nets

# any target of the change's world, once the base layout and the patched copy exist
eco-%: $(FINAL_OUTPUTS) $(ECO_DESIGN) FORCE
	+$(ECO_MAKE) $*

endif
