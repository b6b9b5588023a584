# power by case and rail on the final netlist, with the simulator's activity
# runs (sim_activity) and OPENROAD from tools/tools.mk

POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_DEF ?= $(FINAL_DEF)
POWER_LAYOUT_DIR ?= $(LAYOUT_DIR)
POWER_BENCH_FILES ?= $(BENCH_FILES)
POWER_LIMITS ?= signoff/$(TOP).limits.toml
POWER_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_CORNERS := ss tt ff
POWER_WINDOWS := peak average idle

# sign-off's power over the peak window, as the last recording run left it
POWER_SIGNOFF_PEAK_MW := $(shell awk -F, '$$1 == "$(TOP)" && $$2 == "power_mw" { printf "%.1f", $$3 }' runs/signoff.csv)

CLEAN_DIRS += $(POWER_DIR)

# The final layout is read here and never rebuilt. The stamp holds its
# checksums, so that a new layout reruns every step. As with the layout's
# stamps, each writer compares through a file of its own.
$(POWER_DIR)/layout.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	sha256sum $(POWER_NETLIST) $(POWER_DEF) $(call power_spef,ss) $(call power_spef,ff) > $$new \
	  || { rm -f $$new; echo "power: FAIL: the final layout is not built, see the files named above"; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi

# The kit ships RVT models only, so the LVT and SLVT twins are made by renaming.
$(POWER_DIR)/cells/asap7_%.v:
	@mkdir -p $(@D)
	sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g" $(POWER_CELL_MODELS)/asap7sc7p5t_*.v $(POWER_CELL_MODELS)/empty.v > $@.$$$$.tmp \
	  && mv $@.$$$$.tmp $@ || { echo "power: FAIL: cannot write $@ from $(POWER_CELL_MODELS)"; exit 1; }

$(POWER_DIR)/files.f: $(POWER_DIR)/layout.inputs $(POWER_BENCH_FILES) tests/power/power_activity.sv \
  $(POWER_DIR)/cells/asap7_L.v $(POWER_DIR)/cells/asap7_SL.v
	printf '%s\n' $(sort $(wildcard $(POWER_CELL_MODELS)/asap7sc7p5t_*.v)) $(POWER_CELL_MODELS)/empty.v \
	  $(POWER_DIR)/cells/asap7_L.v $(POWER_DIR)/cells/asap7_SL.v rtl/grep_engine_pkg.sv $(POWER_NETLIST) \
	  $(POWER_BENCH_FILES) tests/power/power_activity.sv > $@

# $(call power_sim,NAME,FROM PS,PLUSARGS) runs the workload on the netlist and
# records the activity of the design from FROM to the end of the run
define power_sim
	$(call sim_activity,$(BENCH_TOP) power_activity,$(POWER_DIR)/$(1).saif.tmp,$(BENCH_TOP).dut,$(2)) \
	  -f $(POWER_DIR)/files.f +test=workload +period_ns=1 $(3) > $(POWER_DIR)/$(1).log 2>&1 \
	  || { status=$$?; tail -n 20 $(POWER_DIR)/$(1).log; \
	    echo "power: FAIL: the workload run for $(1) ended with exit $$status, see $(POWER_DIR)/$(1).log"; exit 1; }
endef

# whole run: it passes, and its figures and events bound the windows
$(POWER_DIR)/whole.saif: $(POWER_DIR)/files.f
	$(call power_sim,whole,0)
	mv $@.tmp $@

# the windows are rewritten only when they change, to keep the runs that read them
$(POWER_DIR)/windows.txt: $(POWER_DIR)/whole.saif scripts/power_table.py
	@new=$@.$$$$.new; \
	python3 scripts/power_table.py windows $(POWER_DIR)/whole.log $$new || exit 1; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
	@grep -v '^#' $@ || { echo "power: FAIL: $@ holds no window"; exit 1; }

# one run a window, stopped at its end and checked against the whole run
window_bound = $(shell awk '$$1 == "$(1)" {print $$$(2)}' $(POWER_DIR)/windows.txt)
window_from_ps = $(shell awk '$$1 == "$(1)" {printf "%d", $$2 * 1000 + 0.5}' $(POWER_DIR)/windows.txt)

$(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_WINDOWS))): $(POWER_DIR)/%.saif: $(POWER_DIR)/windows.txt $(POWER_DIR)/files.f
	$(call power_sim,$*,$(call window_from_ps,$*),+activity_stop_ns=$(call window_bound,$*,3))
	python3 scripts/power_table.py same-run $(POWER_DIR)/whole.log $(POWER_DIR)/$*.log
	mv $@.tmp $@

