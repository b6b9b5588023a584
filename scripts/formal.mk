# k-induction proof of the copy engine's history write backlog, on rtl/ or on a
# copy of it in FORMAL_RTL (a folder that holds rtl/)

FORMAL_DIR ?= $(BUILD)/formal
FORMAL_RTL ?=
FORMAL_NAME ?= $(if $(FORMAL_RTL),$(notdir $(abspath $(FORMAL_RTL))),rtl)
FORMAL_TOOLS := sby yosys yosys-smtbmc yices-smt2
CLEAN_DIRS += $(FORMAL_DIR)

# The bound defaults to the module's write_urgent threshold, since from there
# on the write takes the port in every cycle. Set BACKLOG_BOUND to prove another.
FORMAL_SOURCE = $(abspath $(or $(FORMAL_RTL),.))/rtl/lane_copy_engine.sv
BACKLOG_BOUND ?= $(shell sed -n 's/^ *assign write_urgent = words_pending >= [0-9]*.d\([0-9]*\);$$/\1/p' $(FORMAL_SOURCE) 2> /dev/null)
BACKLOG_BAD_BOUND = $(if $(BACKLOG_BOUND),$(shell expr $(BACKLOG_BOUND) - 1 2> /dev/null))
BACKLOG_DEPTH ?= 20
BACKLOG_TIMEOUT ?= 300
BACKLOG_CHECKER := tests/formal/word_backlog.sv
BACKLOG_SBY := tests/formal/word_backlog.sby
BACKLOG_WORK = $(FORMAL_DIR)/$(FORMAL_NAME)

# $(call backlog_run,BOUND) proves words_pending <= BOUND and leaves in the shell
# result (sby's status, or TIMEOUT, or ERROR), work, seconds, induction and failed
define backlog_run
for tool in $(FORMAL_TOOLS); do \
  command -v $$tool > /dev/null || { echo "$@: FAIL, cannot run: $$tool not found"; exit 1; }; \
done; \
test -f $(FORMAL_SOURCE) || { echo "$@: FAIL, cannot run: no $(FORMAL_SOURCE)"; exit 1; }; \
case "$(1)" in \
  '') echo "$@: FAIL, cannot run: no write_urgent threshold in $(FORMAL_SOURCE), set BACKLOG_BOUND"; exit 1;; \
  *[!0-9]*) echo "$@: FAIL, the bound '$(1)' is not a count of words"; exit 1;; \
esac; \
[ $(1) -ge 1 ] && [ $(1) -le 15 ] || { echo "$@: FAIL, the bound $(1) is outside 1 to 15"; exit 1; }; \
work=$(BACKLOG_WORK)/backlog_$(1); \
mkdir -p $(BACKLOG_WORK); \
sed -e 's|@DEPTH@|$(BACKLOG_DEPTH)|' -e 's|@TIMEOUT@|$(BACKLOG_TIMEOUT)|' -e 's|@BOUND@|$(1)|' \
  -e 's|@SOURCE@|$(FORMAL_SOURCE)|' -e 's|@CHECKER@|$(abspath $(BACKLOG_CHECKER))|' $(BACKLOG_SBY) > $$work.sby; \
timeout $$(( $(BACKLOG_TIMEOUT) + 60 )) sby -f -j 2 -d $$work $$work.sby > $$work.log 2>&1; \
code=$$?; \
result=$$(cut -d ' ' -f 1 $$work/status 2> /dev/null); \
[ $$code -eq 124 ] && result=TIMEOUT; \
[ -n "$$result" ] || result=ERROR; \
seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $$work.log); \
induction=$$(awk '/Trying induction in step/ { step = $$NF } \
  /Temporal induction successful/ { sub(/\.+$$/, "", step); print $(BACKLOG_DEPTH) - step }' $$work.log); \
failed=$$(sed -n 's/.*summary:   failed assertion .* step \([0-9]*\)$$/\1/p' $$work.log | head -n 1)
endef

# why a run other than a pass ended as it did
define backlog_reason
case $$result in \
  FAIL) [ -n "$$failed" ] && reason="words_pending exceeds $(1) in cycle $$failed of the base case, trace in $$work/engine_0/trace.vcd" \
    || reason="sby failed without a base case counterexample, log in $$work.log";; \
  UNKNOWN) reason="undecided: the base case holds for $(BACKLOG_DEPTH) cycles, but induction fails up to that depth";; \
  TIMEOUT) reason="no answer within $(BACKLOG_TIMEOUT) s";; \
  *) reason="sby ended with $$result, log in $$work.log";; \
esac
endef

.PHONY: backlog-proof backlog-proof-bad

backlog-proof:
	@$(call backlog_run,$(BACKLOG_BOUND)); \
	if [ "$$result" = PASS ] && [ -n "$$induction" ]; then \
	  echo "$@ on $(FORMAL_NAME): PASS, words_pending <= $(BACKLOG_BOUND) by k-induction at depth $$induction" \
	    "(base case to $(BACKLOG_DEPTH) cycles, $${seconds:-?} s)"; \
	else \
	  $(call backlog_reason,$(BACKLOG_BOUND)); \
	  echo "$@ on $(FORMAL_NAME): FAIL, no proof of words_pending <= $(BACKLOG_BOUND) ($$reason)"; \
	  exit 1; \
	fi

# One word below the bound must be reachable, so the base case must find a
# trace. An induction failure alone shows nothing and fails this target.
backlog-proof-bad:
	@$(call backlog_run,$(BACKLOG_BAD_BOUND)); \
	$(call backlog_reason,$(BACKLOG_BAD_BOUND)); \
	if [ "$$result" = PASS ]; then \
	  echo "$@ on $(FORMAL_NAME): FAIL, words_pending <= $(BACKLOG_BAD_BOUND) was proven, so $(BACKLOG_BOUND) is not tight"; \
	  exit 1; \
	elif [ "$$result" = FAIL ] && [ -n "$$failed" ]; then \
	  echo "$@ on $(FORMAL_NAME): the proof of words_pending <= $(BACKLOG_BAD_BOUND) is refused, as it must be," \
	    "by a base case counterexample ($${seconds:-?} s):"; \
	  echo "  $$reason"; \
	  grep "summary:   failed assertion" $$work.log | sed 's/^.*summary: */  /'; \
	else \
	  echo "$@ on $(FORMAL_NAME): FAIL, no counterexample to words_pending <= $(BACKLOG_BAD_BOUND) ($$reason)"; \
	  exit 1; \
	fi
