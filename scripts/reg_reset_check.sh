#!/bin/bash
# Core reset check of the register unit

set -euo pipefail

# an argument names another source tree with rtl/
repo=$(cd "$(dirname "$0")/.." && pwd)
[ -d "${1:-$repo}" ] || { echo "reg_reset_check: FAIL, no source tree at $1"; exit 1; }
source_root=$(cd "${1:-$repo}" && pwd)
work=${REG_RESET_WORK:-$repo/build/reg_reset_check}
mkdir -p "$work"
export TMPDIR=/tmp

files="$source_root/rtl/saa_pkg.sv $source_root/rtl/lib/saa_sync.sv $source_root/rtl/top/saa_reg_core.sv"
for file in $files "$repo/tests/reset/reg_reset_sim.py"; do
  [ -f "$file" ] || { echo "reg_reset_check: FAIL, $file is missing"; exit 1; }
done

# Flatten the unit to single-bit gates and plain flops. opt -mux_undef
# resolves the undefined branches of case statements as synthesis does, so
# that no x reaches the simulation.
echo "reg_reset_check: synthesizing saa_reg_core from $source_root with Yosys"
rm -f "$work/saa_reg_core.json" "$work/trace.txt"
cat > "$work/gates.ys" <<SCRIPT
read_slang $files --top saa_reg_core
hierarchy -top saa_reg_core
proc
flatten
opt
techmap
opt -mux_undef
dffunmap
opt_clean
write_json $work/saa_reg_core.json
SCRIPT
if ! timeout 120 yosys -q -l "$work/synth.log" -s "$work/gates.ys" > /dev/null 2>&1; then
  tail -n 20 "$work/synth.log"
  echo "reg_reset_check: FAIL, Yosys could not synthesize saa_reg_core"
  exit 1
fi

# simulate every reset edge against the accesses
echo "reg_reset_check: simulating"
status=0
timeout 300 python3 -u "$repo/tests/reset/reg_reset_sim.py" \
  --netlist "$work/saa_reg_core.json" --trace "$work/trace.txt" \
  | tee "$work/simulate.log" || status=$?
if [ "$status" -ne 0 ] && ! grep -q "^reg_reset_check: FAIL" "$work/simulate.log"; then
  echo "reg_reset_check: FAIL, the simulation did not finish (status $status)"
fi
exit "$status"
