SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := grep_engine
BUILD := build
DESIGN := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')

SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_SDC := constraints/func.sdc
SYNTH_NETLIST := $(BUILD)/syn/$(TOP).synth.v

CLEAN_DIRS := $(BUILD)/syn $(BUILD)/eq $(BUILD)/sim $(BUILD)/handoff $(BUILD)/check $(BUILD)/checks \
  $(BUILD)/pnr $(BUILD)/signoff $(BUILD)/steps

# tool command lines, then the layout's stages, which also hold the content stamps
include tools/tools.mk
include flow/flow.mk

PLACE_DB := $(LAYOUT_DIR)/3_place.odb
PLACE_DEF := $(LAYOUT_DIR)/3_place.def
PLACE_NETLIST := $(LAYOUT_DIR)/3_place.v
FINAL_DB := $(LAYOUT_DIR)/7_final.odb
FINAL_DEF := $(LAYOUT_DIR)/7_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/7_final.v
FINAL_GDS := $(LAYOUT_DIR)/$(TOP).gds
SCAN_REPORT := $(LAYOUT_DIR)/scan_chains.txt

# own simulations and measures of the final netlist and layout
CHECK_DIR := $(BUILD)/checks
include scripts/checks.mk

# worst paths of a sign-off run, for the run records
include scripts/paths.mk

# IR results and the checks of the physical hand-off views
include scripts/handoff.mk

# power by case and rail on the final netlist
include scripts/power.mk

# the lane's rate: the monitor inside the lanes, and trials of smaller lanes
include scripts/rate.mk
include scripts/trials.mk

# directed lane cases at block boundaries and on bad offsets
include scripts/directed.mk

# the floorplan of release 1.0.1, held fixed
include scripts/frozen.mk

# proof of the copy engine's write backlog bound
include scripts/formal.mk

# BLOCKS_FETCHED: the bench against faulty counters, and a proof of the step
include scripts/counter.mk

# load and hold checks of the registers with load enables, on the RTL
include scripts/held.mk

.PHONY: synth finish gds views equivalence signoff early ci check-floorplan check-final-floorplan \
  check-placed check-placed-bad bench tools-present clean

synth: $(SYNTH_NETLIST)
finish: $(FINAL_OUTPUTS)
gds: $(FINAL_GDS)

# hand-off views
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
SPEF_CORNERS := $(FINAL_SPEF_CORNERS)
VIEW_SDC := constraints/func.sdc
FINAL_LEF := $(LAYOUT_DIR)/7_final.lef
FINAL_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(LAYOUT_DIR)/7_final.$(corner).spef)

view_run = $(PNR) -threads $(PNR_THREADS) -exit flow/views.tcl > $(LAYOUT_DIR)/logs/views_$(1).log 2>&1 \
  || { tail -n 20 $(LAYOUT_DIR)/logs/views_$(1).log; echo "views: FAIL: the $(1) view session failed, see $(LAYOUT_DIR)/logs/views_$(1).log"; exit 1; }

$(FINAL_LEF).inputs: $(FINAL_DB) flow/views.tcl FORCE
	$(call content_stamp,$(layout_version))

$(FINAL_LEF): $(FINAL_LEF).inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	VIEW_DB=$(FINAL_DB) VIEW_LEF=$@ $(call view_run,lef)

# The kit has one set of extraction rules, so the typical view reads the slow
# corner's parasitics, which hold the same extraction.
view_spef = $(LAYOUT_DIR)/7_final.$(if $(filter tt,$(1)),ss,$(1)).spef

$(LAYOUT_DIR)/7_final_%.lib.inputs: $(FINAL_DB) $(FINAL_SPEFS) flow/views.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(layout_version) $(VIEW_SDC))

$(LAYOUT_DIR)/7_final_%.lib: $(LAYOUT_DIR)/7_final_%.lib.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	VIEW_DB=$(FINAL_DB) VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(call view_spef,$*) VIEW_LIB=$@ $(call view_run,$*)

$(LAYOUT_DIR)/pin_map.csv.inputs: $(FINAL_DEF) flow/pin_map.py FORCE
	$(call content_stamp,pin map)

