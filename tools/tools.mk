comma := ,

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
OPENROAD := openroad

# every command above, for CI to look for before it starts
TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD)

# the place-and-route command, as the flow's stages call it
PNR := $(LAYPNR) -no_splash

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAVOURS := LVT RVT SLVT
MACROS := fakeram_256x64 fakeram_256x128

# slow-corner libraries in the order synthesis reads them: LVT first (units,
# flops, clock gates), then RVT and SLVT logic, the macros last
SLOW_LIBS := $(foreach flavour,$(FLAVOURS),\
  $(if $(filter LVT,$(flavour)),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# synthesis
SYNTH_THREADS := 4

# The platform's bars, DFFHQx4 (no scan twin), falling-edge flops and latches.
# ICGx1 stays free for inferred clock gates. SLVT flops and clock gates are
# never read, and SLVT logic is left to timing: the first netlist held 4.3% SLVT
# cells against the 35% ceiling, so no further SLVT cell is barred.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_BITS := 16

# High effort takes three times as long as medium and, on the first
# three-lane netlist, came 57 ps nearer the clock with 2% fewer cells.
SYNTH_EFFORT := high

# port times and loads of the lanes, from release 1.1's synthesis (make lane-borders)
SYNTH_BORDERS := tools/lane_borders.txt

SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_BORDERS=$(SYNTH_BORDERS) SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
  ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_MACROS='$(MACROS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC=$(SYNTH_SDC) \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) SYNTH_EFFORT=$(SYNTH_EFFORT)

$(BUILD)/syn/%.inputs: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SYNTH_BORDERS) FORCE
	$(call content_stamp,$(shell $(GATESYN) --version) $(SYNTH_ENV))

$(BUILD)/syn/%.synth.v: $(BUILD)/syn/%.inputs
	rm -rf $(@D)/hints
	@echo "synthesis of $(TOP): unit count build, log in $(@D)/units.log"
	@$(SYNTH_ENV) SYNTH_UNITS_ONLY=1 $(GATESYN) tools/synth.tcl > $(@D)/units.log 2>&1 || { tail -20 $(@D)/units.log; echo "synthesis: FAIL: the unit count build stopped, see $(@D)/units.log"; exit 1; }
	@echo "synthesis of $(TOP): netlist build, log in $(@D)/synth.log"
	@$(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; echo "synthesis: FAIL: the netlist build stopped, see $(@D)/synth.log"; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(@D)/synth.log || true
	@cat $(@D)/units.txt $(@D)/flavours.txt
	@grep "^worst\|^total" $(@D)/results.txt

# The lanes' port times and loads come from the synthesis of release 1.1's
# sources, whose lane netlist the later releases keep. This rule writes them
# again from that commit with the script as it stands.
LANE_BORDERS_RELEASE := ecc453d
LANE_BORDERS_DIR := $(BUILD)/lane-borders

lane-borders:
	rm -rf $(LANE_BORDERS_DIR) && mkdir -p $(LANE_BORDERS_DIR)/src
	git archive $(LANE_BORDERS_RELEASE) rtl constraints | tar -x -C $(LANE_BORDERS_DIR)/src
	cd $(LANE_BORDERS_DIR)/src && $(SYNTH_ENV) SYNTH_BORDERS= SYNTH_DIR=$(abspath $(LANE_BORDERS_DIR)) \
	  $(GATESYN) $(abspath tools/synth.tcl) > $(abspath $(LANE_BORDERS_DIR))/synth.log 2>&1 \
	  || { tail -20 $(LANE_BORDERS_DIR)/synth.log; echo "lane borders: FAIL: synthesis of $(LANE_BORDERS_RELEASE) stopped"; exit 1; }
	{ echo "# written by make lane-borders from the synthesis of $(LANE_BORDERS_RELEASE)"; cat $(LANE_BORDERS_DIR)/borders.txt; } > $(SYNTH_BORDERS)

.PHONY: lane-borders

# Equivalence with the RTL, in two proofs that chain. The synthesized netlist is
# proved against the RTL with the hints of its own synthesis run (about a
# minute). A layout netlist is proved against the synthesized one register by
# register (seconds), since layout keeps the register names; its direct proof
# against the RTL had not ended after 17 minutes. eqcheck refuses a path
# through a link and inputs in its own folder, so each proof runs in the real
# folder of build/eq/NAME with its inputs in in/. The scan outputs come off
# both sides, since layout rewires them, and only exit 0 passes.
EQ_LIBS = $(subst $() ,$(comma) ,$(strip $(SLOW_LIBS)))
EQ_DROP_SCAN_OUT = s{(module\s+$(TOP)\s*\()(.*?)(\);)}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . $$3}se; \
  s{(module\s+$(TOP)\b.*?^\s*)output\s+((?:\[\d+:0\]\s*)?)scan_out\s*;}{$$1wire $$2scan_out;}ms

define run_eqcheck
	cd $$(realpath $(@:.pass=)) && timeout 4000 $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; echo "eqcheck exit $$status"; \
	  [ $$status -eq 0 ] || { echo "equivalence: FAIL: the proof in $(@:.pass=) ended with exit $$status, see run.log there"; exit 1; }
	touch $@
endef

$(BUILD)/eq/syn/%.inputs: $(BUILD)/syn/%.v $(RTL_FILES) tools/eqcheck.yaml FORCE
	$(call content_stamp,$(shell $(EQCHECK) --version) $(SLOW_LIBS))

$(BUILD)/eq/syn/%.pass: $(BUILD)/eq/syn/%.inputs
	rm -rf $(BUILD)/eq/syn/$* && mkdir -p $(BUILD)/eq/syn/$*/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(BUILD)/eq/syn/$*/in/ref.findings -o $(BUILD)/eq/syn/$*/in/ref.v $(RTL_FILES) > $(BUILD)/eq/syn/$*/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/eq/syn/$*/ref.log; echo "equivalence: FAIL: the reference of the RTL was not written, see $(BUILD)/eq/syn/$*/ref.log"; exit 1; }
	perl -0pe '$(EQ_DROP_SCAN_OUT)' $(BUILD)/syn/$*.v > $(BUILD)/eq/syn/$*/in/net.v
	cp -al $(BUILD)/syn/hints $(BUILD)/eq/syn/$*/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQ_LIBS)|' tools/eqcheck.yaml > $(BUILD)/eq/syn/$*/job.yaml
	$(run_eqcheck)

