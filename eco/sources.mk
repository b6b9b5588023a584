# The RAIL_HOLD change lives as patches on a copy of the sources. The copy
# holds the design description, the RTL, the bench, the model and the case
# files; the bench patch adds its runs to the copied description, whose paths
# are then moved into the copy. The patched model writes the case files again
# inside the copy, and every case must come out the same.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_COPIED := $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) \
  $(shell find tests/cases -type f | sort)

$(ECO_DIR)/src.inputs: $(ECO_COPIED) $(ECO_PATCHES) eco/sources.mk eco/design.py FORCE
	$(call content_stamp,$(ECO_SRC))

$(ECO_DESIGN): $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(sort $(ECO_COPIED)) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: FAIL: $$patch does not apply"; exit 1; }; done
	mkdir -p $(ECO_DIR)/tb-cases
	cd $(ECO_SRC) && python3 -m model.make_cases --out tests/cases > $(abspath $(ECO_DIR))/tb-cases/make_cases.log \
	  || { tail -5 $(abspath $(ECO_DIR))/tb-cases/make_cases.log; echo "eco: FAIL: the patched model did not write the cases"; exit 1; }
	diff -r tests/cases $(ECO_SRC)/tests/cases > $(ECO_DIR)/tb-cases/diff.txt \
	  || { head -5 $(ECO_DIR)/tb-cases/diff.txt; echo "eco: FAIL: the patched model changes the case files"; exit 1; }
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new && mv $@.new $@

eco-sources: $(ECO_DESIGN)

.PHONY: eco-sources

# The patched bench must refuse copies of the patched RTL in which RAIL_HOLD
# is ignored, stops a power-up, starts one by itself, is lost in an APB reset
# alone, or is kept through a core reset alone. Each patch in tests/eco/ goes
# on a further copy of the patched sources, and the first failure of the power
# run must be the one named here. A RAIL_HOLD kept through rst_n shows first in
# the read of ECO_CTRL after that reset, whose message names only the register.
ECO_BAD_DIR := $(ECO_DIR)/tb-bad
ECO_BAD_RUN := power
ECO_BAD := hold_ignored hold_stops_power_up hold_powers_up hold_cleared_by_presetn hold_kept_through_rst_n
ECO_BAD_FAIL_hold_ignored := RAIL_HOLD after the first search: rail_req or rail_ack low
ECO_BAD_FAIL_hold_stops_power_up := START with RAIL_HOLD written while the rail was off: rail_req not 1
ECO_BAD_FAIL_hold_powers_up := RAIL_HOLD written while the rail is off: rail_req rose with no START
ECO_BAD_FAIL_hold_cleared_by_presetn := presetn alone with RAIL_HOLD set: rail_req or rail_ack low
ECO_BAD_FAIL_hold_kept_through_rst_n := register 054 reads 00000001, expected 00000000
ECO_BAD_SOURCES = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + ["sim/asap7_cells.v"] + design["bench"]["files"]))'

# ends each canned recipe line that foreach joins
define ECO_NEWLINE


endef

# $(call eco_bench_bad,NAME) runs the power run on the copy patched with NAME
define eco_bench_bad
@copy=$(ECO_BAD_DIR)/$(1); \
log=$$copy/test=$(ECO_BAD_RUN).log; \
rm -rf $$copy && mkdir -p $$copy; \
cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $$copy/; \
patch -p1 -s -d $$copy < tests/eco/$(1).patch || { echo "$@: FAIL: tests/eco/$(1).patch does not apply"; exit 1; }; \
python3 eco/design.py $(ECO_SRC)/design.json $$copy > $$copy/design.json; \
$(call sim_bench,$(BENCH_TOP)) $$($(ECO_BAD_SOURCES) $$copy/design.json) +test=$(ECO_BAD_RUN) +period_ns=1 > $$log 2>&1; \
first=$$(grep -m 1 "^BENCH FAIL" $$log); \
if tail -1 $$log | grep -qx 'BENCH PASS' && [ -z "$$first" ]; then \
  echo "$@: FAIL: the $(ECO_BAD_RUN) run passed with tests/eco/$(1).patch"; exit 1; \
elif echo "$$first" | grep -qF "BENCH FAIL $(ECO_BAD_FAIL_$(1))"; then \
  echo "$@: the $(ECO_BAD_RUN) run refused tests/eco/$(1).patch, as it must:"; echo "  $$first"; \
else \
  echo "$@: FAIL: the $(ECO_BAD_RUN) run with tests/eco/$(1).patch did not stop on \"$(ECO_BAD_FAIL_$(1))\", see $$log"; \
  echo "  $${first:-no BENCH FAIL line}"; exit 1; \
fi
endef

eco-bench-bad: $(ECO_DESIGN) $(foreach bad,$(ECO_BAD),tests/eco/$(bad).patch)
	$(foreach bad,$(ECO_BAD),$(call eco_bench_bad,$(bad))$(ECO_NEWLINE))

.PHONY: eco-bench-bad