# One timer session for each corner and mode. The typical corner reads the
# slow corner's parasitics, since the kit has one set of extraction rules.
power_corner_libs = $(subst _SS_,_$(call power_upper,$(1))_,$(SLOW_LIBS))
power_upper = $(if $(filter tt,$(1)),TT,$(if $(filter ff,$(1)),FF,SS))
power_spef = $(POWER_LAYOUT_DIR)/7_final.$(if $(filter tt,$(1)),ss,$(1)).spef
power_cases_func = $(foreach window,$(POWER_WINDOWS),$(window):$(POWER_DIR)/$(window).saif:$(call window_bound,$(window),2):$(call window_bound,$(window),3))
power_cases_lanes_off = off:$(POWER_DIR)/idle.saif:$(call window_bound,idle,2):$(call window_bound,idle,3)

POWER_SESSIONS := $(foreach corner,$(POWER_CORNERS),$(corner).func $(corner).lanes_off)

$(POWER_DIR)/reports/%.log: $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_WINDOWS))) scripts/power_modes.tcl \
  $(POWER_DIR)/layout.inputs $(SDC_FILES)
	@mkdir -p $(@D)
	POWER_CORNER=$(basename $*) POWER_LIBS='$(call power_corner_libs,$(basename $*))' POWER_NETLIST=$(POWER_NETLIST) \
	  POWER_SPEF=$(call power_spef,$(basename $*)) POWER_SDC=constraints/$(subst .,,$(suffix $*)).sdc \
	  POWER_SCOPE=$(BENCH_TOP)/dut POWER_CASES='$(power_cases_$(subst .,,$(suffix $*)))' POWER_REPORT_DIR=$(@D) \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/power_modes.tcl > $@.run 2>&1 \
	  && mv $@.run $@ || { grep -v STA-1212 $@.run | tail -n 20; echo "power: FAIL: the $* timing session failed, see $@.run"; exit 1; }

POWER_REPORTS = $(foreach corner,$(POWER_CORNERS),$(foreach case,$(POWER_WINDOWS) off,$(POWER_DIR)/reports/$(corner).$(case).rpt))

$(POWER_DIR)/power_table.rst: $(addprefix $(POWER_DIR)/reports/,$(addsuffix .log,$(POWER_SESSIONS))) \
  scripts/power_table.py $(POWER_LIMITS) $(POWER_DIR)/layout.inputs
	python3 scripts/power_table.py table $(POWER_REPORTS) --def $(POWER_DEF) --netlist $(POWER_NETLIST) \
	  --limits $(POWER_LIMITS) --windows $(POWER_DIR)/windows.txt --corners $(POWER_CORNERS) \
	  --signoff-peak-mw $(POWER_SIGNOFF_PEAK_MW) --output $@

power-modes: $(POWER_DIR)/power_table.rst

# $(call power_reasons,LOG) ends a failed parallel run of the stages with the
# reasons in its LOG. Make lets the other jobs finish after one fails, so
# their lines and make's own would otherwise follow the reason.
power_reasons = || { grep -h "^power\(_table\)\?: FAIL" $(1) \
  || echo "power: FAIL: make power-modes stopped without a reason, see $(1)"; exit 1; }

# The table step on two faulty copies of the typical peak report, which it
# must refuse for that fault: one without its design section, one with an
# instance's power raised by 1% of the design total. Then the parallel
# stages on a replay of this run in which the peak window's run fails: the
# last line must name that run.
POWER_BAD := $(POWER_DIR)/bad
POWER_REPLAY := $(POWER_BAD)/replay
power_replay = $(MAKE) --no-print-directory -j 3 power-modes POWER_DIR=$(POWER_REPLAY) \
  'sim_activity=sh tests/power/replay_run.sh $$(2)'