$(BUILD)/eq/pnr/%.inputs: $(BUILD)/pnr/%.v $(SYNTH_NETLIST) tools/eqcheck_netlists.yaml FORCE
	$(call content_stamp,$(shell $(EQCHECK) --version) $(SLOW_LIBS))

$(BUILD)/eq/pnr/%.pass: $(BUILD)/eq/pnr/%.inputs $(BUILD)/eq/syn/$(TOP).synth.pass
	rm -rf $(BUILD)/eq/pnr/$* && mkdir -p $(BUILD)/eq/pnr/$*/in
	perl -0pe '$(EQ_DROP_SCAN_OUT)' $(SYNTH_NETLIST) > $(BUILD)/eq/pnr/$*/in/golden.v
	perl -0pe '$(EQ_DROP_SCAN_OUT)' $(BUILD)/pnr/$*.v > $(BUILD)/eq/pnr/$*/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQ_LIBS)|' tools/eqcheck_netlists.yaml > $(BUILD)/eq/pnr/$*/job.yaml
	$(run_eqcheck)

# simulation: each run of the bench, by its plusargs in the design description
SIM_THREADS := 2

# four-state simulations of the own checks, which append their bench's name
SIM_4STATE := $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top

BENCH_RUNS_TEXT = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))'
$(BUILD)/sim/bench.inputs: $(RTL_FILES) $(BENCH_FILES) $(DESIGN) FORCE
	$(call content_stamp,$(shell $(POPPY) --version))

$(BUILD)/sim/bench.pass: $(BUILD)/sim/bench.inputs
	$(BENCH_RUNS_TEXT) | while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(BENCH_TOP) \
	    $(RTL_FILES) sim/asap7_cells.v $(BENCH_FILES) $$plusargs +period_ns=1 > $(@D)/$$name.log 2>&1; \
	  tail -1 $(@D)/$$name.log | grep -qx 'BENCH PASS' || { echo "$$name failed"; tail -5 $(@D)/$$name.log; exit 1; }; \
	  echo "$$name passed"; \
	done
	touch $@

# place and route: $(call pnr_run,SCRIPT,LOG) runs one step
PNR_THREADS := 4
pnr_run = $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null \
  || { tail -20 $(2); echo "layout: FAIL: $(1) stopped, see $(2)"; exit 1; }

# the placed design's own check, once for each mode's constraints
.SECONDEXPANSION:
$(BUILD)/check/%.placed: $(BUILD)/pnr/$$(basename $$*).odb scripts/check_placed.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	PLACED_DB=$< SDC_FILE=constraints/$(subst .,,$(suffix $*)).sdc LIB_FILES='$(SLOW_LIBS)' \
	  $(call pnr_run,scripts/check_placed.tcl,$(@D)/$*.log)
	touch $@

# simulator activity runs
SIM_ACTIVITY_THREADS := 2
sim_activity = $(POPPY) sim -nospecify --threads $(SIM_ACTIVITY_THREADS) --build-threads $(SIM_ACTIVITY_THREADS) \
  $(addprefix --top ,$(1)) --activity $(2) --activity-scope $(3) --activity-from $(4)

# simulator, the bench's command with several tops
sim_bench = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(addprefix --top ,$(1))
