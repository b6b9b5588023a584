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

# The bench sets BLOCKS_FETCHED bits up to 10 only, so the counter's step is
# proven over all 23 bits on the patched engine_regs, with its read at word
# 0x013. The proof assumes no reset, so the counter starts from any value and
# a faulty step shows up in the base case.
COUNTER_PROOF_DIR := $(ECO_DIR)/formal
COUNTER_BAD_DIR := $(ECO_DIR)/formal-bad
COUNTER_BAD_PATCH := tests/eco/count_bit15.patch
COUNTER_BAD_COPY := $(COUNTER_BAD_DIR)/$(basename $(notdir $(COUNTER_BAD_PATCH)))
COUNTER_CHECKER := tests/eco/blocks_fetched_step.sv
COUNTER_SBY := tests/eco/blocks_fetched_step.sby
COUNTER_DEPTH ?= 6
COUNTER_TIMEOUT ?= 120
COUNTER_INPUTS := $(ECO_DESIGN) $(COUNTER_CHECKER) $(COUNTER_SBY)

# $(call counter_run,COPY,WORK) runs the proof on COPY/rtl in WORK and leaves
# result, seconds, induction, failed (base case assertions) and reason
define counter_run
for tool in $(FORMAL_TOOLS); do \
  command -v $$tool > /dev/null || { echo "$@: FAIL: cannot run, $$tool not found"; exit 1; }; \
done; \
for file in $(1)/rtl/engine_regs.sv $(1)/rtl/cells/sync_2ff.sv; do \
  test -f $$file || { echo "$@: FAIL: cannot run, no $$file"; exit 1; }; \
done; \
work=$(abspath $(2)); \
rm -rf $$work && mkdir -p $$work; \
sed -e 's|@DEPTH@|$(COUNTER_DEPTH)|' -e 's|@TIMEOUT@|$(COUNTER_TIMEOUT)|' \
  -e 's|@SOURCE@|$(abspath $(1))/rtl/engine_regs.sv|' -e 's|@SYNC@|$(abspath $(1))/rtl/cells/sync_2ff.sv|' \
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

eco-counter-proof: $(COUNTER_INPUTS)
	@$(call counter_run,$(ECO_SRC),$(COUNTER_PROOF_DIR)); \
	if [ "$$result" = PASS ] && [ -n "$$induction" ]; then \
	  echo "$@: PASS, blocks_fetched clears on rst or search_start, adds one modulo 2^23 on first_chunk_sent" \
	    "and holds otherwise, from every 23-bit value, word 0x013 reads {9'h0, blocks_fetched} and word 0x014 is unknown" \
	    "(k-induction at depth $$induction, base case to $(COUNTER_DEPTH) cycles, $$seconds s)"; \
	else \
	  echo "$@: FAIL: no proof of the blocks_fetched step ($${reason:-no induction result in $$work/proof.log})"; \
	  exit 1; \
	fi

# A counter whose bit 15 never sets must be refused by count_step.
eco-counter-proof-bad: $(COUNTER_INPUTS) $(COUNTER_BAD_PATCH)
	@rm -rf $(COUNTER_BAD_COPY) && mkdir -p $(COUNTER_BAD_COPY); \
	cp -r $(ECO_SRC)/rtl $(COUNTER_BAD_COPY)/; \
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

.PHONY: eco-counter-proof eco-counter-proof-bad
