# lane trials on patched copies of the RTL, with the simulator command of
# tools/tools.mk

TRIALS_DIR ?= $(BUILD)/trials
PYTHON ?= python3

# The bench's own rule has no variable of its own. SIM_4STATE differs from it
# only in turning specify blocks off, and no source of the bench holds one.
TRIAL_SIM ?= $(SIM_4STATE)

# The trials patch release 1.0.1's RTL, which has no BLOCKS_FETCHED, so they
# run the bench of the last commit before that register joined the sources.
TRIAL_BENCH_REV ?= e728767

# Every trial patches the RTL of release 1.0.1, on which they were chosen; the
# lane rate revision of release 1.1 is the last three patches together.
TRIAL_RTL_REV ?= 18c3c36

lane_trial = TRIAL_SIM='$(TRIAL_SIM)' $(PYTHON) scripts/lane_trial.py --build $(TRIALS_DIR) --rtl-revision $(TRIAL_RTL_REV) \
  $(if $(TRIAL_BENCH_REV),--bench-revision $(TRIAL_BENCH_REV))
RATE_PATCHES := walk_no_idle write_urgent_6 command_skid command_skid_2
rate_patches = $(foreach patch,$(wordlist 1,$(1),$(RATE_PATCHES)),--patch tests/trials/$(patch).patch)
LANE_TRIALS := released window_64 window_64_urgent_3 slots_2 ring_288 walk_no_idle skid_1 skid_2

.PHONY: lane-trials lane-trials-bad

# the window and buffer trials, then the rate trials with the synthesis and
# floorplan estimate of each, and the directed lane cases on the rate trials
lane-trials:
	$(lane_trial) released --estimate
	$(lane_trial) window_64 --patch tests/trials/window_64.patch
	$(lane_trial) window_64_urgent_3 --patch tests/trials/window_64.patch --patch tests/trials/window_64_urgent_3.patch
	$(lane_trial) slots_2 --patch tests/trials/slots_2.patch
	$(lane_trial) ring_288 --patch tests/trials/ring_288.patch
	$(lane_trial) walk_no_idle --estimate $(call rate_patches,1)
	$(lane_trial) skid_1 --estimate $(call rate_patches,3)
	$(lane_trial) skid_2 --estimate $(call rate_patches,4)
	$(lane_trial) --summary $(LANE_TRIALS)
	$(foreach trial,walk_no_idle skid_1 skid_2,$(MAKE) --no-print-directory directed DIRECTED_RTL=$(TRIALS_DIR)/$(trial) \
	  DIRECTED_DIR=$(TRIALS_DIR)/directed &&) true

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
