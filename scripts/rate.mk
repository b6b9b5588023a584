# the bench's workload run with the lane monitor as a second top, for the
# breakdown of the lane rate from inside the lanes (RTL only)

RATE_DIR ?= $(BUILD)/rate

.PHONY: lane-rate-monitor
lane-rate-monitor: $(RATE_DIR)/workload.log
	grep '^RATE\|^MONITOR' $<

$(RATE_DIR)/workload.log: $(RTL_FILES) $(BENCH_FILES) tests/rate/lane_rate_monitor.sv
	mkdir -p $(@D)
	$(call sim_bench,$(BENCH_TOP) lane_rate_monitor) $(RTL_FILES) sim/asap7_cells.v $(BENCH_FILES) \
	  tests/rate/lane_rate_monitor.sv +test=workload +period_ns=1 > $@.part 2>&1
	grep -q '^BENCH PASS' $@.part
	grep -q '^MONITOR lane=0 ' $@.part
	mv $@.part $@
