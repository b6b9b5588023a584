# the bench's workload run with the lane monitor as a second top, for the
# breakdown of the lane rate from inside the lanes (RTL only)

RATE_DIR ?= $(BUILD)/rate
RATE_MONITOR_FILES := tests/rate/lane_decode_monitor.sv tests/rate/lane_rate_monitor.sv
rate_run = $(call sim_bench,$(BENCH_TOP) $(1)) $(RTL_FILES) sim/asap7_cells.v $(BENCH_FILES) $(2) +test=workload +period_ns=1

.PHONY: lane-rate-monitor lane-rate-monitor-bad
lane-rate-monitor: $(RATE_DIR)/workload.log
	grep '^RATE\|^MONITOR' $<

$(RATE_DIR)/workload.log: $(RTL_FILES) $(BENCH_FILES) $(RATE_MONITOR_FILES)
	mkdir -p $(@D)
	$(call rate_run,lane_rate_monitor,$(RATE_MONITOR_FILES)) > $@.part 2>&1
	@grep -q '^BENCH PASS' $@.part || { echo "lane-rate-monitor: FAIL: the workload run did not pass, see $@.part"; exit 1; }
	@grep -q '^MONITOR lane=0 ' $@.part || { echo "lane-rate-monitor: FAIL: no MONITOR lines in $@.part"; exit 1; }
	mv $@.part $@

# A third top counts one cycle of lane 1 twice in each split. The run must
# fail on every one of the monitor's seven sums and on no other lane.
lane-rate-monitor-bad:
	mkdir -p $(RATE_DIR)
	if $(call rate_run,lane_rate_monitor lane_rate_miscount,$(RATE_MONITOR_FILES) tests/rate/lane_rate_miscount.sv) \
	  > $(RATE_DIR)/miscount.log 2>&1; then \
	  echo "lane-rate-monitor-bad: the monitor passed a miscounted split"; exit 1; fi
	@grep -q '^BENCH PASS' $(RATE_DIR)/miscount.log \
	  || { echo "lane-rate-monitor-bad: FAIL: the bench itself failed, see $(RATE_DIR)/miscount.log"; exit 1; }
	@test "$$(grep -c 'MONITOR FAIL' $(RATE_DIR)/miscount.log)" = 7 \
	  || { echo "lane-rate-monitor-bad: FAIL: not exactly 7 refused sums, see $(RATE_DIR)/miscount.log"; exit 1; }
	@test "$$(grep -c 'MONITOR FAIL lane 1:' $(RATE_DIR)/miscount.log)" = 7 \
	  || { echo "lane-rate-monitor-bad: FAIL: a refused sum is not lane 1's, see $(RATE_DIR)/miscount.log"; exit 1; }
	grep 'MONITOR FAIL' $(RATE_DIR)/miscount.log