$(LAYOUT_DIR)/pin_map.csv: $(LAYOUT_DIR)/pin_map.csv.inputs
	python3 flow/pin_map.py $(FINAL_DEF) $@

# each hand-off file and where it is built, as HANDOFF_NAME:SOURCE
HANDOFF_FILES := $(TOP).gds:$(FINAL_GDS) $(TOP).v:$(FINAL_NETLIST) $(TOP)_pg.v:$(LAYOUT_DIR)/7_final_pg.v $(TOP).lef:$(FINAL_LEF) \
  $(foreach corner,$(SPEF_CORNERS),$(TOP).$(corner).spef:$(LAYOUT_DIR)/7_final.$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib:$(LAYOUT_DIR)/7_final_$(corner).lib) \
  $(TOP).upf:upf/$(TOP).upf pin_map.csv:$(LAYOUT_DIR)/pin_map.csv bump_map.csv:$(BUMP_MAP)

handoff_name = $(HANDOFF)/$(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

define handoff_copy
$(call handoff_name,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach file,$(HANDOFF_FILES),$(eval $(call handoff_copy,$(file))))

# the power grid stage rewrites the bump map
$(HANDOFF)/bump_map.csv: $(LAYOUT_DIR)/2_pdn.odb

# Self-contained hand-off constraints, one file a mode and corner. Each is
# written in a session on the final netlist and the parasitics that the
# corner's Liberty view reads, which resolves every port budget against the
# clock arrival at that corner.
HANDOFF_MODES := func lanes_off scan_shift
HANDOFF_CORNERS := $(VIEW_CORNERS)
HANDOFF_STEMS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_SDC_WORK := $(LAYOUT_DIR)/handoff_sdc
HANDOFF_SDCS := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF)/sdc/$(stem).sdc)
HANDOFF_JOBS := 3

timer_version = $(eval timer_version := $(shell $(OPENROAD) -version 2>&1 | head -n 1))$(timer_version)
stem_mode = $(basename $(1))
stem_corner = $(subst .,,$(suffix $(1)))

$(HANDOFF_SDC_WORK)/%.inputs: $(FINAL_NETLIST) $(FINAL_SPEFS) scripts/handoff_sdc.tcl $(SDC_FILES) \
  $(wildcard /opt/signoff/sdc.tcl) FORCE
	$(call content_stamp,$(timer_version) $(call view_spef,$(call stem_corner,$*)))

$(HANDOFF_SDC_WORK)/%.sdc: $(HANDOFF_SDC_WORK)/%.inputs
	HANDOFF_MODE=$(call stem_mode,$*) HANDOFF_CORNER=$(call stem_corner,$*) HANDOFF_SDC_DIR=constraints \
	  HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_SPEF=$(call view_spef,$(call stem_corner,$*)) HANDOFF_OUT=$@ \
	  $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 \
	  || { tail -n 20 $(@:.sdc=.log); echo "handoff sdc: FAIL: the session writing $@ failed, see $(@:.sdc=.log)"; exit 1; }

$(HANDOFF)/sdc/%.sdc: $(HANDOFF_SDC_WORK)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# sessions of four threads, three at a time
handoff-sdc:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_SDCS)

