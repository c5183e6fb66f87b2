#!/bin/bash
# Stage times and peak memory of a build, from the .time file that each flow
# stage writes beside its log ("LEVEL STAGE: SECONDS s, KILOBYTES kB")

set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/stage_times.sh BUILD"
  exit 2
fi
build=$1

status=0
count=0
printf "%-13s %-17s %9s %9s\n" level stage minutes GB
for level in saa_front saa_bank saa saa_bank_eco saa_eco; do
  for file in "$build/$level"/logs/*.time; do
    [ -e "$file" ] || continue
    line=$(cat "$file")
    if [[ $line =~ ^[a-z_]+( ECO)?\ ([A-Za-z0-9_]+):\ ([0-9.]+)\ s,\ ([0-9]+)\ kB$ ]]; then
      printf "%-13s %-17s %9.1f %9.1f\n" "$level" "${BASH_REMATCH[2]}" \
        "$(echo "${BASH_REMATCH[3]} / 60" | bc -l)" "$(echo "${BASH_REMATCH[4]} / 1048576" | bc -l)"
      count=$((count + 1))
    else
      echo "stage_times: unparsed line in $file: $line"
      status=1
    fi
  done
done
if [ "$count" -eq 0 ]; then
  echo "stage_times: no stage times under $build"
  status=1
fi
exit $status