power-modes-bad: $(POWER_DIR)/power_table.rst tests/power/drop_design_section.awk tests/power/raise_instance.awk \
  tests/power/spare_switching.awk tests/power/replay_run.sh
	@rm -rf $(POWER_BAD)
	@for fault in drop_design_section raise_instance spare_switching; do \
	  case $$fault in \
	    drop_design_section) reason="tt.peak.rpt: no 'design' section" ;; \
	    raise_instance) reason="tt.peak.rpt: total power of the instances adds to" ;; \
	    spare_switching) reason="tt.peak.rpt: spare .* draws" ;; \
	  esac; \
	  mkdir -p $(POWER_BAD)/$$fault && cp $(POWER_REPORTS) $(POWER_BAD)/$$fault/ \
	    || { echo "power-modes-bad: FAIL: cannot copy the reports of $(POWER_DIR)/reports"; exit 1; }; \
	  awk -f tests/power/$$fault.awk $(POWER_DIR)/reports/tt.peak.rpt > $(POWER_BAD)/$$fault/tt.peak.rpt \
	    || { echo "power-modes-bad: FAIL: tests/power/$$fault.awk stopped on $(POWER_DIR)/reports/tt.peak.rpt"; exit 1; }; \
	  if cmp -s $(POWER_DIR)/reports/tt.peak.rpt $(POWER_BAD)/$$fault/tt.peak.rpt; then \
	    echo "power-modes-bad: FAIL: tests/power/$$fault.awk changed nothing"; exit 1; fi; \
	  if python3 scripts/power_table.py table $(addprefix $(POWER_BAD)/$$fault/,$(notdir $(POWER_REPORTS))) \
	    --def $(POWER_DEF) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) --windows $(POWER_DIR)/windows.txt \
	    --corners $(POWER_CORNERS) --signoff-peak-mw $(POWER_SIGNOFF_PEAK_MW) --output $(POWER_BAD)/$$fault/table.rst \
	    > $(POWER_BAD)/$$fault.log 2>&1; then \
	    echo "power-modes-bad: FAIL: the table step passed tests/power/$$fault.awk"; exit 1; \
	  elif grep -q "^power_table: FAIL: .*/$$fault/$$reason" $(POWER_BAD)/$$fault.log; then \
	    echo "the table step refused tests/power/$$fault.awk, as it must:"; cat $(POWER_BAD)/$$fault.log; \
	  else \
	    echo "power-modes-bad: FAIL: the table step refused tests/power/$$fault.awk for another reason than" \
	      "'$$reason', see $(POWER_BAD)/$$fault.log"; exit 1; \
	  fi; \
	done
	@mkdir -p $(POWER_REPLAY); log=$(POWER_BAD)/replay.log; \
	if ( POWER_REPLAY_FROM=$(POWER_DIR) POWER_REPLAY_FAIL=peak $(power_replay) 2>&1 | tee $(POWER_REPLAY)/parallel.log \
	  $(call power_reasons,$(POWER_REPLAY)/parallel.log) ) > $$log 2>&1; then \
	  echo "power-modes-bad: FAIL: the parallel stages passed a failed peak run"; exit 1; \
	elif tail -n 1 $$log | grep -q "^power: FAIL: the workload run for peak ended with exit 1, "; then \
	  echo "the parallel stages named the failed peak run last, as they must:"; tail -n 1 $$log | sed 's/^/  /'; \
	  echo "power-modes-bad: all four faulty inputs refused"; \
	else \
	  echo "power-modes-bad: FAIL: the parallel stages did not name the failed peak run last, see $$log"; exit 1; \
	fi

