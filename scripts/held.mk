# Load and hold checks of the always-on registers with load enables, and the
# check that no summary beat meets a probe read. The checkers bind into
# din_stage and the probe unit, and sign-off refuses a bench that reaches
# inside the design, so they are added to the bench's file list here rather
# than in design.json. They run on the RTL only.
HELD_DIR := $(BUILD)/held
HELD_CHECKERS := tb/tb_held_registers.sv tb/tb_probe_registers.sv
HELD_NOTES := held registers checked from here|probe registers: load and hold checks start
HELD_BAD_PATCHES := $(sort $(wildcard tests/held/*.patch))
HELD_BAD_RUN := basic
HELD_BAD_OTHER_RUNS := load_during_probe:banks
CLEAN_DIRS += $(HELD_DIR)

# $(call held_sources,RTL FOLDER) lists the design, the cells and the bench with
# the checkers ahead of the bench's top
held_sources = $(addprefix $(1)/,$(RTL_FILES)) sim/asap7_cells.v \
  $(filter-out tb/$(BENCH_TOP).sv $(HELD_CHECKERS),$(BENCH_FILES)) $(HELD_CHECKERS) tb/$(BENCH_TOP).sv

# $(call held_run,RTL FOLDER,PLUSARGS,LOG) runs one bench run with the checkers
held_run = $(call sim_bench,$(BENCH_TOP)) $(call held_sources,$(1)) $(2) +period_ns=1 > $(3) 2>&1

# every run of the bench passes, and both checkers say that they ran
held-registers: $(RTL_FILES) $(BENCH_FILES) $(HELD_CHECKERS) $(DESIGN)
	@for file in $(HELD_CHECKERS); do test -f $$file || { echo "$@: FAIL: cannot run, no $$file"; exit 1; }; done
	@mkdir -p $(HELD_DIR)/runs
	@$(BENCH_RUNS_TEXT) | { runs=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  log=$(HELD_DIR)/runs/$$name.log; \
	  $(call held_run,.,$$plusargs,$$log); \
	  tail -1 $$log | grep -qx 'BENCH PASS' && ! grep -q "^BENCH FAIL" $$log \
	    || { grep -m 1 "^BENCH FAIL" $$log; echo "$@: FAIL: the $$name run did not pass with the checkers, see $$log"; exit 1; }; \
	  [ $$(grep -cE "$(HELD_NOTES)" $$log) -eq 2 ] \
	    || { echo "$@: FAIL: a checker did not start in the $$name run, see $$log"; exit 1; }; \
	  runs=$$((runs + 1)); \
	done; \
	[ $$runs -gt 0 ] || { echo "$@: FAIL: no bench run in $(DESIGN)"; exit 1; }; \
	echo "$@: PASS, $$runs bench runs with both checkers bound"; }

# The checkers must refuse copies of the RTL whose enables load in every
# cycle, which no port shows: each slice of din_stage, lane_beat_bytes alone,
# and each probe register. They must also refuse a copy that starts a column
# load during a probe and keeps the probe going, so that summary beats meet
# its reads. Each patch in tests/held/ goes on a copy of rtl/, and the basic
# run, or the run that HELD_BAD_OTHER_RUNS names for it, must then stop on a
# checker. Only the banks run loads a next column with one-cycle responses
# while a probe of many trigrams could still be reading.
held-bad: $(RTL_FILES) $(BENCH_FILES) $(HELD_CHECKERS) $(HELD_BAD_PATCHES)
	@test -n "$(HELD_BAD_PATCHES)" || { echo "$@: FAIL: cannot run, no patch in tests/held/"; exit 1; }
	@for patch in $(HELD_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  run=$(HELD_BAD_RUN); \
	  for other in $(HELD_BAD_OTHER_RUNS); do [ "$${other%%:*}" = "$$name" ] && run=$${other##*:}; done; \
	  copy=$(HELD_DIR)/bad/$$name; \
	  log=$$copy/test=$$run.log; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	  patch -p1 -s -d $$copy < $$patch || { echo "$@: FAIL: $$patch does not apply"; exit 1; }; \
	  $(call held_run,$$copy,+test=$$run,$$log); \
	  first=$$(grep -m 1 "^BENCH FAIL" $$log); \
	  if tail -1 $$log | grep -qx 'BENCH PASS' && [ -z "$$first" ]; then \
	    echo "$@: FAIL: the $$run run passed with $$patch"; exit 1; \
	  elif echo "$$first" | grep -qE "^BENCH FAIL (held register|probe (trigram|read_and|read met a summary beat))"; then \
	    echo "$@: the $$run run refused $$patch, as it must:"; echo "  $$first"; \
	  else \
	    echo "$@: FAIL: the $$run run with $$patch failed for another reason, see $$log"; exit 1; \
	  fi; \
	done; \
	echo "$@: all $(words $(HELD_BAD_PATCHES)) faulty copies refused"

# The bench alone, as sign-off and its mutants run it, must refuse a probe
# unit whose AND leaves out any one bank. Each patch in tests/probe/ goes on a
# copy of rtl/, and the banks run must then fetch a block that the probe
# prunes.
PROBE_BAD_PATCHES := $(sort $(wildcard tests/probe/*.patch))
PROBE_BAD_RUN := banks
PROBE_BAD_DIR := $(BUILD)/probe-bad
CLEAN_DIRS += $(PROBE_BAD_DIR)

probe-bad: $(RTL_FILES) $(BENCH_FILES) $(PROBE_BAD_PATCHES)
	@[ $(words $(PROBE_BAD_PATCHES)) -eq 8 ] || { echo "$@: FAIL: cannot run, tests/probe/ holds $(words $(PROBE_BAD_PATCHES)) patches, not one for each of the 8 banks"; exit 1; }
	@for patch in $(PROBE_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(PROBE_BAD_DIR)/$$name; \
	  log=$$copy/test=$(PROBE_BAD_RUN).log; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	  patch -p1 -s -d $$copy < $$patch || { echo "$@: FAIL: $$patch does not apply"; exit 1; }; \
	  $(call sim_bench,$(BENCH_TOP)) $(addprefix $$copy/,$(RTL_FILES)) sim/asap7_cells.v $(BENCH_FILES) \
	    +test=$(PROBE_BAD_RUN) +period_ns=1 > $$log 2>&1; \
	  first=$$(grep -m 1 "^BENCH FAIL" $$log); \
	  if tail -1 $$log | grep -qx 'BENCH PASS' && [ -z "$$first" ]; then \
	    echo "$@: FAIL: the $(PROBE_BAD_RUN) run passed with $$patch"; exit 1; \
	  elif echo "$$first" | grep -qE "^BENCH FAIL chunk request for block [0-9]+ of column [0-9]+, which the probe prunes"; then \
	    echo "$@: the $(PROBE_BAD_RUN) run refused $$patch, as it must:"; echo "  $$first"; \
	  else \
	    echo "$@: FAIL: the $(PROBE_BAD_RUN) run with $$patch failed for another reason, see $$log"; exit 1; \
	  fi; \
	done; \
	echo "$@: all $(words $(PROBE_BAD_PATCHES)) faulty copies refused"

# $(call bench_bad,FOLDER,RUN,EXPECT,COPIES[,RUNS]) puts each patch in FOLDER on a
# copy of rtl/ under COPIES and runs the bench alone with RUN. EXPECT maps the name
# of each patch to the pattern that the first failure must match, as
# NAME:PATTERN|NAME:PATTERN. RUNS gives a patch another run, as NAME:RUN NAME:RUN.
define bench_bad
@test -n "$(wildcard $(1)/*.patch)" || { echo "$@: FAIL: cannot run, no patch in $(1)/"; exit 1; }
@echo '$(3)' | tr '|' '\n' | while IFS=: read -r name pattern; do \
  test -f $(1)/$$name.patch || { echo "$@: FAIL: cannot run, no $(1)/$$name.patch for \"$$pattern\""; exit 1; }; \
done
@for patch in $(sort $(wildcard $(1)/*.patch)); do \
  name=$$(basename $$patch .patch); \
  pattern=$$(echo '$(3)' | tr '|' '\n' | sed -n "s/^$$name://p"); \
  test -n "$$pattern" || { echo "$@: FAIL: cannot run, no expected failure for $$patch"; exit 1; }; \
  run=$(2); \
  for other in $(5); do [ "$${other%%:*}" = "$$name" ] && run=$${other##*:}; done; \
  test -n "$$run" || { echo "$@: FAIL: cannot run, no bench run for $$patch"; exit 1; }; \
  copy=$(4)/$$name; \
  log=$$copy/test=$$run.log; \
  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
  patch -p1 -s -d $$copy < $$patch || { echo "$@: FAIL: $$patch does not apply"; exit 1; }; \
  $(call sim_bench,$(BENCH_TOP)) $(addprefix $$copy/,$(RTL_FILES)) sim/asap7_cells.v $(BENCH_FILES) \
    +test=$$run +period_ns=1 > $$log 2>&1; \
  first=$$(grep -m 1 "^BENCH FAIL" $$log); \
  if tail -1 $$log | grep -qx 'BENCH PASS' && [ -z "$$first" ]; then \
    echo "$@: FAIL: the $$run run passed with $$patch"; exit 1; \
  elif echo "$$first" | grep -qE "^BENCH FAIL $$pattern"; then \
    echo "$@: the $$run run refused $$patch, as it must:"; echo "  $$first"; \
  else \
    echo "$@: FAIL: the $$run run with $$patch did not stop on \"$$pattern\", see $$log"; \
    echo "  $${first:-no BENCH FAIL line}"; exit 1; \
  fi; \
done; \
echo "$@: every faulty copy refused, $(words $(wildcard $(1)/*.patch)) in all"
endef

# Each of the banks run's own guards must stop a copy of the RTL before any
# other check does: a probe unit that reports done at the end of the first
# literal, so that the next column's load begins while the banks would still be
# read, and a scheduler that holds an ABORT until the probe is done. The first
# copy still finds the right survivors, because every block of the banks case
# holds the other three literals.
BANKS_BAD_RUN := banks
BANKS_BAD_DIR := $(BUILD)/banks-bad
BANKS_BAD_EXPECT := done_after_first_literal:the fetch port was idle for [0-9]+ cycles after the summary load|abort_after_probe:only [0-9]+ aborts took effect while the banks were read
CLEAN_DIRS += $(BANKS_BAD_DIR)

banks-bad: $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/banks/*.patch)
	$(call bench_bad,tests/banks,$(BANKS_BAD_RUN),$(BANKS_BAD_EXPECT),$(BANKS_BAD_DIR))

# The resets run must refuse a copy whose ECO_CTRL is cleared only by both
# resets together, and so is kept through rst_n alone.
REGISTERS_BAD_RUN := resets
REGISTERS_BAD_DIR := $(BUILD)/registers-bad
REGISTERS_BAD_EXPECT := eco_ctrl_kept_through_rst_n:register 054 reads 00000081, expected 00000000
CLEAN_DIRS += $(REGISTERS_BAD_DIR)

registers-bad: $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/registers/*.patch)
	$(call bench_bad,tests/registers,$(REGISTERS_BAD_RUN),$(REGISTERS_BAD_EXPECT),$(REGISTERS_BAD_DIR))

# The power run must refuse copies in which RAIL_HOLD is ignored, stops a
# power-up, starts one by itself, is lost in an APB reset alone, or is kept
# through a core reset alone. A RAIL_HOLD kept through rst_n shows first in the
# read of ECO_CTRL after that reset, whose message names only the register.
RAIL_HOLD_BAD_RUN := power
RAIL_HOLD_BAD_DIR := $(BUILD)/rail-hold-bad
RAIL_HOLD_BAD_EXPECT = $(subst | ,|,$(RAIL_HOLD_BAD_LIST))
RAIL_HOLD_BAD_LIST := hold_ignored:RAIL_HOLD after the first search: rail_req or rail_ack low|\
hold_stops_power_up:START with RAIL_HOLD written while the rail was off: rail_req not 1|\
hold_powers_up:RAIL_HOLD written while the rail is off: rail_req rose with no START|\
hold_cleared_by_presetn:presetn alone with RAIL_HOLD set: rail_req or rail_ack low|\
hold_kept_through_rst_n:register 054 reads 00000001, expected 00000000
CLEAN_DIRS += $(RAIL_HOLD_BAD_DIR)

rail-hold-bad: $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/rail_hold/*.patch)
	$(call bench_bad,tests/rail_hold,$(RAIL_HOLD_BAD_RUN),$(RAIL_HOLD_BAD_EXPECT),$(RAIL_HOLD_BAD_DIR))

# The bench must refuse copies of the RTL with each of these faults, in the run
# that holds its test: an access phase that a core reset meeting it in IDLE or in
# WAIT_LOW does not cut, rail_req dropped by a core reset before its answer, requests recorded
# before their handshake or while a flush waits behind them, first chunk
# requests out of survivor order, and SURVIVORS read from the mask being built.
REPAIRS_BAD_DIR := $(BUILD)/repairs-bad
REPAIRS_BAD_RUNS := access_run_after_core_reset:resets access_run_after_wait_low:resets rail_req_dropped_in_core_reset:power \
  record_at_commit:malformed first_chunk_out_of_order:many survivors_from_accumulator:banks \
  transfer_behind_flush_recorded:abort
REPAIRS_BAD_EXPECT = $(subst | ,|,$(REPAIRS_BAD_LIST))
REPAIRS_BAD_LIST := access_run_after_core_reset:rst_n -?[0-9.]+ ns into the setup phase of a write of [0-9a-f]+ to [0-9a-f]+ behind another write: the write ended without pslverr|\
access_run_after_wait_low:rst_n -[0-9.]+ ns into the setup phase of a write of [0-9a-f]+ to [0-9a-f]+ behind another write: the write ended without pslverr|\
rail_req_dropped_in_core_reset:rail_req went 0 while rail_ack was 0|\
record_at_commit:lane 0 starts block [0-9]+ of column 2560 before its previous block has ended|\
first_chunk_out_of_order:first chunk request of block [0-9]+ column [0-9]+ after that of block [0-9]+ column [0-9]+, ascending survivor order expected|\
survivors_from_accumulator:SURVIVORS(_HI)? reads [0-9a-f]{8} while the probes of columns [0-9]+ to [0-9]+ may have ended|\
transfer_behind_flush_recorded:after abort behind a waiting [a-z]+ request: no end record
CLEAN_DIRS += $(REPAIRS_BAD_DIR)

repairs-bad: $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/repairs/*.patch)
	$(call bench_bad,tests/repairs,,$(REPAIRS_BAD_EXPECT),$(REPAIRS_BAD_DIR),$(REPAIRS_BAD_RUNS))

check-held:
	@$(MAKE) --no-print-directory held-registers
	@$(MAKE) --no-print-directory held-bad
	@$(MAKE) --no-print-directory probe-bad
	@$(MAKE) --no-print-directory banks-bad
	@$(MAKE) --no-print-directory registers-bad
	@$(MAKE) --no-print-directory rail-hold-bad
	@$(MAKE) --no-print-directory repairs-bad

.PHONY: held-registers held-bad probe-bad banks-bad registers-bad rail-hold-bad repairs-bad check-held
