# Like the hand-off checks, these targets read files that exist already and
# rebuild nothing: run them after `make finish` and `make views`.

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/pnr
HANDOFF ?= $(BUILD)/handoff
CHECK_DIR ?= $(BUILD)/checks
FINAL_DEF ?= $(LAYOUT_DIR)/7_final.def

FROZEN_DIR := flow/frozen
FROZEN_RELEASE := release 1.0.1
FROZEN_COMMIT := 18c3c36
FROZEN_MD5 := 62893f236e40edb55fccbb3c19a9301f

FROZEN_DEF ?= $(FINAL_DEF)
FROZEN_BUMP_MAP ?= $(HANDOFF)/bump_map.csv
FROZEN_CHECK_DIR = $(CHECK_DIR)/frozen-floorplan

# release 1.0.1's pin map, bump map, die area and regions, from its own
# build, which must hold the release's final DEF
FROZEN_SOURCE ?= build

frozen-reference:
	python3 scripts/frozen_floorplan.py reference --def $(FROZEN_SOURCE)/pnr/7_final.def \
	  --pin-map $(FROZEN_SOURCE)/handoff/pin_map.csv --bump-map $(FROZEN_SOURCE)/handoff/bump_map.csv \
	  --release '$(FROZEN_RELEASE)' --commit $(FROZEN_COMMIT) --md5 $(FROZEN_MD5) --out $(FROZEN_DIR)

# $(call frozen_check,PIN MAP,BUMP MAP,DEF)
frozen_check = python3 scripts/frozen_floorplan.py check --reference $(FROZEN_DIR) --pin-map $(1) --bump-map $(2) --def $(3)

# the pin map is written again from the DEF, so that it cannot be stale
frozen_pin_map = test -f $(FROZEN_DEF) || { echo "frozen-floorplan: FAIL, cannot run: $(FROZEN_DEF) not found"; exit 1; }; \
	python3 flow/pin_map.py $(FROZEN_DEF) $(1) > /dev/null \
	  || { echo "frozen-floorplan: FAIL, cannot run: flow/pin_map.py could not write $(1) from $(FROZEN_DEF)"; exit 1; }

check-frozen-floorplan:
	@mkdir -p $(FROZEN_CHECK_DIR)
	@$(call frozen_pin_map,$(FROZEN_CHECK_DIR)/pin_map.csv)
	@$(call frozen_check,$(FROZEN_CHECK_DIR)/pin_map.csv,$(FROZEN_BUMP_MAP),$(FROZEN_DEF))

# The same check on a pin map with one data-in pin moved 1.35 um south,
# below the limit that a region edge at 61.02 um would set, and once
# without its bump map. Each must be refused for that reason.
FROZEN_BAD_DIR = $(CHECK_DIR)/frozen-floorplan-bad

check-frozen-floorplan-bad:
	@mkdir -p $(FROZEN_BAD_DIR)
	@$(call frozen_pin_map,$(FROZEN_BAD_DIR)/pin_map.good.csv)
	awk -f tests/bad/frozen_pin_moved.awk $(FROZEN_BAD_DIR)/pin_map.good.csv > $(FROZEN_BAD_DIR)/pin_map.csv
	@! cmp -s $(FROZEN_BAD_DIR)/pin_map.good.csv $(FROZEN_BAD_DIR)/pin_map.csv \
	  || { echo "tests/bad/frozen_pin_moved.awk changed nothing"; exit 1; }
	@log=$(FROZEN_BAD_DIR)/moved.log; \
	if $(call frozen_check,$(FROZEN_BAD_DIR)/pin_map.csv,$(FROZEN_BUMP_MAP),$(FROZEN_DEF)) > $$log; then \
	  echo "the frozen-floorplan check passed a moved pin"; exit 1; \
	elif grep -q "^  din_tdata\[247\]: west M6 (0.035, 59.018), release 1.0.1 has west M6 (0.035, 60.368)$$" $$log; then \
	  echo "the frozen-floorplan check refused tests/bad/frozen_pin_moved.awk, as it must:"; grep -v "PASS" $$log; \
	else \
	  echo "the frozen-floorplan check failed for another reason, see $$log"; exit 1; \
	fi
	@log=$(FROZEN_BAD_DIR)/missing.log; \
	if $(call frozen_check,$(FROZEN_BAD_DIR)/pin_map.good.csv,$(FROZEN_BAD_DIR)/no_bump_map.csv,$(FROZEN_DEF)) > $$log; then \
	  echo "the frozen-floorplan check passed without a bump map"; exit 1; \
	elif grep -q "cannot run: .*no_bump_map.csv not found" $$log; then \
	  echo "the frozen-floorplan check refused a missing bump map, as it must:"; cat $$log; \
	else \
	  echo "the frozen-floorplan check failed for another reason, see $$log"; exit 1; \
	fi

# The utilization check on a small layout whose lane cells fill 68% of
# PD_LANE's free area while utilization is on target: it must refuse the
# density alone.
check-lane-density-bad:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/lane-density-bad.log; \
	if CHECK_DEF=tests/bad/dense_lane.def $(OPENROAD) -exit scripts/utilization.tcl > $$log 2>&1; then \
	  echo "the utilization check passed tests/bad/dense_lane.def"; exit 1; \
	elif [ "$$(grep -c "^utilization: FAIL: " $$log)" = 1 ] && grep -q "^utilization: FAIL: PD_LANE density " $$log; then \
	  echo "the utilization check refused tests/bad/dense_lane.def on PD_LANE's density, as it must:"; grep "^utilization:" $$log; \
	else \
	  echo "the utilization check failed for another reason, see $$log"; exit 1; \
	fi

.PHONY: frozen-reference check-frozen-floorplan check-frozen-floorplan-bad check-lane-density-bad
