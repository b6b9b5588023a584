# worst setup and hold paths of a sign-off run, written into a run record

PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff/grep_engine
PATHS_RECORD ?= build/paths/timing_paths.rst
PATHS_MODES ?= func lanes_off scan_shift
PATHS_COUNT ?= 5
PATHS_DIR ?= build/paths

# The record keeps its text outside the generated section, so it is never a
# make target that a failed run could delete.
timing-paths:
	@mkdir -p $(dir $(PATHS_RECORD))
	$(PYTHON) scripts/timing_paths.py $(SIGNOFF_OUT) $(PATHS_RECORD) --modes $(PATHS_MODES) --count $(PATHS_COUNT)

# the same on a setup report cut off inside its second path, which it must refuse
timing-paths-bad:
	@mkdir -p $(PATHS_DIR)
	@log=$(PATHS_DIR)/truncated_paths.log; \
	if $(PYTHON) scripts/timing_paths.py tests/bad/truncated_paths $(PATHS_DIR)/truncated_paths.rst --modes func \
	  > $$log 2>&1; then \
	  echo "timing_paths passed tests/bad/truncated_paths"; exit 1; \
	elif grep -q "FAIL: .*ends inside the path" $$log; then \
	  echo "timing_paths refused tests/bad/truncated_paths, as it must:"; cat $$log; \
	else \
	  echo "timing_paths could not run, see $$log"; exit 1; \
	fi

.PHONY: timing-paths timing-paths-bad
