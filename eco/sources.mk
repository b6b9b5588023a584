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
