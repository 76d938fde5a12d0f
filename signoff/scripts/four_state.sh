#!/bin/bash
# Four-state Icarus run of a dce netlist with the project's macro models
set -uo pipefail

netlist=${1:-build/flow/6_final.v}
work=${2:-build/checks/four_state}
limit=${FOUR_STATE_TIMEOUT:-600}
scripts=$(dirname "$(readlink -f "$0")")

fail() {
  echo "four state could not run: $1"
  echo "FOUR STATE FAIL"
  exit 2
}

for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist is missing"
mkdir -p "$work"
rm -f "$work/cells.v" "$work/four_state.vvp" "$work/sim.log"
start=$SECONDS

# models and build
python3 "$scripts/cell_models.py" "$netlist" "$work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "no cell models, see $work/cells.log"
timeout "$limit" iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
  "$work/cells.v" "$netlist" "$scripts/four_state_tb.sv" > "$work/build.log" 2>&1 \
  || fail "iverilog failed, see $work/build.log: $(grep -m3 -i error "$work/build.log" | tr '\n' ' ')"

# run
timeout "$limit" vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "^FOUR STATE" "$work/sim.log" | head -40
echo "four state: $((SECONDS - start)) s to build and run, log in $work"
if [ $status -eq 0 ] && grep -qx "FOUR STATE PASS" "$work/sim.log" && ! grep -q "FOUR STATE FAIL" "$work/sim.log"; then
  echo "FOUR STATE PASS"
  exit 0
fi
[ $status -eq 124 ] && echo "four state: vvp timed out after $limit s"
echo "FOUR STATE FAIL"
exit 1