views: $(foreach file,$(HANDOFF_FILES),$(call handoff_name,$(file))) handoff-sdc
	@rm -f $(filter-out $(HANDOFF_SDCS),$(wildcard $(HANDOFF)/sdc/*.sdc))
	@ls -l $(HANDOFF) $(HANDOFF)/sdc

# Hand-off timing. Each hand-off file is read in a fresh session on the hand-off
# netlist and its corner's parasitics, one corner a session. Its worst setup and
# hold, and its port paths, must come within 5 ps of the reference of its mode
# and corner. That is the sign-off run in HANDOFF_SIGNOFF where the run has both
# reports of the corner, and the run must have read this layout and this mode's
# constraints. Elsewhere it is a flat session of the project's own constraints
# at the corner, and the worst slack through every port is compared. Each
# Liberty view is linked in a one-instance wrapper under the global derates of
# its corner's func file, as a top times it, and its port timing is held to the
# flat design's within 5 ps, timed without port drivers since the views are
# written so.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_CHECK := $(BUILD)/handoff-check
CLEAN_DIRS += $(HANDOFF_CHECK)
HANDOFF_PORTS := din_tdata[0] clk paddr[0] pclk hit_tdata[0] clk prdata[0] pclk
HANDOFF_VIEW_TOLERANCE := 5
STA ?= sta

signoff_corner = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))
signoff_reports = $(foreach check,setup hold,$(HANDOFF_SIGNOFF)/timing/$(call stem_mode,$(1))/$(call signoff_corner,$(call stem_corner,$(1)))/$(check).rpt)
signed_off = $(filter 2,$(words $(wildcard $(call signoff_reports,$(1)))))
flat_log = $(HANDOFF_CHECK)/flat/$(1).log
reference_log = $(if $(call signed_off,$(1)),,$(call flat_log,$(1)))
reference_reports = $(if $(call signed_off,$(1)),CHECK_SIGNOFF_REPORTS='$(call signoff_reports,$(1))')

# $(call handoff_timing,CORNER,REPORT DIR,LOG,SETTINGS) runs one timing session
define handoff_timing
	@mkdir -p $(2)
	CHECK_CORNER=$(1) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(call view_spef,$(1)) CHECK_REPORT_DIR=$(2) $(4) \
	  $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/handoff_timing.tcl > $(3).run 2>&1 \
	  && mv $(3).run $(3) || { tail -n 20 $(3).run; echo "handoff timing: FAIL: the session for $(3) failed, see $(3).run"; exit 1; }
endef

$(HANDOFF_CHECK)/%.inputs: $$(HANDOFF)/sdc/$$*.sdc $(FINAL_NETLIST) $(FINAL_SPEFS) scripts/handoff_timing.tcl \
  $$(wildcard $$(call signoff_reports,$$*)) FORCE
	$(call content_stamp,$(timer_version))

$(HANDOFF_CHECK)/%.log: $(HANDOFF_CHECK)/%.inputs
	$(call handoff_timing,$(call stem_corner,$*),$(HANDOFF_CHECK)/$*,$@,\
	  CHECK_SDC=$(HANDOFF)/sdc/$*.sdc $(call reference_reports,$*))

# the project's own constraints, as the layout reads them once the tree is built
$(HANDOFF_CHECK)/flat/%.inputs: $(FINAL_NETLIST) $(FINAL_SPEFS) scripts/handoff_timing.tcl $(SDC_FILES) \
  $(wildcard /opt/signoff/sdc.tcl) FORCE
	$(call content_stamp,$(timer_version))

$(HANDOFF_CHECK)/flat/%.log: $(HANDOFF_CHECK)/flat/%.inputs
	$(call handoff_timing,$(call stem_corner,$*),$(HANDOFF_CHECK)/flat/$*,$@,CHECK_PROJECT_SDC=constraints/$(call stem_mode,$*).sdc)

# flat port timing, from each corner's functional constraints without their drivers
$(HANDOFF_CHECK)/ports.%.sdc: $(HANDOFF)/sdc/func.%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

$(HANDOFF_CHECK)/ports.%.inputs: $(HANDOFF_CHECK)/ports.%.sdc $(FINAL_NETLIST) $(FINAL_SPEFS) scripts/handoff_timing.tcl FORCE
	$(call content_stamp,$(timer_version) $(HANDOFF_PORTS))

$(HANDOFF_CHECK)/ports.%.log: $(HANDOFF_CHECK)/ports.%.inputs
	$(call handoff_timing,$*,$(HANDOFF_CHECK)/ports.$*,$@,CHECK_SDC=$(HANDOFF_CHECK)/ports.$*.sdc CHECK_PORT_TIMING='$(HANDOFF_PORTS)')

# one view a session, in plain OpenSTA
$(HANDOFF_CHECK)/view_%.log: $(LAYOUT_DIR)/7_final_%.lib $(FINAL_NETLIST) scripts/handoff_liberty.tcl $(HANDOFF)/sdc/func.%.sdc
	@mkdir -p $(HANDOFF_CHECK)/view_$*
	CHECK_LIB=$< CHECK_NETLIST=$(FINAL_NETLIST) CHECK_WORK_DIR=$(HANDOFF_CHECK)/view_$* CHECK_PORT_TIMING='$(HANDOFF_PORTS)' \
	  CHECK_DERATE_SDC=$(HANDOFF)/sdc/func.$*.sdc \
	  $(STA) -no_splash -exit scripts/handoff_liberty.tcl > $@.run 2>&1 && mv $@.run $@ \
	  || { tail -n 20 $@.run; echo "handoff timing: FAIL: the session for the $* view failed, see $@.run"; exit 1; }

# $(call compare_sdc,STEM,LOG) holds one hand-off session to its reference
compare_sdc = python3 scripts/handoff_compare.py sdc --mode $(call stem_mode,$(1)) --corner $(call stem_corner,$(1)) --log $(2) \
  $(if $(call signed_off,$(1)),--signoff $(HANDOFF_SIGNOFF) --layout-key $(FINAL_DEF),--flat $(call flat_log,$(1)))
compare_views = python3 scripts/handoff_compare.py liberty --tolerance $(HANDOFF_VIEW_TOLERANCE) \
  $(foreach corner,$(VIEW_CORNERS),--flat $(corner)=$(HANDOFF_CHECK)/ports.$(corner).log)

HANDOFF_CHECK_LOGS := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_CHECK)/$(stem).log $(call reference_log,$(stem))) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECK)/ports.$(corner).log $(HANDOFF_CHECK)/view_$(corner).log)

# The sessions run three at a time, and make lets the others finish after one
# fails, so the reasons are repeated at the end.
check-views-timing:
	@mkdir -p $(HANDOFF_CHECK) && $(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_CHECK_LOGS) 2>&1 \
	  | tee $(HANDOFF_CHECK)/sessions.log || { grep -h "^\(views\|handoff sdc\|handoff timing\): FAIL" $(HANDOFF_CHECK)/sessions.log \
	  || echo "check-views-timing: FAIL: a session stopped without a reason, see $(HANDOFF_CHECK)/sessions.log"; exit 1; }
	@failed=0; names=""; \
	$(foreach stem,$(HANDOFF_STEMS),$(call compare_sdc,$(stem),$(HANDOFF_CHECK)/$(stem).log) \
	  || { failed=$$((failed + 1)); names="$$names $(stem)"; }; ) \
	$(compare_views) $(foreach corner,$(VIEW_CORNERS),--view $(corner)=$(HANDOFF_CHECK)/view_$(corner).log) \
	  || { failed=$$((failed + 1)); names="$$names views"; }; \
	if [ $$failed -ne 0 ]; then \
	  echo "check-views-timing: FAIL, $$failed of $(words $(HANDOFF_STEMS) views) comparisons failed:$$names (see their FAIL lines)"; exit 1; fi

# The same checks on four faulty inputs, which they must refuse: lanes_off's ff
# constraints with the apb inputs arriving 50 ps early, func's ss constraints
# with the ff input delays for -min, the slow view without the arcs of
# hit_tdata[0], and the slow view timed with unit derates.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

# $(call refuse_sdc,STEM,FAULT,FAIL LINE) times a faulty hand-off file and
# requires its comparison to fail with that line
define refuse_sdc
	@! cmp -s $(HANDOFF)/sdc/$(1).sdc $(HANDOFF_BAD)/$(1).sdc || { echo "$(2) changed nothing"; exit 1; }
	$(call handoff_timing,$(call stem_corner,$(1)),$(HANDOFF_BAD)/$(1),$(HANDOFF_BAD)/$(1).log,\
	  CHECK_SDC=$(HANDOFF_BAD)/$(1).sdc $(call reference_reports,$(1)))
	@if $(call compare_sdc,$(1),$(HANDOFF_BAD)/$(1).log) > $(HANDOFF_BAD)/$(1).compare; then \
	  echo "the SDC check passed $(2)"; exit 1; \
	elif grep -q "^FAIL  $(3)" $(HANDOFF_BAD)/$(1).compare; then \
	  echo "the SDC check refused $(2), as it must:"; awk '/^(FAIL|note .*reference)/ && shown++ < 4' $(HANDOFF_BAD)/$(1).compare; \
	else \
	  echo "the SDC check failed for another reason, see $(HANDOFF_BAD)/$(1).compare"; exit 1; \
	fi
endef

check-views-timing-bad: $(HANDOFF)/sdc/lanes_off.ff.sdc $(HANDOFF)/sdc/func.ss.sdc $(HANDOFF)/sdc/func.ff.sdc \
  $(LAYOUT_DIR)/7_final_ss.lib $(FINAL_NETLIST) $(FINAL_SPEFS) scripts/handoff_timing.tcl scripts/handoff_liberty.tcl \
  scripts/handoff_compare.py tests/bad/apb_hold_early.awk tests/bad/input_min_from_ff.awk \
  tests/bad/view_without_hit_arcs.awk tests/bad/view_derates_unity.awk \
  $(call reference_log,lanes_off.ff) $(call reference_log,func.ss) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECK)/ports.$(corner).log)
	@mkdir -p $(HANDOFF_BAD)/view $(HANDOFF_BAD)/derate
	awk -f tests/bad/apb_hold_early.awk $(HANDOFF)/sdc/lanes_off.ff.sdc > $(HANDOFF_BAD)/lanes_off.ff.sdc
	$(call refuse_sdc,lanes_off.ff,tests/bad/apb_hold_early.awk,lanes_off hold FF)
	awk -f tests/bad/input_min_from_ff.awk $(HANDOFF)/sdc/func.ff.sdc $(HANDOFF)/sdc/func.ss.sdc > $(HANDOFF_BAD)/func.ss.sdc
	$(call refuse_sdc,func.ss,tests/bad/input_min_from_ff.awk,func hold SS)
	awk -f tests/bad/view_without_hit_arcs.awk $(LAYOUT_DIR)/7_final_ss.lib > $(HANDOFF_BAD)/view/7_final_ss.lib
	CHECK_LIB=$(HANDOFF_BAD)/view/7_final_ss.lib CHECK_NETLIST=$(FINAL_NETLIST) CHECK_WORK_DIR=$(HANDOFF_BAD)/view \
	  CHECK_PORT_TIMING='$(HANDOFF_PORTS)' CHECK_DERATE_SDC=$(HANDOFF)/sdc/func.ss.sdc $(STA) -no_splash -exit scripts/handoff_liberty.tcl > $(HANDOFF_BAD)/view.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_BAD)/view.log; echo "handoff timing: FAIL: the session for the view without hit arcs failed, see $(HANDOFF_BAD)/view.log"; exit 1; }
	@if $(compare_views) --view ss=$(HANDOFF_BAD)/view.log > $(HANDOFF_BAD)/view.compare; then \
	  echo "the view check passed tests/bad/view_without_hit_arcs.awk"; exit 1; \
	elif grep -q "^FAIL  ss view hit_tdata\[0\] max: no arc" $(HANDOFF_BAD)/view.compare; then \
	  echo "the view check refused tests/bad/view_without_hit_arcs.awk, as it must:"; grep "^FAIL" $(HANDOFF_BAD)/view.compare; \
	else \
	  echo "the view check failed for another reason, see $(HANDOFF_BAD)/view.compare"; exit 1; \
	fi
	awk -f tests/bad/view_derates_unity.awk $(HANDOFF)/sdc/func.ss.sdc > $(HANDOFF_BAD)/derate/func.ss.sdc
	@! cmp -s $(HANDOFF)/sdc/func.ss.sdc $(HANDOFF_BAD)/derate/func.ss.sdc || { echo "view_derates_unity.awk changed nothing"; exit 1; }
	CHECK_LIB=$(LAYOUT_DIR)/7_final_ss.lib CHECK_NETLIST=$(FINAL_NETLIST) CHECK_WORK_DIR=$(HANDOFF_BAD)/derate \
	  CHECK_PORT_TIMING='$(HANDOFF_PORTS)' CHECK_DERATE_SDC=$(HANDOFF_BAD)/derate/func.ss.sdc $(STA) -no_splash -exit scripts/handoff_liberty.tcl \
	  > $(HANDOFF_BAD)/derate.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_BAD)/derate.log; echo "handoff timing: FAIL: the session for the unit derates failed, see $(HANDOFF_BAD)/derate.log"; exit 1; }
	@if $(compare_views) --view ss=$(HANDOFF_BAD)/derate.log > $(HANDOFF_BAD)/derate.compare; then \
	  echo "the view check passed tests/bad/view_derates_unity.awk"; exit 1; \
	elif grep -q "^FAIL  ss view hit_tdata\[0\] max: " $(HANDOFF_BAD)/derate.compare; then \
	  echo "the view check refused tests/bad/view_derates_unity.awk, as it must:"; grep "^FAIL" $(HANDOFF_BAD)/derate.compare; \
	else \
	  echo "the view check failed for another reason, see $(HANDOFF_BAD)/derate.compare"; exit 1; \
	fi

.PHONY: handoff-sdc check-views-timing check-views-timing-bad

# Equivalence of the last netlist of the flow through placement; another
# netlist is named by EQ_NETLIST (for example the synthesized one).
EQ_NETLIST ?= $(PLACE_NETLIST)
equivalence: $(patsubst $(BUILD)/%.v,$(BUILD)/eq/%.pass,$(EQ_NETLIST))

# The placed design is held to the constraints of the modes whose clocks all
# run. In lanes_off case analysis stops the lane clocks and the clock gates
# whose enables come through the clamps, so their registers are unclocked by
# design; sign-off's early run judges that mode.
CHECK_MODES := func scan_shift
check-placed: $(foreach mode,$(CHECK_MODES),$(BUILD)/check/$(notdir $(PLACE_DB:.odb=)).$(mode).placed)
	@logs="$(foreach mode,$(CHECK_MODES),$(BUILD)/check/$(notdir $(PLACE_DB:.odb=)).$(mode).log)"; \
	grep -h "^check_placed: PASS" $$logs | cut -c 1-160; \
	[ "$$(cat $$logs | grep -c "^check_placed: PASS")" = $(words $(CHECK_MODES)) ] \
	  || { echo "check-placed: FAIL, $$logs do not hold one PASS line each"; exit 1; }

# the same check on constraints with a misspelt port, which it must refuse
check-placed-bad: $(PLACE_DB) scripts/check_placed.tcl tests/bad/misspelled_port.sdc
	@mkdir -p $(BUILD)/check
	@log=$(BUILD)/check/misspelled_port.log; \
	if PLACED_DB=$(PLACE_DB) SDC_FILE=tests/bad/misspelled_port.sdc LIB_FILES='$(SLOW_LIBS)' \
	  $(PNR) -threads $(PNR_THREADS) -exit scripts/check_placed.tcl > $$log 2>&1; then \
	  echo "check_placed passed tests/bad/misspelled_port.sdc"; exit 1; \
	elif grep -q "rail_akc.* matches nothing" $$log; then \
	  echo "check_placed refused tests/bad/misspelled_port.sdc, as it must:"; grep -m 1 "matches nothing" $$log; \
	else \
	  echo "check_placed could not run, see $$log"; exit 1; \
	fi

early: $(PLACE_DEF)
	timeout 1800 signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# floorplan and scan targets on the placed design, and on the final one
check-floorplan: check_floorplan
check-final-floorplan: $(FINAL_OUTPUTS)
	$(MAKE) --no-print-directory check_floorplan CHECK_FLOORPLAN_DB=$(FINAL_DB)

bench: $(BUILD)/sim/bench.pass

# The workload record, from the case files and the bench's workload run. The
# check writes a copy and requires it to equal the committed record.
WORKLOAD_RECORD = python3 -m model.workload_record --bench-log $(BUILD)/sim/test=workload.log

workload-record: $(BUILD)/sim/bench.pass
	$(WORKLOAD_RECORD)

check-workload-record: $(BUILD)/sim/bench.pass
	@mkdir -p $(BUILD)/records
	$(WORKLOAD_RECORD) --out $(BUILD)/records/workload.rst
	@cmp -s $(BUILD)/records/workload.rst runs/workload.rst \
	  || { diff runs/workload.rst $(BUILD)/records/workload.rst | head -n 20; echo "runs/workload.rst is out of date: make workload-record"; exit 1; }
	@echo "workload record: up to date"

# sign-off's own checks of the power table and the trials, by their names in make signoff
check-power:
	@mkdir -p $(POWER_DIR) && $(MAKE) --no-print-directory -j 3 power-modes 2>&1 | tee $(POWER_DIR)/parallel.log \
	  $(call power_reasons,$(POWER_DIR)/parallel.log)
	@$(MAKE) --no-print-directory power-modes-bad

check-lane-trials:
	@$(MAKE) --no-print-directory lane-trials
	@$(MAKE) --no-print-directory lane-trials-bad

check-directed:
	@$(MAKE) --no-print-directory directed
	@$(MAKE) --no-print-directory directed-bad

check-backlog:
	@$(MAKE) --no-print-directory backlog-proof
	@$(MAKE) --no-print-directory backlog-proof-bad

.PHONY: workload-record check-workload-record check-power check-lane-trials check-directed check-backlog

# $(call run_step,DIR,NAME,NEEDS,COMMAND,LAST LINE) runs one step and records
# passed or failed in DIR/NAME.result. A step is failed when a step that it
# needs did not pass, when it times out, or when LAST LINE is given and the
# last line of its log does not start with it. The log of a step that ended
# with an error gets its reason as the last line, since make's own lines about
# the failed recipe come after the reason: the last line that is not make's,
# the time-out, or the exit status where the step printed nothing.
STEP_TIMEOUT := 10800
make_noise := ^make(\[[0-9]+\])?: (\*\*\* (\[.*\] (Error [0-9]+|Terminated|Killed|Interrupt)|Deleting (intermediate )?file|Waiting for unfinished jobs)|Target .* not remade because of errors)
define run_step
	@mkdir -p $(1); log=$(1)/$(2).log; start=$$(date +%s); missing=""; \
	for need in $(3); do grep -qx passed $(1)/$$need.result 2>/dev/null || missing="$$missing $$need"; done; \
	if [ -n "$$missing" ]; then echo "not run, since$$missing did not pass" > $$log; verdict=failed; \
	else timeout $(STEP_TIMEOUT) $(4) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && { [ -z '$(5)' ] || tail -n 1 $$log | grep -q '^$(5)'; }; then verdict=passed; \
	  else verdict=failed; \
	    if [ $$status -eq 124 ]; then echo "$(2): FAIL: stopped after $(STEP_TIMEOUT) s" >> $$log; \
	    elif [ $$status -ne 0 ] && { [ ! -s $$log ] || tail -n 1 $$log | grep -qE '$(make_noise)'; }; then \
	      reason=$$(grep -vE '$(make_noise)' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	      echo "$${reason:-$(2): FAIL: exit $$status with no message}" >> $$log; \
	    fi; \
	  fi; \
	fi; \
	echo $$verdict > $(1)/$(2).result; \
	printf '%-20s %-7s %5d s  %s\n' $(2) $$verdict $$(( $$(date +%s) - start )) "$$(tail -n 1 $$log | cut -c 1-100)"
endef

# $(call step_summary,DIR,NAMES) counts the verdicts; a step with none failed
define step_summary
	@passed=0; failed=0; \
	for name in $(2); do \
	  if grep -qx passed $(1)/$$name.result 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# The design from a clean checkout to GDS, signed off at the release bars,
# with its hand-off views, IR results, the hand-off SDC and timing views
# against sign-off's slack, and the own scripts that sign-off does not cover:
# those on the final netlist and layout, the power table, and those on the
# lanes' RTL and the workload on the sources. Only SIGNOFF PASS passes, and
# with --release an item on the pending list fails too.
SIGNOFF_STEPS_DIR := $(BUILD)/steps/signoff
SIGNOFF_CHECKS := scan xprop isolation bist utilization vt final-floorplan views-physical frozen-floorplan \
  power lane-trials workload-record directed backlog counter held views-physical-bad
SIGNOFF_JOBS ?= 3

SIGNOFF_RUN ?= signoff run $(SIGNOFF_CONFIG) --release

signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR)
	$(call run_step,$(SIGNOFF_STEPS_DIR),build,,$(MAKE) --no-print-directory $(SYNTH_NETLIST) $(FINAL_OUTPUTS) $(FINAL_GDS))
	@$(MAKE) --no-print-directory -j 2 signoff-run signoff-views
	$(call run_step,$(SIGNOFF_STEPS_DIR),ir,signoff,$(MAKE) --no-print-directory handoff-ir)
	$(call run_step,$(SIGNOFF_STEPS_DIR),views-timing,views signoff,$(MAKE) --no-print-directory check-views-timing)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-check-,$(SIGNOFF_CHECKS))
	$(call step_summary,$(SIGNOFF_STEPS_DIR),build signoff views ir views-timing $(SIGNOFF_CHECKS))

# sign-off beside the hand-off views
signoff-run:
	$(call run_step,$(SIGNOFF_STEPS_DIR),signoff,build,$(SIGNOFF_RUN),SIGNOFF PASS)

signoff-views:
	$(call run_step,$(SIGNOFF_STEPS_DIR),views,build,$(MAKE) --no-print-directory views)

signoff-check-%:
	$(call run_step,$(SIGNOFF_STEPS_DIR),$*,build,$(MAKE) --no-print-directory check-$*)

# Continuous integration: the sources' checks, coverage and mutants among
# them, the workload record and the lane trials, beside the flow through
# placement and the checks of the placed design.
CI_DIR := $(BUILD)/steps/ci
CI_JOBS ?= 4
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_STEPS := sources model records trials directed backlog synthesis placement early equivalence placed-check placed-check-bad \
  floorplan-check floorplan-check-bad counter held

$(addprefix ci-,$(CI_STEPS)): STEP_TIMEOUT := 2400

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	$(call step_summary,$(CI_DIR),$(CI_STEPS))

ci-sources:
	$(call run_step,$(CI_DIR),sources,,signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY))

ci-counter:
	$(call run_step,$(CI_DIR),counter,,$(MAKE) --no-print-directory check-counter)

ci-held:
	$(call run_step,$(CI_DIR),held,,$(MAKE) --no-print-directory check-held)

ci-model:
	$(call run_step,$(CI_DIR),model,,python3 -m model.test_model)

ci-records:
	$(call run_step,$(CI_DIR),records,,$(MAKE) --no-print-directory check-workload-record)

ci-trials:
	$(call run_step,$(CI_DIR),trials,,$(MAKE) --no-print-directory check-lane-trials)

ci-directed:
	$(call run_step,$(CI_DIR),directed,,$(MAKE) --no-print-directory check-directed)

ci-backlog:
	$(call run_step,$(CI_DIR),backlog,,$(MAKE) --no-print-directory check-backlog)

ci-synthesis:
	$(call run_step,$(CI_DIR),synthesis,,$(MAKE) --no-print-directory synth)

ci-placement: ci-synthesis
	$(call run_step,$(CI_DIR),placement,synthesis,$(MAKE) --no-print-directory $(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST))

ci-placed-check: ci-placement
	$(call run_step,$(CI_DIR),placed-check,placement,$(MAKE) --no-print-directory check-placed)

ci-placed-check-bad: ci-placement
	$(call run_step,$(CI_DIR),placed-check-bad,placement,$(MAKE) --no-print-directory check-placed-bad)

ci-equivalence: ci-placement
	$(call run_step,$(CI_DIR),equivalence,placement,$(MAKE) --no-print-directory equivalence)

ci-early: ci-placement
	$(call run_step,$(CI_DIR),early,placement,$(MAKE) --no-print-directory early)

ci-floorplan-check: ci-placement
	$(call run_step,$(CI_DIR),floorplan-check,placement,$(MAKE) --no-print-directory check_floorplan)

ci-floorplan-check-bad: ci-placement
	$(call run_step,$(CI_DIR),floorplan-check-bad,placement,$(MAKE) --no-print-directory check_floorplan_bad)

tools-present:
	@missing=""; \
	for command in $(TOOL_COMMANDS) $(FORMAL_TOOLS) signoff python3 perl patch git; do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "no ASAP7 platform under FLOW_HOME ($(FLOW_HOME))"; exit 1; }

clean:
	rm -rf $(CLEAN_DIRS)
