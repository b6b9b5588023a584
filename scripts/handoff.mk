# These targets read files that exist already and rebuild nothing, since the
# layout's stamps would otherwise start a new layout: run them after the
# sign-off run and `make views`.

BUILD ?= build
TOP ?= grep_engine
LAYOUT_DIR ?= $(BUILD)/pnr
HANDOFF ?= $(BUILD)/handoff
CHECK_DIR ?= $(BUILD)/checks
PYTHON_EXE ?= python3
POWER_SOURCES ?= flow/power_sources.toml

# IR results, each picture and table named after the commit whose layout the
# sign-off run judged
IR_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
IR_RUN ?= sign-off run of commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
IR_LAYOUT ?= $(LAYOUT_DIR)/7_final.def
IR_RAILS := VDD VDD_LANE VSS

handoff-ir:
	python3 scripts/ir_results.py --ir $(IR_SIGNOFF_DIR)/ir --report $(IR_SIGNOFF_DIR)/report.json \
	  --def $(IR_LAYOUT) --run '$(IR_RUN)' --out $(HANDOFF)/ir

# the pictures that doc/integration.rst shows
ir-pictures: handoff-ir
	cp $(foreach rail,$(IR_RAILS),$(HANDOFF)/ir/ir_$(rail).png) doc/

# The generator on three damaged copies of the run: the log of VDD cut short,
# one voltage of VDD_LANE unreadable, and the current file of VSS missing.
# Each must stop it.
IR_BAD_DIR = $(CHECK_DIR)/ir-bad
handoff-ir-bad:
	@for case in cut unreadable missing; do \
	  rm -rf $(IR_BAD_DIR)/$$case && mkdir -p $(IR_BAD_DIR)/$$case; \
	  for file in $(IR_SIGNOFF_DIR)/ir/*.csv $(IR_SIGNOFF_DIR)/ir/*.log; do ln -s $(abspath $(IR_SIGNOFF_DIR))/ir/$$(basename $$file) $(IR_BAD_DIR)/$$case/; done; \
	  case $$case in \
	    cut) rm $(IR_BAD_DIR)/$$case/VDD.log; head -n 8 $(IR_SIGNOFF_DIR)/ir/VDD.log > $(IR_BAD_DIR)/$$case/VDD.log ;; \
	    unreadable) rm $(IR_BAD_DIR)/$$case/VDD_LANE.voltage.csv; \
	      sed '1000s/,[^,]*$$/,0.69x/' $(IR_SIGNOFF_DIR)/ir/VDD_LANE.voltage.csv > $(IR_BAD_DIR)/$$case/VDD_LANE.voltage.csv ;; \
	    missing) rm $(IR_BAD_DIR)/$$case/VSS.current.csv ;; \
	  esac; \
	  if python3 scripts/ir_results.py --ir $(IR_BAD_DIR)/$$case --report $(IR_SIGNOFF_DIR)/report.json --def $(IR_LAYOUT) \
	    --run '$(IR_RUN)' --out $(IR_BAD_DIR)/$$case-out > $(IR_BAD_DIR)/$$case.log 2>&1; then \
	    echo "ir_results passed on a damaged run ($$case)"; exit 1; \
	  elif grep -q "^ir_results: " $(IR_BAD_DIR)/$$case.log; then \
	    echo "$$case: refused, as it must: $$(tail -n 1 $(IR_BAD_DIR)/$$case.log)"; \
	  else echo "$$case: ir_results crashed, see $(IR_BAD_DIR)/$$case.log"; exit 1; fi; \
	done

# physical views: the hand-off copies, beside the final DEF and the supply
# netlist, which the hand-off list does not hold
PHYSICAL_LEF ?= $(HANDOFF)/$(TOP).lef
PHYSICAL_GDS ?= $(HANDOFF)/$(TOP).gds
PHYSICAL_PIN_MAP ?= $(HANDOFF)/pin_map.csv
PHYSICAL_BUMP_MAP ?= $(HANDOFF)/bump_map.csv
PHYSICAL_UPF ?= $(HANDOFF)/$(TOP).upf
PHYSICAL_PG_NETLIST ?= $(LAYOUT_DIR)/7_final_pg.v
PHYSICAL_DEF ?= $(LAYOUT_DIR)/7_final.def
PHYSICAL_DIR = $(CHECK_DIR)/views-physical

physical_check = scripts/check_views_physical.py
physical_lef_gds = $(PYTHON_EXE) $(physical_check) lef-gds --lef $(1) --gds $(PHYSICAL_GDS) --pin-map $(PHYSICAL_PIN_MAP)
physical_supplies = python3 $(physical_check) supplies --def $(PHYSICAL_DEF) --pg-netlist $(1) --upf $(2)
physical_maps = python3 $(physical_check) maps --def $(PHYSICAL_DEF) --pin-map $(1) --bump-map $(2) \
  --power-sources $(POWER_SOURCES)

check-views-physical:
	@mkdir -p $(PHYSICAL_DIR)
	@stopped=""; \
	$(call physical_lef_gds,$(PHYSICAL_LEF)) > $(PHYSICAL_DIR)/lef-gds.log 2>&1 || stopped="$$stopped lef-gds"; \
	$(call physical_supplies,$(PHYSICAL_PG_NETLIST),$(PHYSICAL_UPF)) > $(PHYSICAL_DIR)/supplies.log 2>&1 || stopped="$$stopped supplies"; \
	$(call physical_maps,$(PHYSICAL_PIN_MAP) --pin-map doc/pin_map.csv,$(PHYSICAL_BUMP_MAP)) \
	  > $(PHYSICAL_DIR)/maps.log 2>&1 || stopped="$$stopped maps"; \
	grep -h -v "^CHECK " $(PHYSICAL_DIR)/lef-gds.log $(PHYSICAL_DIR)/supplies.log $(PHYSICAL_DIR)/maps.log; \
	passed=$$(cat $(PHYSICAL_DIR)/*.log | grep -c '^check .*: PASS$$'); \
	failed=$$(cat $(PHYSICAL_DIR)/*.log | grep -c '^check .*: FAIL'); \
	if [ -z "$$stopped" ]; then echo "views-physical: $$passed passed, $$failed failed"; exit 0; fi; \
	names=$$(cat $(PHYSICAL_DIR)/*.log | grep '^check .*: FAIL' | sed 's/^check \([^:]*\):.*/\1/' | paste -s -d ';' | sed 's/;/; /g'); \
	echo "views-physical: FAIL, $$passed passed, $$failed failed$${names:+: $$names}"; \
	for name in $$stopped; do grep -q "^check .*: FAIL" $(PHYSICAL_DIR)/$$name.log \
	  || echo "views-physical: FAIL: the $$name check stopped without a verdict, see $(PHYSICAL_DIR)/$$name.log"; done; \
	exit 1

