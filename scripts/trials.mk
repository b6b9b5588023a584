# lane trials on patched copies of the RTL, with the simulator command of
# tools/tools.mk

TRIALS_DIR ?= $(BUILD)/trials
PYTHON ?= python3

# The bench's own rule has no variable of its own. SIM_4STATE differs from it
# only in turning specify blocks off, and no source of the bench holds one.
TRIAL_SIM ?= $(SIM_4STATE)

# the bench of the work tree, or of the commit in TRIAL_BENCH_REV
TRIAL_BENCH_REV ?=

lane_trial = TRIAL_SIM='$(TRIAL_SIM)' $(PYTHON) scripts/lane_trial.py --build $(TRIALS_DIR) \
  $(if $(TRIAL_BENCH_REV),--bench-revision $(TRIAL_BENCH_REV))
LANE_TRIALS := released window_64 window_64_urgent_3 slots_2 ring_288

.PHONY: lane-trials lane-trials-bad

lane-trials:
	$(lane_trial) released
	$(lane_trial) window_64 --patch tests/trials/window_64.patch
	$(lane_trial) window_64_urgent_3 --patch tests/trials/window_64.patch --patch tests/trials/window_64_urgent_3.patch
	$(lane_trial) slots_2 --patch tests/trials/slots_2.patch
	$(lane_trial) ring_288 --patch tests/trials/ring_288.patch
	$(lane_trial) --summary $(LANE_TRIALS)

# Bad inputs. Three credits in the scheduler against room for two chunks in
# the lane, in the slot buffer and in the beat ring, must give overruns. Near
# sources beyond the 64-byte window must change the decoded stream.
lane-trials-bad:
	$(lane_trial) bad_slots_2 --workload-only --expect overrun \
	  --patch tests/trials/slots_2.patch --patch tests/trials/bad_credits.patch
	$(lane_trial) bad_ring_288 --workload-only --expect overrun \
	  --patch tests/trials/ring_288.patch --patch tests/trials/bad_credits.patch
	$(lane_trial) bad_near_128 --workload-only --expect stream \
	  --patch tests/trials/window_64.patch --patch tests/trials/bad_near_128.patch
