#!/bin/bash
# Scan shift simulation of one level

set -euo pipefail

level=${1:-}
case "$level" in
  saa|saa_front|saa_bank|saa_eco|saa_bank_eco) ;;
  *) echo "usage: scripts/scan_flush.sh saa|saa_front|saa_bank|saa_eco|saa_bank_eco"; exit 2 ;;
esac

# An ECO level is its design's ECO revision: the ECO top and bank build
# folders, with the front that both revisions share.
design=${level%_eco}
top_dir=saa
bank_dir=saa_bank
if [ "$design" != "$level" ]; then
  top_dir=saa_eco
  bank_dir=saa_bank_eco
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
: "${FLOW_HOME:?must point at OpenROAD-flow-scripts}"
build=${BUILD:-build}
work=$build/checks/scan_$level
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "scan_flush: FAIL, $*" >&2
  exit 1
}
trap 'echo "scan_flush: FAIL, line $LINENO stopped with status $?" >&2' ERR

# Read the chain counts from saa_pkg
package_count() {
  local value
  value=$(sed -n "s/^ *localparam int $1 = \([0-9][0-9]*\);.*/\1/p" rtl/saa_pkg.sv)
  [ -n "$value" ] || fail "rtl/saa_pkg.sv has no $1"
  echo "$value"
}
front_chains=$(package_count FRONT_CHAINS)
banks=$(package_count BANKS)
bank_chains=$(package_count BANK_CHAINS)
top_core_chains=$(package_count TOP_CORE_CHAINS)
top_reg_chains=$(package_count TOP_REG_CHAINS)
top_first=$((front_chains + banks * bank_chains))
top_chains=$((top_first + top_core_chains + top_reg_chains))

# Take a level's final netlist, or write the placed one when no final one exists
netlist_of() {
  local name=$1
  if [ -f "$build/$name/6_final.v" ]; then
    echo "scan_flush: $name from its final netlist $build/$name/6_final.v" >&2
    if [ "$build/$name/scan_chains.txt" -nt "$build/$name/6_final.v" ]; then
      echo "scan_flush: note, $build/$name/scan_chains.txt is newer than the final netlist" >&2
    fi
    echo "$build/$name/6_final.v"
    return
  fi
  [ -f "$build/$name/3_place.odb" ] || fail "$name has neither $build/$name/6_final.v nor $build/$name/3_place.odb"
  echo "scan_flush: $name has no final netlist, so its placed netlist is written from $build/$name/3_place.odb" >&2
  openroad -no_init -threads 1 -exit /dev/stdin > "$work/${name}_placed.log" 2>&1 <<EOF || fail "openroad could not write the placed netlist of $name (see $work/${name}_placed.log)"
read_db $build/$name/3_place.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/${name}_placed.v
EOF
  echo "$work/${name}_placed.v"
}

# Check that the netlist has as many scan ports as saa_pkg gives
check_ports() {
  local name=$1 netlist=$2 expected=$3 width
  width=$(sed -n 's/^ *input \[\([0-9][0-9]*\):0\] scan_in;/\1/p' "$netlist" | head -1)
  [ -n "$width" ] || fail "$netlist has no scan_in bus"
  [ $((width + 1)) -eq "$expected" ] || fail "$name has $((width + 1)) scan inputs, saa_pkg gives $expected"
}

# Copy a level's chain lengths into the testbench's list, renumbered from first
add_chains() {
  local name=$1 first=$2 expected=$3 rows
  local table=$build/$name/scan_chains.txt
  [ -f "$table" ] || fail "$table is missing"
  rows=$(grep -vc '^#' "$table" || true)
  [ "$rows" -eq "$expected" ] || fail "$table lists $rows chains, saa_pkg gives $expected"
  awk -v first="$first" '!/^#/ { print $1 + first, $3, ($4 == "yes") }' "$table" >> "$work/chains.txt"
}

case $design in
  saa_front)
    chains=$front_chains
    netlists=$(netlist_of saa_front) || exit 1
    check_ports saa_front "$netlists" "$chains"
    add_chains saa_front 0 "$chains"
    ;;
  saa_bank)
    chains=$bank_chains
    netlists=$(netlist_of $bank_dir) || exit 1
    check_ports $bank_dir "$netlists" "$chains"
    add_chains $bank_dir 0 "$chains"
    ;;
  saa)
    # Simulate the partitions' own netlists inside the top, so that every
    # chain is flushed from the top's pins, the pass-through wiring included.
    chains=$top_chains
    top_netlist=$(netlist_of $top_dir) || exit 1
    front_netlist=$(netlist_of saa_front) || exit 1
    bank_netlist=$(netlist_of $bank_dir) || exit 1
    netlists="$top_netlist $front_netlist $bank_netlist"
    check_ports $top_dir "$top_netlist" "$chains"
    check_ports saa_front "$front_netlist" "$front_chains"
    check_ports $bank_dir "$bank_netlist" "$bank_chains"
    add_chains saa_front 0 "$front_chains"
    for ((bank = 0; bank < banks; bank++)); do
      add_chains $bank_dir $((front_chains + bank * bank_chains)) "$bank_chains"
    done

    # The top's own table already carries the top's chain numbers
    add_chains $top_dir 0 $((top_core_chains + top_reg_chains))
    ;;
esac
echo "scan_flush: $level has $chains chains"

# Build the cell models from the Liberty functions, which every corner shares
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L R SL; do
  for group in AO OA SIMPLE; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "$lib is missing"
done
echo "scan_flush: writing cell models from ${#libs[@]} Liberty files"
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_data_latch ${libs[*]}; write_verilog -noattr $work/cells.v" \
  > /dev/null || fail "yosys could not model the cells (see $work/models.log)"

# read_liberty leaves out the clock gates, whose Liberty is a state table, so
# each gate name gets the hand-written model.
for lib in "${libs[@]}"; do
  zcat -f "$lib" | sed -n 's/^ *cell (\(ICG[^)]*\)).*/\1/p'
done | sort -u | while read -r gate; do
  echo "module $gate (input CLK, input ENA, input SE, output GCLK);"
  echo "  asap7_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done > "$work/clock_gates.v"
[ -s "$work/clock_gates.v" ] || fail "the Liberty files name no clock gate"

# Compile
echo "scan_flush: compiling $netlists with Icarus Verilog"
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$work/scan.vvp" -s scan_flush_tb \
    -Pscan_flush_tb.LEVEL=\""$design"\" -Pscan_flush_tb.CHAINS="$chains" \
    -Pscan_flush_tb.CHAIN_FILE=\""$work/chains.txt"\" \
    "$work/cells.v" "$work/clock_gates.v" tests/scan/asap7_icg.v models/fakeregfile_*.v \
    $netlists tests/scan/scan_flush_tb.sv > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "Icarus could not compile $level"
fi
grep -i "sorry" "$work/compile.log" | sed 's/^/scan_flush: icarus: /' || true

# Shift, with the progress lines shown as they come
echo "scan_flush: shifting"
set +e
timeout 3600 vvp -n "$work/scan.vvp" 2>&1 | tee "$work/simulate.log" | grep --line-buffered -E '^(scan|SCAN)'
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status"

# Every chain must have its own passing line
passed=$(grep -c '^SCAN chain [0-9]* PASS' "$work/simulate.log" || true)
if grep -q '^SCAN PASS' "$work/simulate.log" && [ "$passed" -eq "$chains" ]; then
  echo "scan_flush: PASS, $passed of $chains chains of $level"
  exit 0
fi
fail "$passed of $chains chains of $level shifted correctly"
