# directed lane cases at block boundaries and on bad offsets, on rtl/ or on a
# patched copy of it in DIRECTED_RTL (a folder that holds rtl/)

DIRECTED_DIR ?= $(BUILD)/directed
DIRECTED_RTL ?=
DIRECTED_NAME ?= $(if $(DIRECTED_RTL),$(notdir $(abspath $(DIRECTED_RTL))),rtl)
DIRECTED_CASES := held_end cut_match bad_offsets
DIRECTED_BENCH := tb/grep_engine_tb_pkg.sv tests/directed/lane_tb.sv tests/directed/stream_checker.sv
DIRECTED_MODELS := sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v
DIRECTED_SIM ?= $(SIM_4STATE) directed_lane_tb
CLEAN_DIRS += $(DIRECTED_DIR)

# the design's files that the copy has, and any file that the copy adds
directed_sources = $(if $(1),$(wildcard $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES))) \
  $(filter-out $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)),$(wildcard $(1)/rtl/*.sv)),$(RTL_FILES)) \
  $(DIRECTED_MODELS) $(DIRECTED_BENCH)

# $(call directed_run,RTL FOLDER,CASE,LOG) runs one case and leaves the exit status in status
directed_run = $(DIRECTED_SIM) $(call directed_sources,$(1)) +cases=tests/directed +test=$(2) > $(3) 2>&1; status=$$?

directed_passed = [ $$status -eq 0 ] && grep -qx "LANE BENCH PASS $(1)" $(2) && grep -q "^DIRECTED CHECK PASS $(1):" $(2) \
  && ! grep -q "FAIL" $(2)

.PHONY: directed directed-cases directed-bad

# the committed case folders must equal a fresh run of their generator
directed-cases:
	@rm -rf $(DIRECTED_DIR)/cases
	@python3 -m model.directed_cases --out $(DIRECTED_DIR)/cases > /dev/null
	@for name in $(DIRECTED_CASES); do \
	  diff -rq $(DIRECTED_DIR)/cases/$$name tests/directed/$$name > /dev/null \
	    || { echo "tests/directed/$$name is out of date: python3 -m model.directed_cases"; exit 1; }; \
	done

directed: directed-cases
	@$(if $(DIRECTED_RTL),test -d $(DIRECTED_RTL)/rtl || { echo "no rtl/ in $(DIRECTED_RTL)"; exit 1; })
	@mkdir -p $(DIRECTED_DIR)/$(DIRECTED_NAME)
	@failed=0; \
	for name in $(DIRECTED_CASES); do \
	  log=$(DIRECTED_DIR)/$(DIRECTED_NAME)/$$name.log; \
	  $(call directed_run,$(DIRECTED_RTL),$$name,$$log); \
	  if $(call directed_passed,$$name,$$log); then \
	    echo "directed $$name on $(DIRECTED_NAME): PASS, $$(grep '^DIRECTED CHECK PASS' $$log | cut -d: -f2- | cut -c 2-)"; \
	    grep "^DIRECTED CHECK $$name block" $$log | sed 's/^DIRECTED CHECK /  /'; \
	  else \
	    echo "directed $$name on $(DIRECTED_NAME): FAIL (exit $$status), log in $$log"; \
	    grep -m 3 "FAIL\|rror" $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "directed: FAIL, $$failed of $(words $(DIRECTED_CASES)) cases failed on $(DIRECTED_NAME), see their lines above"; exit 1; }

# The checker must refuse a walk that takes a block end entry before the end
# executes: held_end must then copy words of the block before.
DIRECTED_BAD := $(DIRECTED_DIR)/bad_end_pass

# The copy is made by a target of its own: make expands a recipe before its
# first line runs, so the file list (a wildcard on the copy) must find it made.
.PHONY: directed-bad-copy
directed-bad-copy:
	@rm -rf $(DIRECTED_BAD) && mkdir -p $(DIRECTED_BAD)
	@cp -r rtl $(DIRECTED_BAD)/rtl
	@patch -p1 --batch --forward --quiet -d $(DIRECTED_BAD) -i $(CURDIR)/tests/directed/bad_end_pass.patch \
	  || { echo "tests/directed/bad_end_pass.patch does not apply"; exit 1; }

directed-bad: directed-cases directed-bad-copy
	@test -f $(DIRECTED_BAD)/rtl/grep_engine.sv || { echo "directed-bad: no patched copy in $(DIRECTED_BAD)"; exit 1; }
	@log=$(DIRECTED_BAD)/held_end.log; \
	$(call directed_run,$(DIRECTED_BAD),held_end,$$log); \
	if $(call directed_passed,held_end,$$log); then \
	  echo "directed-bad: held_end passed with tests/directed/bad_end_pass.patch"; exit 1; \
	elif grep -q "^DIRECTED FAIL held_end: block 1 byte [0-9]*: decoded" $$log; then \
	  echo "directed-bad: the checker refused tests/directed/bad_end_pass.patch, as it must:"; \
	  grep -m 1 "^DIRECTED FAIL" $$log | sed 's/^/  /'; \
	else \
	  echo "directed-bad: held_end failed for another reason, see $$log"; exit 1; \
	fi
