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

# Stages are redone when the content of their inputs changes, not their dates.
# A stamp holds the sha256 of its prerequisites and of the settings given as
# argument; it is rewritten only when that text changes. Use it as the only
# prerequisite of the stage, with FORCE among the stamp's own prerequisites.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' '$(subst ','"'"',$(1))'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# stamps and other files made on the way are kept
.SECONDARY:

CLEAN_DIRS := $(BUILD)/syn $(BUILD)/eq $(BUILD)/sim $(BUILD)/handoff $(BUILD)/check $(BUILD)/pnr $(BUILD)/signoff

include tools/tools.mk
include flow/flow.mk

# physical stages, whose recipes live in the flow's make include
FLOORPLAN_DB ?= $(BUILD)/pnr/1_floorplan.odb
PLACE_DB ?= $(BUILD)/pnr/3_place.odb
CTS_DB ?= $(BUILD)/pnr/4_cts.odb
ROUTE_DB ?= $(BUILD)/pnr/5_route.odb
FINAL_DB ?= $(BUILD)/pnr/7_final.odb
FINAL_GDS ?= $(BUILD)/pnr/$(TOP).gds
FINAL_DEF ?= $(FINAL_DB:.odb=.def)
FINAL_NETLIST ?= $(FINAL_DB:.odb=.v)
FINAL_SPEF ?= $(FINAL_DB:.odb=.spef)
FINAL_LEF ?= $(FINAL_DB:.odb=.lef)
FINAL_LIBS ?= $(foreach corner,ss tt ff,$(FINAL_DB:.odb=)_$(corner).lib)
PLACE_DEF ?= $(PLACE_DB:.odb=.def)
PLACE_NETLIST ?= $(PLACE_DB:.odb=.v)

.PHONY: synth floorplan place cts route finish gds views equivalence signoff early ci ci-flow check-floorplan check-placed bench clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINAL_DB) $(FINAL_DEF)
gds: $(FINAL_GDS)

# hand-off views
HANDOFF := $(BUILD)/handoff
views: $(FINAL_GDS) $(FINAL_LEF) $(FINAL_LIBS) $(FINAL_NETLIST) $(FINAL_SPEF)
	@mkdir -p $(HANDOFF)/sdc
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(FINAL_LEF) $(HANDOFF)/$(TOP).lef
	for view in $(FINAL_LIBS); do cp $$view $(HANDOFF)/$(TOP)_$${view##*_}; done
	cp $(FINAL_NETLIST) $(HANDOFF)/$(TOP).v
	cp $(FINAL_SPEF) $(HANDOFF)/$(TOP).spef
	cp $(SDC_FILES) $(HANDOFF)/sdc/
	@ls -l $(HANDOFF) $(HANDOFF)/sdc

# Equivalence of the last netlist of the flow through placement; another
# netlist is named by EQ_NETLIST (for example the synthesized one).
EQ_NETLIST ?= $(PLACE_NETLIST)
equivalence: $(patsubst $(BUILD)/%.v,$(BUILD)/eq/%.pass,$(EQ_NETLIST))

# continuous integration: the sources' checks, then the flow's early gate
ci:
	timeout 1800 signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) ci-flow check-floorplan

# The flow's early gate, as run in CI: synthesis, placement, the placed
# design's own check, equivalence of its netlist and sign-off's early run.
ci-flow: $(PLACE_DB)
	$(MAKE) check-placed equivalence early

# The placed design is held to the constraints of the modes whose clocks all
# run. In lanes_off case analysis stops the lane clocks and the clock gates
# whose enables come through the clamps, so their registers are unclocked by
# design; sign-off's early run judges that mode.
CHECK_MODES := func scan_shift
check-placed: $(foreach mode,$(CHECK_MODES),$(BUILD)/check/$(notdir $(PLACE_DB:.odb=)).$(mode).placed)

early: $(PLACE_DEF)
	timeout 1800 signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# floorplan and scan targets on the placed design
check-floorplan: check_floorplan

bench: $(BUILD)/sim/bench.pass

# every level to GDS, then sign-off and the own scripts that it does not cover
SIGNOFF_SCRIPTS ?=
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	timeout 10800 signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(if $(SIGNOFF_SCRIPTS),$(MAKE) $(SIGNOFF_SCRIPTS) || status=1;) \
	exit $$status

clean:
	rm -rf $(CLEAN_DIRS)
