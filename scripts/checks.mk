# own checks on the netlists and the final layout; the simulator command
# (SIM_4STATE) and OPENROAD come from tools/tools.mk

CHECK_DIR ?= build/checks
SYNTH_NETLIST ?= build/syn/grep_engine.synth.v
FINAL_NETLIST ?= build/pnr/7_final.v
FINAL_DEF ?= build/pnr/7_final.def
SCAN_REPORT ?= build/pnr/scan_chains.txt
BIST_SIGNATURES ?= tests/cases/bist/signature.hex
ISOLATION_CASE ?= tests/cases/small

# the checks judge the final netlist unless told otherwise
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_LAYOUT ?= $(FINAL_DEF)
ISOLATION_DEF ?= $(FINAL_DEF)
ISOLATION_EXTRA ?=
RUN_TAG ?=

OPENROAD ?= openroad
PYTHON ?= python3
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

check_sim = SIM_4STATE='$(SIM_4STATE)' CHECK_DIR=$(CHECK_DIR) scripts/check_sim.sh

check-scan:
	$(check_sim) scan$(RUN_TAG) scan_shift_tb $(CHECK_NETLIST) +scan_report=$(SCAN_REPORT)

check-xprop:
	$(check_sim) xprop-rtl$(RUN_TAG) xprop_tb rtl
	$(check_sim) xprop-netlist$(RUN_TAG) xprop_tb $(CHECK_NETLIST)

# PD_LANE is read from the final layout's group when ISOLATION_DEF names one.
# The domain's cells run as switched variants in a generated copy of the
# netlist, beside a second copy that keeps its rail as the reference.
isolation_domain = $(CHECK_DIR)/isolation$(RUN_TAG)-domain

check-isolation:
	@mkdir -p $(isolation_domain)
	$(PYTHON) scripts/lane_domain.py $(CHECK_NETLIST) $(isolation_domain)/lane_power.svh \
	  --models $(CELL_MODELS) $(if $(ISOLATION_DEF),--def $(ISOLATION_DEF)) $(if $(ISOLATION_EXTRA),--extra $(ISOLATION_EXTRA))
	INCLUDE_DIRS=$(isolation_domain) EXTRA_FILES=$(isolation_domain)/rail_on.v \
	  $(check_sim) isolation$(RUN_TAG) isolation_tb $(isolation_domain)/lane_power.v +case=$(ISOLATION_CASE)

check-isolation-rtl:
	@mkdir -p $(CHECK_DIR)/isolation-rtl-domain
	$(PYTHON) scripts/lane_domain.py rtl $(CHECK_DIR)/isolation-rtl-domain/lane_power.svh
	INCLUDE_DIRS=$(CHECK_DIR)/isolation-rtl-domain $(check_sim) isolation-rtl isolation_tb rtl +case=$(ISOLATION_CASE)

check-bist:
	$(check_sim) bist$(RUN_TAG) bist_tb $(CHECK_NETLIST) +signature=$(BIST_SIGNATURES)

check-utilization:
	CHECK_DEF=$(CHECK_LAYOUT) $(OPENROAD) -exit scripts/utilization.tcl

check-vt:
	CHECK_DEF=$(CHECK_LAYOUT) $(OPENROAD) -exit scripts/vt_share.tcl

checks: check-scan check-xprop check-isolation check-bist check-utilization check-vt

# Each check once on its bad input from tests/bad, where it must fail. The
# isolation case takes the lane clamps of lane 0 into the switched domain.
# The simulations run on BAD_NETLIST, which must be a stitched netlist for
# the scan case, and BIST runs on the RTL.
BAD_NETLIST ?= $(CHECK_NETLIST)
# A bad input must fail on the check's own verdict, not on a missing file.
expect_failure = mkdir -p $(CHECK_DIR); log=$(CHECK_DIR)/$(1)-bad.txt; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) RUN_TAG=-bad $(2) > $$log 2>&1; then \
	  echo "$(1) passed on a bad input"; exit 1; \
	elif grep -q -E "CHECK FAIL|utilization: FAIL, |vt share: FAIL, SLVT" $$log; then \
	  echo "$(1) failed on its bad input, as it must:"; grep -m 3 -E "CHECK FAIL|: FAIL|%" $$log; \
	else echo "$(1) could not run, see $$log"; exit 1; fi

check-bad:
	@$(call expect_failure,check-scan,CHECK_NETLIST=$(BAD_NETLIST) SCAN_REPORT=tests/bad/scan_chains.txt)
	@$(call expect_failure,check-xprop,CHECK_NETLIST=tests/bad/xprop_unreset_pready.v)
	@$(call expect_failure,check-bist,CHECK_NETLIST=rtl BIST_SIGNATURES=tests/bad/bist_signature.hex)
	@$(call expect_failure,check-isolation,CHECK_NETLIST=$(BAD_NETLIST) ISOLATION_DEF= ISOLATION_EXTRA=tests/bad/isolation_domain.txt)
	@$(call expect_failure,check-utilization,CHECK_LAYOUT=tests/bad/sparse_layout.def)
	@$(call expect_failure,check-vt,CHECK_LAYOUT=tests/bad/sparse_layout.def)

.PHONY: check-scan check-xprop check-isolation check-isolation-rtl check-bist check-utilization check-vt checks check-bad
