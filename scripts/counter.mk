# BLOCKS_FETCHED: the bench against faulty counters, and a proof of the step

COUNTER_DIR := $(BUILD)/counter
CLEAN_DIRS += $(COUNTER_DIR)

# The bench must refuse a count that START leaves standing, a strobe that
# stays high while fetch_ready is low, and a counter whose bit 9 never sets.
# Each patch in tests/counter/ goes on a copy of rtl/, and the bench run named
# after it must then fail on BLOCKS_FETCHED.
COUNTER_BENCH_BAD_DIR := $(COUNTER_DIR)/bench-bad
COUNTER_BENCH_BAD := start_clear:basic strobe_held:basic count_bit9:many

counter-bench-bad: $(RTL_FILES) $(BENCH_FILES) $(foreach bad,$(COUNTER_BENCH_BAD),tests/counter/$(firstword $(subst :, ,$(bad))).patch)
	@for bad in $(COUNTER_BENCH_BAD); do \
	  name=$${bad%%:*}; \
	  run=$${bad##*:}; \
	  copy=$(COUNTER_BENCH_BAD_DIR)/$$name; \
	  log=$$copy/test=$$run.log; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	  patch -p1 -s -d $$copy < tests/counter/$$name.patch || { echo "counter-bench-bad: tests/counter/$$name.patch does not apply"; exit 1; }; \
	  $(call sim_bench,$(BENCH_TOP)) $(addprefix $$copy/,$(RTL_FILES)) sim/asap7_cells.v $(BENCH_FILES) \
	    +test=$$run +period_ns=1 > $$log 2>&1; \
	  if tail -1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "counter-bench-bad: the $$run run passed with tests/counter/$$name.patch"; exit 1; \
	  elif grep -q "^BENCH FAIL .*BLOCKS_FETCHED reads" $$log; then \
	    echo "counter-bench-bad: the $$run run refused tests/counter/$$name.patch, as it must:"; \
	    grep -m 1 "^BENCH FAIL" $$log | sed 's/^/  /'; \
	  else \
	    echo "counter-bench-bad: the $$run run with tests/counter/$$name.patch failed for another reason, see $$log"; exit 1; \
	  fi; \
	done

# The bench sets BLOCKS_FETCHED bits up to 10 only, so the counter's step is
# proven over all 23 bits on engine_regs, with its read at word 0x013. The
# proof assumes no reset, so the counter starts from any value and a faulty
# step shows up in the base case.
COUNTER_PROOF_DIR := $(COUNTER_DIR)/formal
COUNTER_BAD_DIR := $(COUNTER_DIR)/formal-bad
COUNTER_BAD_PATCH := tests/counter/count_bit15.patch
COUNTER_BAD_COPY := $(COUNTER_BAD_DIR)/$(basename $(notdir $(COUNTER_BAD_PATCH)))
COUNTER_CHECKER := tests/counter/blocks_fetched_step.sv
COUNTER_SBY := tests/counter/blocks_fetched_step.sby
COUNTER_DEPTH ?= 6
COUNTER_TIMEOUT ?= 120
COUNTER_INPUTS := rtl/engine_regs.sv rtl/cells/sync_2ff.sv rtl/cells/metal_tie.sv sim/asap7_cells.v $(COUNTER_CHECKER) $(COUNTER_SBY)

# $(call counter_run,COPY,WORK) runs the proof on COPY/rtl in WORK and leaves
# result, seconds, induction, failed (base case assertions) and reason
define counter_run
for tool in $(FORMAL_TOOLS); do \
  command -v $$tool > /dev/null || { echo "$@: FAIL: cannot run, $$tool not found"; exit 1; }; \
done; \
for file in $(1)/rtl/engine_regs.sv $(1)/rtl/cells/sync_2ff.sv $(1)/rtl/cells/metal_tie.sv sim/asap7_cells.v; do \
  test -f $$file || { echo "$@: FAIL: cannot run, no $$file"; exit 1; }; \
done; \
work=$(abspath $(2)); \
rm -rf $$work && mkdir -p $$work; \
sed -e 's|@DEPTH@|$(COUNTER_DEPTH)|' -e 's|@TIMEOUT@|$(COUNTER_TIMEOUT)|' \
  -e 's|@SOURCE@|$(abspath $(1))/rtl/engine_regs.sv|' -e 's|@SYNC@|$(abspath $(1))/rtl/cells/sync_2ff.sv|' \
  -e 's|@TIE@|$(abspath $(1))/rtl/cells/metal_tie.sv|' -e 's|@CELLS@|$(abspath sim/asap7_cells.v)|' \
  -e 's|@CHECKER@|$(abspath $(COUNTER_CHECKER))|' $(COUNTER_SBY) > $$work/proof.sby; \
start=$$(date +%s%N); \
timeout $$(( $(COUNTER_TIMEOUT) + 60 )) sby -f -j 2 -d $$work/proof $$work/proof.sby > $$work/proof.log 2>&1; \
code=$$?; \
seconds=$$(awk -v elapsed=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", elapsed / 1e9 }'); \
result=$$(cut -d ' ' -f 1 $$work/proof/status 2> /dev/null); \
[ $$code -eq 124 ] && result=TIMEOUT; \
[ -n "$$result" ] || result=ERROR; \
induction=$$(awk '/Trying induction in step/ { step = $$NF } \
  /Temporal induction successful/ { sub(/\.+$$/, "", step); print $(COUNTER_DEPTH) - step }' $$work/proof.log); \
failed=$$(awk '/summary: counterexample trace/ { base = /\[basecase\]/ } \
  base && /summary:   failed assertion/ { name = $$0; sub(/ at .*/, "", name); sub(/.*\./, "", name); print name }' $$work/proof.log | sort -u | tr '\n' ' ' | sed 's/ $$//'); \
case $$result in \
  PASS) reason=;; \
  FAIL) [ -n "$$failed" ] && reason="base case counterexample on $$failed, trace in $$work/proof/engine_0/trace.vcd" \
    || reason="induction fails without a base case counterexample, log in $$work/proof.log";; \
  UNKNOWN) reason="undecided, the base case holds for $(COUNTER_DEPTH) cycles but induction fails up to that depth";; \
  TIMEOUT) reason="no answer within $(COUNTER_TIMEOUT) s";; \
  *) reason="sby ended with $$result, log in $$work/proof.log";; \
esac
endef

counter-proof: $(COUNTER_INPUTS)
	@$(call counter_run,.,$(COUNTER_PROOF_DIR)); \
	if [ "$$result" = PASS ] && [ -n "$$induction" ]; then \
	  echo "$@: PASS, blocks_fetched clears on rst or search_start, adds one modulo 2^23 on first_chunk_sent" \
	    "and holds otherwise, from every 23-bit value, word 0x013 reads {9'h0, blocks_fetched} and word 0x016, the first after the map, is unknown" \
	    "(k-induction at depth $$induction, base case to $(COUNTER_DEPTH) cycles, $$seconds s)"; \
	else \
	  echo "$@: FAIL: no proof of the blocks_fetched step ($${reason:-no induction result in $$work/proof.log})"; \
	  exit 1; \
	fi

# A counter whose bit 15 never sets must be refused by count_step.
counter-proof-bad: $(COUNTER_INPUTS) $(COUNTER_BAD_PATCH)
	@rm -rf $(COUNTER_BAD_COPY) && mkdir -p $(COUNTER_BAD_COPY); \
	cp -r rtl $(COUNTER_BAD_COPY)/; \
	patch -p1 -s -d $(COUNTER_BAD_COPY) < $(COUNTER_BAD_PATCH) || { echo "$@: FAIL: $(COUNTER_BAD_PATCH) does not apply"; exit 1; }; \
	$(call counter_run,$(COUNTER_BAD_COPY),$(COUNTER_BAD_COPY)/formal); \
	if [ "$$result" = PASS ]; then \
	  echo "$@: FAIL: the proof passed with $(COUNTER_BAD_PATCH)"; \
	  exit 1; \
	elif [ "$$result" = FAIL ] && echo " $$failed " | grep -q " count_step "; then \
	  echo "$@: the proof refused $(COUNTER_BAD_PATCH), as it must ($$seconds s):"; \
	  grep "summary:   failed assertion" $$work/proof.log | sort -u | sed 's/^.*summary: */  /'; \
	else \
	  echo "$@: FAIL: no count_step counterexample with $(COUNTER_BAD_PATCH) ($$reason)"; \
	  exit 1; \
	fi

# the proof and its bad input, then the bench's bad inputs
check-counter:
	@$(MAKE) --no-print-directory counter-proof
	@$(MAKE) --no-print-directory counter-proof-bad
	@$(MAKE) --no-print-directory counter-bench-bad

.PHONY: counter-bench-bad counter-proof counter-proof-bad check-counter
