# The blocks-fetched change lives as patches on a copy of the released
# sources. The copy holds the RTL, the bench, the model and the case files,
# and its design description names the copied files. The patched model then
# writes the case files again inside the copy, and every released case must
# come out the same but for config.hex.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_COPIED := $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(wildcard model/*.py) $(shell find tests/cases -type f | sort)

$(ECO_DIR)/src.inputs: $(ECO_COPIED) $(ECO_PATCHES) eco/sources.mk eco/design.py FORCE
	$(call content_stamp,$(ECO_SRC))

$(ECO_DESIGN): $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: FAIL: $$patch does not apply"; exit 1; }; done
	mkdir -p $(ECO_DIR)/tb-cases
	cd $(ECO_SRC) && python3 -m model.make_cases --out tests/cases > $(abspath $(ECO_DIR))/tb-cases/make_cases.log \
	  || { tail -5 $(abspath $(ECO_DIR))/tb-cases/make_cases.log; echo "eco: FAIL: the patched model did not write the cases"; exit 1; }
	for case in $(notdir $(wildcard tests/cases/*)); do \
	  diff -r -x config.hex tests/cases/$$case $(ECO_SRC)/tests/cases/$$case > /dev/null \
	    || { echo "eco: FAIL: the patched model changes $$case files other than config.hex"; exit 1; }; \
	done
	python3 eco/design.py $(DESIGN) $(ECO_SRC) > $@.new && mv $@.new $@

eco-sources: $(ECO_DESIGN)

.PHONY: eco-sources

# The bench must refuse a count that START leaves standing, a strobe that
# stays high while fetch_ready is low, and a counter whose bit 9 never sets.
# Each patch in tests/eco/ goes on a further copy of the patched sources, and
# the bench run named after it must then fail on BLOCKS_FETCHED.
ECO_BAD_DIR := $(ECO_DIR)/tb-bad
ECO_BAD_CASES := start_clear:basic strobe_held:basic count_bit9:many
ECO_BAD_SOURCES = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + ["sim/asap7_cells.v"] + design["bench"]["files"]))'

eco-bench-bad: $(ECO_DESIGN)
	@for bad in $(ECO_BAD_CASES); do \
	  name=$${bad%%:*}; \
	  run=$${bad##*:}; \
	  copy=$(ECO_BAD_DIR)/$$name; \
	  log=$$copy/test=$$run.log; \
	  rm -rf $$copy && mkdir -p $$copy; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $$copy/; \
	  patch -p1 -s -d $$copy < tests/eco/$$name.patch || { echo "eco-bench-bad: tests/eco/$$name.patch does not apply"; exit 1; }; \
	  python3 eco/design.py $(DESIGN) $$copy > $$copy/design.json; \
	  $(call sim_bench,$(BENCH_TOP)) $$($(ECO_BAD_SOURCES) $$copy/design.json) +test=$$run +period_ns=1 > $$log 2>&1; \
	  if tail -1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "eco-bench-bad: the $$run run passed with tests/eco/$$name.patch"; exit 1; \
	  elif grep -q "^BENCH FAIL .*BLOCKS_FETCHED reads" $$log; then \
	    echo "eco-bench-bad: the $$run run refused tests/eco/$$name.patch, as it must:"; \
	    grep -m 1 "^BENCH FAIL" $$log | sed 's/^/  /'; \
	  else \
	    echo "eco-bench-bad: the $$run run with tests/eco/$$name.patch failed for another reason, see $$log"; exit 1; \
	  fi; \
	done

.PHONY: eco-bench-bad
