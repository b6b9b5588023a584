ifndef PNR
include tools/tools.mk
endif

LAYOUT_DIR ?= build/pnr
LAYOUT_NETLIST ?= build/syn/grep_engine.synth.v
LAYOUT_SDC ?= constraints/func.sdc
BUMP_MAP ?= flow/bump_map.csv
POWER_SOURCES ?= flow/power_sources.toml
PICTURE_STAGE ?= 7_final
DIE_HEIGHT ?=
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC BUMP_MAP POWER_SOURCES DIE_HEIGHT

# one database per stage; each stage reads the previous one
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if ! $(PNR) -threads $(PNR_THREADS) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl
	$(call layout_stage,place)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl
	$(call layout_stage,cts)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_cts.odb flow/route.tcl
	$(call layout_stage,route)

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/5_route.odb flow/eco.tcl
	$(call layout_stage,eco)

$(LAYOUT_DIR)/7_final.odb: $(LAYOUT_DIR)/6_eco.odb flow/finish.tcl
	$(call layout_stage,finish)

# cells merged from the kit's GDS by KLayout
PYTHON_EXE ?= python3
$(LAYOUT_DIR)/grep_engine.gds: $(LAYOUT_DIR)/7_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(LAYOUT_DIR)/7_final.def $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# the picture is drawn by OpenROAD itself, which reads the stage's DEF
$(LAYOUT_DIR)/grep_engine.png: $(LAYOUT_DIR)/$(PICTURE_STAGE).def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb
$(LAYOUT_DIR)/7_final.def: $(LAYOUT_DIR)/7_final.odb

# floorplan and scan targets on the placed design, and the same check on a
# copy with one fault for each of five checks, which it must report
check_floorplan: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl
	CHECK_DB=$< $(PNR) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl

check_floorplan_bad: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl tests/bad/floorplan_faults.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@CHECK_DB=$< CHECK_EDIT=tests/bad/floorplan_faults.tcl $(PNR) -threads $(PNR_THREADS) \
	  -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/logs/check_floorplan_bad.log 2>&1; \
	status=$$?; missed=""; \
	for name in banks keepouts pin_sides pass_through_pins scan_chains; do \
	  grep -q "^check $$name: FAIL" $(LAYOUT_DIR)/logs/check_floorplan_bad.log || missed="$$missed $$name"; \
	done; \
	if [ $$status -eq 0 ] || [ -n "$$missed" ]; then \
	  echo "check_floorplan let faults through:$$missed"; exit 1; fi; \
	echo "check_floorplan refused the faulty layout on all five checks"

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
layout: $(LAYOUT_DIR)/7_final.odb $(LAYOUT_DIR)/grep_engine.gds
picture: $(LAYOUT_DIR)/grep_engine.png

.PHONY: floorplan pdn place cts route eco layout picture check_floorplan check_floorplan_bad