# VDD power by unit and kind from two of the reports above, the lanes-off
# case first: the register table, the SAIF and the load enable estimate
# belong to the first report's window.
POWER_UNITS_REPORTS ?= $(POWER_DIR)/reports/tt.off.rpt $(POWER_DIR)/reports/tt.peak.rpt
POWER_UNITS_SAIF ?= $(POWER_DIR)/idle.saif
POWER_UNITS_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
POWER_UNITS_SETS ?= din_input=u_din:in_data,in_keep,in_tid,in_last \
  din_output=u_din:sum_beat_data,lane_beat_bytes,lane_beat_last,lane_beat_first \
  probe=u_probe:trigram,read_and pass_south=u_pt:south_stage pass_north=u_pt:pt_out
POWER_UNITS_ENABLES ?= din_input,din_output,probe

# $(call power_units,REPORTS,OUTPUT)
power_units = python3 scripts/power_units.py $(1) --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
  --lef $(POWER_UNITS_LEFS) --rtl rtl/$(TOP).sv --upf upf/$(TOP).upf --saif $(POWER_UNITS_SAIF) \
  --scope $(BENCH_TOP)/dut $(addprefix --set ,$(POWER_UNITS_SETS)) --enable $(POWER_UNITS_ENABLES) --output $(2)

# the reports come from make power-modes, which this never starts
power_units_inputs = for input in $(POWER_UNITS_REPORTS) $(POWER_UNITS_SAIF); do \
  test -f $$input || { echo "power_units: FAIL: $$input is missing, make power-modes builds it"; exit 1; }; done

power-units: scripts/power_units.py
	@$(power_units_inputs)
	$(call power_units,$(POWER_UNITS_REPORTS),$(POWER_DIR)/power_units.rst)

# The script on two faulty copies of the first report, which it must refuse:
# one without the line of an input flop, which the netlist still holds (or,
# if that flop draws enough, the totals), one with that line's first figure
# mangled.
POWER_UNITS_BAD := $(POWER_DIR)/units_bad
POWER_UNITS_FLOP := u_din.in_data[0]$$

power-units-bad: scripts/power_units.py
	@$(power_units_inputs)
	@rm -rf $(POWER_UNITS_BAD)
	@report=$(firstword $(POWER_UNITS_REPORTS)); name=$$(basename $$report); \
	for fault in drop mangle; do \
	  case $$fault in \
	    drop) edit='{ name = $$5; gsub(/\\/, "", name) } index(name, flop) != 1'; \
	      reason="$$name: (instance \S+ of the netlist has no line in the report|\w+ power of the instances adds to)" ;; \
	    mangle) edit='{ name = $$5; gsub(/\\/, "", name) } index(name, flop) == 1 { $$1 = "1.0.0e-06" } { print }'; \
	      reason="$$name:[0-9]+: '1\.0\.0e-06 .*' does not parse" ;; \
	  esac; \
	  mkdir -p $(POWER_UNITS_BAD)/$$fault && awk -v flop='$(POWER_UNITS_FLOP)' "$$edit" $$report > $(POWER_UNITS_BAD)/$$fault/$$name \
	    || { echo "power-units-bad: FAIL: cannot write the $$fault copy of $$report"; exit 1; }; \
	  if cmp -s $$report $(POWER_UNITS_BAD)/$$fault/$$name; then \
	    echo "power-units-bad: FAIL: the $$fault edit changed nothing in $$report"; exit 1; fi; \
	  if $(call power_units,$(POWER_UNITS_BAD)/$$fault/$$name,$(POWER_UNITS_BAD)/$$fault/power_units.rst) \
	    > $(POWER_UNITS_BAD)/$$fault.log 2>&1; then \
	    echo "power-units-bad: FAIL: the script passed the $$fault copy of $$report"; exit 1; \
	  elif grep -Eq "^power_units: FAIL: .*/$$fault/$$reason" $(POWER_UNITS_BAD)/$$fault.log; then \
	    echo "the script refused the $$fault copy, as it must:"; grep "^power_units: FAIL" $(POWER_UNITS_BAD)/$$fault.log; \
	  else \
	    echo "power-units-bad: FAIL: the script refused the $$fault copy for another reason, see $(POWER_UNITS_BAD)/$$fault.log"; exit 1; \
	  fi; \
	done; \
	echo "power-units-bad: both faulty copies refused"

.PHONY: power-modes power-modes-bad power-units power-units-bad
