#!/bin/bash
# Reset assertion check of the whole design

set -euo pipefail

# arguments name another source tree and its design description
repo=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$repo}" && pwd)
design=${2:-design.json}
work=${RESET_CHECK_WORK:-$repo/build/reset_check}/$(basename "$design" .json)
mkdir -p "$work"

# take the RTL in the order that the description gives it
files=$(cd "$source_root" && python3 -c '
import glob, json, os, sys
design = json.load(open(sys.argv[1]))
paths = []
for pattern in design["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit("%s names %s, which matches no file" % (sys.argv[1], pattern))
    paths += found
print(" ".join(os.path.abspath(p) for p in paths))
' "$design")
models="$repo/models/fakeregfile_128x64.v $repo/models/fakeregfile_64x64.v"

# flatten to gates, with the SRAMs as black boxes
echo "reset_check: synthesizing $(echo "$files" | wc -w) files of $design from $source_root to gates"
cat > "$work/gates.ys" <<SCRIPT
read_verilog -lib $models
read_slang $files --top saa
hierarchy -top saa
proc
flatten
memory
opt_clean
opt_dff
techmap
opt_clean
write_json $work/gates.json
SCRIPT
if ! TMPDIR=/tmp timeout 600 yosys -q -l "$work/yosys.log" "$work/gates.ys" > /dev/null 2>&1; then
  tail -20 "$work/yosys.log"
  echo "reset_check: FAIL, Yosys could not flatten the design"
  exit 1
fi

# check both copies of the core reset
python3 "$repo/scripts/reset_check.py" "$work/gates.json" --top saa \
  --reset core_reset_n --reset core_reset_reg_n \
  --macro fakeregfile_128x64 --macro fakeregfile_64x64
