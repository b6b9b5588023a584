#!/bin/sh
# check_sim.sh RUN BENCH DESIGN [PLUSARG...]
# DESIGN is "rtl" or a gate-level netlist. Passes only when the simulator
# exits 0 and the bench's last verdict line is CHECK PASS.
set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 RUN BENCH DESIGN [PLUSARG...]" >&2
  exit 2
fi
run=$1
bench=$2
design=$3
shift 3

fail() {
  echo "$run: FAIL: $*" >&2
  exit 1
}

[ -n "${SIM_4STATE:-}" ] || fail "no simulator command (SIM_4STATE is empty)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
check_dir=${CHECK_DIR:-build/checks}
out=$check_dir/$run
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# kit cell models: the kit ships RVT models only, so LVT and SLVT twins are
# made by renaming at run time, outside the repository
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$check_dir/cells
if [ "$design" != rtl ]; then
  [ -f "$design" ] || fail "netlist $design not found"
  [ -d "$kit" ] || fail "kit cell models not found in $kit"
  mkdir -p "$models" || fail "cannot make $models"
  for flavour in L SL; do
    if [ ! -s "$models/asap7_$flavour.v" ]; then
      # the checks run side by side in make signoff, so each writes a copy of its own
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit"/asap7sc7p5t_*.v "$kit/empty.v" > "$models/asap7_$flavour.v.$$" \
        && mv "$models/asap7_$flavour.v.$$" "$models/asap7_$flavour.v" \
        || fail "cannot write $models/asap7_$flavour.v from $kit"
    fi
  done
fi

# file list
list=$out/files.f
{
  echo "+incdir+tests/netlist"
  echo "+incdir+$out"
  for folder in ${INCLUDE_DIRS:-}; do
    [ -d "$folder" ] || fail "include folder $folder not found"
    echo "+incdir+$folder"
  done
  echo "${DESIGN_PACKAGE:-rtl/grep_engine_pkg.sv}"
  if [ "$design" = rtl ]; then
    for file in rtl/*.sv rtl/cells/*.sv; do
      case "$file" in
        */grep_engine_pkg.sv) ;;
        *) echo "$file" ;;
      esac
    done
    echo sim/asap7_cells.v
  else
    for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v" "$models/asap7_L.v" "$models/asap7_SL.v"; do
      echo "$file"
    done
    echo "$design"
  fi
  echo sim/fakeram_256x64.v
  echo sim/fakeram_256x128.v
  echo tests/netlist/case_memory.sv
  for file in ${EXTRA_FILES:-}; do
    [ -f "$file" ] || fail "$file not found"
    echo "$file"
  done
  echo "tests/netlist/$bench.sv"
} > "$list" || fail "cannot write $list"

# run
log=$out/sim.log
echo "$run: $bench on $design"
status=0
timeout "${SIM_TIMEOUT:-3600}" $SIM_4STATE "$bench" -f "$list" "$@" > "$log" 2>&1 || status=$?
grep -E "CHECK (PASS|FAIL)|error" "$log" | head -n 20 || true
[ "$status" -ne 124 ] || fail "no verdict within ${SIM_TIMEOUT:-3600} s, see $log"
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"
if grep -q "CHECK FAIL" "$log"; then
  fail "$(grep "CHECK FAIL" "$log" | head -n 1 | cut -c 1-200), see $log"
fi
verdict=$(grep -E "CHECK (PASS|FAIL)" "$log" | tail -n 1)
case "$verdict" in
  *"CHECK PASS"*) echo "$run: PASS" ;;
  *) fail "no verdict line in $log" ;;
esac