# Each check once on a bad input from tests/bad, made from the good view by a
# patch or a script where the view is large. A case passes when the check fails on its own
# verdict and reports every fault that the input's "expect:" lines name.
PHYSICAL_BAD_DIR = $(CHECK_DIR)/views-physical-bad

expect_physical_faults = log=$(PHYSICAL_BAD_DIR)/$(1).log; \
	if $(2) > $$log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -q "^CHECK FAIL: [0-9]* of" $$log || { echo "$(1): the check could not run, see $$log"; exit 1; }; \
	missed=0; \
	while IFS= read -r pattern; do \
	  grep -q -e "$$pattern" $$log || { echo "$(1): missed $$pattern"; missed=1; }; \
	done < <(sed -n 's/^[^a-z]*expect: //p' $(3)); \
	[ $$missed -eq 0 ] || exit 1; \
	echo "$(1): refused, as it must, with all $$(grep -c "^[^a-z]*expect: " $(3)) expected faults"

patch_view = patch -s -r - -o - $(1) $(2) > $(3) || { echo "views-physical-bad: FAIL: $(2) does not apply to $(1)"; exit 1; }

check-views-physical-bad:
	@mkdir -p $(PHYSICAL_BAD_DIR)
	@$(call patch_view,$(PHYSICAL_LEF),tests/bad/lef_faults.patch,$(PHYSICAL_BAD_DIR)/$(TOP).lef)
	@awk -f tests/bad/pg_netlist_faults.awk $(PHYSICAL_PG_NETLIST) > $(PHYSICAL_BAD_DIR)/7_final_pg.v \
	  || { echo "views-physical-bad: FAIL: tests/bad/pg_netlist_faults.awk stopped on $(PHYSICAL_PG_NETLIST)"; exit 1; }
	@test $$(cmp -l $(PHYSICAL_PG_NETLIST) $(PHYSICAL_BAD_DIR)/7_final_pg.v 2> /dev/null | wc -l) -gt 0 \
	  || { echo "views-physical-bad: FAIL: tests/bad/pg_netlist_faults.awk changed nothing"; exit 1; }
	@$(call patch_view,$(PHYSICAL_UPF),tests/bad/upf_faults.patch,$(PHYSICAL_BAD_DIR)/$(TOP).upf)
	@$(call patch_view,$(PHYSICAL_PIN_MAP),tests/bad/pin_map_faults.patch,$(PHYSICAL_BAD_DIR)/pin_map.csv)
	@$(call expect_physical_faults,lef-gds,$(call physical_lef_gds,$(PHYSICAL_BAD_DIR)/$(TOP).lef),tests/bad/lef_faults.patch)
	@$(call expect_physical_faults,supplies,$(call physical_supplies,$(PHYSICAL_BAD_DIR)/7_final_pg.v,$(PHYSICAL_UPF)),tests/bad/pg_netlist_faults.awk)
	@$(call expect_physical_faults,upf,$(call physical_supplies,$(PHYSICAL_PG_NETLIST),$(PHYSICAL_BAD_DIR)/$(TOP).upf),tests/bad/upf_faults.patch)
	@$(call expect_physical_faults,pin-map,$(call physical_maps,$(PHYSICAL_BAD_DIR)/pin_map.csv,$(PHYSICAL_BUMP_MAP)),tests/bad/pin_map_faults.patch)
	@$(call expect_physical_faults,bump-map,$(call physical_maps,$(PHYSICAL_PIN_MAP),tests/bad/bump_map.csv),tests/bad/bump_map.csv)

.PHONY: handoff-ir ir-pictures handoff-ir-bad check-views-physical check-views-physical-bad
