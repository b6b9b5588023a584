ifndef PNR
include tools/tools.mk
endif

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/pnr
LAYOUT_NETLIST ?= $(BUILD)/syn/grep_engine.synth.v
LAYOUT_SDC ?= constraints/func.sdc
BUMP_MAP ?= flow/bump_map.csv
POWER_SOURCES ?= flow/power_sources.toml
PICTURE_STAGE ?= 7_final
DIE_HEIGHT ?= 185.76
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC BUMP_MAP POWER_SOURCES DIE_HEIGHT

# Stages are redone when the content of their inputs changes, not their dates.
# A stamp holds the sha256 of its prerequisites and of the settings given as
# argument, and is rewritten only when that text changes. It is the only
# prerequisite of its stage, and has FORCE among its own. Each writer uses a
# file of its own, since parallel makes may check one stamp together.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' '$(subst ','"'"',$(1))'; } > $@.$$$$.new; \
if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# stamps and other files made on the way are kept
.SECONDARY:
.DELETE_ON_ERROR:

# the tool's version is asked once, when a stamp first needs it
layout_version = $(eval layout_version := $(shell $(PNR) -version 2>&1 | head -n 1))$(layout_version)

# Every stage reads the setup, the constraints beside LAYOUT_SDC and the
# sign-off helper that they source.
layout_common := flow/setup.tcl $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(wildcard /opt/signoff/sdc.tcl)

# one database per stage; each stage reads the previous one
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if ! $(PNR) -threads $(PNR_THREADS) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt
endef

# the final database and netlists
FINAL_OUTPUTS := $(addprefix $(LAYOUT_DIR)/7_final,.odb .def .v _pg.v)

# floorplan
$(LAYOUT_DIR)/1_floorplan.inputs: $(LAYOUT_NETLIST) flow/floorplan.tcl flow/spares.tcl flow/scan.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version) die_height=$(DIE_HEIGHT))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	$(call layout_stage,floorplan)

# power grid, which also writes the bump map and the feed points
$(LAYOUT_DIR)/2_pdn.inputs: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version) bump_map=$(BUMP_MAP) power_sources=$(POWER_SOURCES))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.inputs
	$(call layout_stage,pdn)

# placement and scan stitching
$(LAYOUT_DIR)/3_place.inputs: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl flow/frozen/pin_map.csv $(layout_common) FORCE
	$(call content_stamp,$(layout_version))

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/3_place.inputs
	$(call layout_stage,place)

# clock tree
$(LAYOUT_DIR)/4_cts.inputs: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.inputs
	$(call layout_stage,cts)

# routing
$(LAYOUT_DIR)/5_route.inputs: $(LAYOUT_DIR)/4_cts.odb flow/route.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.inputs
	$(call layout_stage,route)

# timing repair on the routed design
$(LAYOUT_DIR)/6_eco.inputs: $(LAYOUT_DIR)/5_route.odb flow/eco.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version))

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.inputs
	$(call layout_stage,eco)

# strong leaf buffers at the SRAMs' clock pins
$(LAYOUT_DIR)/6_1_clock.inputs: $(LAYOUT_DIR)/6_eco.odb flow/clock_eco.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version))

$(LAYOUT_DIR)/6_1_clock.odb: $(LAYOUT_DIR)/6_1_clock.inputs
	$(call layout_stage,clock_eco)

# fill, final database and netlists
$(LAYOUT_DIR)/7_final.inputs: $(LAYOUT_DIR)/6_1_clock.odb flow/finish.tcl $(layout_common) FORCE
	$(call content_stamp,$(layout_version))

$(FINAL_OUTPUTS) &: $(LAYOUT_DIR)/7_final.inputs
	$(call layout_stage,finish)

# Parasitics of the final layout, from its DEF and the kit's extraction rules,
# in OpenROAD (see tools/README.rst); one extraction serves both corners.
FINAL_SPEF_CORNERS := ss ff
extract_version = $(eval extract_version := $(shell $(OPENROAD) -version 2>&1 | head -n 1))$(extract_version)

$(LAYOUT_DIR)/7_final.spef.inputs: $(LAYOUT_DIR)/7_final.def flow/extract.tcl FORCE
	$(call content_stamp,$(extract_version) $(FINAL_SPEF_CORNERS))

$(foreach corner,$(FINAL_SPEF_CORNERS),$(LAYOUT_DIR)/7_final.$(corner).spef) &: $(LAYOUT_DIR)/7_final.spef.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: extraction"
	@start=$$(date +%s); \
	if ! EXTRACT_DEF=$(LAYOUT_DIR)/7_final.def \
	  EXTRACT_SPEFS='$(foreach corner,$(FINAL_SPEF_CORNERS),$(LAYOUT_DIR)/7_final.$(corner).spef)' \
	  $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit flow/extract.tcl > $(LAYOUT_DIR)/logs/extract.log 2>&1; then \
	  tail -n 30 $(LAYOUT_DIR)/logs/extract.log; exit 1; fi; \
	echo "extract $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt

# DEF and Verilog of any other stage, exported from its database
$(LAYOUT_DIR)/%.export.inputs: $(LAYOUT_DIR)/%.odb FORCE
	$(call content_stamp,$(layout_version))

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.export.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	printf 'read_db %s\nwrite_def %s\n' $(LAYOUT_DIR)/$*.odb $@ > $(LAYOUT_DIR)/logs/$*.def.tcl
	$(PNR) -threads $(PNR_THREADS) -exit $(LAYOUT_DIR)/logs/$*.def.tcl > $(LAYOUT_DIR)/logs/$*.def.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$*.def.log; exit 1; }

$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.export.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	printf 'read_db %s\nwrite_verilog %s\n' $(LAYOUT_DIR)/$*.odb $@ > $(LAYOUT_DIR)/logs/$*.v.tcl
	$(PNR) -threads $(PNR_THREADS) -exit $(LAYOUT_DIR)/logs/$*.v.tcl > $(LAYOUT_DIR)/logs/$*.v.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$*.v.log; exit 1; }

# cells merged from the kit's GDS by KLayout
PYTHON_EXE ?= python3
$(LAYOUT_DIR)/grep_engine.gds.inputs: $(LAYOUT_DIR)/7_final.def flow/gds.py FORCE
	$(call content_stamp,gds)

$(LAYOUT_DIR)/grep_engine.gds: $(LAYOUT_DIR)/grep_engine.gds.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON_EXE) flow/gds.py $(LAYOUT_DIR)/7_final.def $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# the picture is drawn by OpenROAD itself, which reads the stage's DEF
$(LAYOUT_DIR)/grep_engine.png.inputs: $(LAYOUT_DIR)/$(PICTURE_STAGE).def flow/picture.tcl FORCE
	$(call content_stamp,$(PICTURE_STAGE))

$(LAYOUT_DIR)/grep_engine.png: $(LAYOUT_DIR)/grep_engine.png.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	PICTURE_DEF=$(abspath $(LAYOUT_DIR)/$(PICTURE_STAGE).def) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# the README's picture: drawn at 0.25 um per pixel, where OpenROAD still draws
# every cell, then scaled to 640 pixels wide with 32 colours
doc/grep_engine.png: $(LAYOUT_DIR)/grep_engine.png.inputs
	PICTURE_DEF=$(abspath $(LAYOUT_DIR)/$(PICTURE_STAGE).def) PICTURE_PNG=$(abspath $(LAYOUT_DIR)/grep_engine_readme.png) \
	  PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_readme.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture_readme.log; exit 1; }
	convert $(LAYOUT_DIR)/grep_engine_readme.png -resize 640x -colors 32 $@

# Floorplan, scan and spare targets, on the placed design unless
# CHECK_FLOORPLAN_DB names another stage, and the same check on a copy with
# faults for eight of its checks, which it must report.
CHECK_FLOORPLAN_DB ?= $(LAYOUT_DIR)/3_place.odb
check_floorplan: $(CHECK_FLOORPLAN_DB) scripts/check_floorplan.tcl
	CHECK_DB=$< $(PNR) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl

check_floorplan_bad: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl tests/bad/floorplan_faults.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@CHECK_DB=$< CHECK_EDIT=tests/bad/floorplan_faults.tcl $(PNR) -threads $(PNR_THREADS) \
	  -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/logs/check_floorplan_bad.log 2>&1; \
	status=$$?; missed=""; \
	for name in banks keepouts pin_sides pass_through_pins scan_chains spare_clusters spare_ties spare_reach; do \
	  grep -q "^check $$name: FAIL" $(LAYOUT_DIR)/logs/check_floorplan_bad.log || missed="$$missed $$name"; \
	done; \
	grep -q "^check spare_ties: FAIL .* is in use but not driven by the design" $(LAYOUT_DIR)/logs/check_floorplan_bad.log \
	  || missed="$$missed spare_ties(spare in use)"; \
	if [ $$status -eq 0 ] || [ -n "$$missed" ]; then \
	  echo "check_floorplan let faults through:$$missed"; exit 1; fi; \
	echo "check_floorplan refused the faulty layout on all eight checks:"; \
	grep "^check .*: FAIL" $(LAYOUT_DIR)/logs/check_floorplan_bad.log

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
layout: $(LAYOUT_DIR)/7_final.odb $(LAYOUT_DIR)/grep_engine.gds
picture: $(LAYOUT_DIR)/grep_engine.png
readme-picture: doc/grep_engine.png

.PHONY: floorplan pdn place cts route eco layout picture readme-picture check_floorplan check_floorplan_bad
