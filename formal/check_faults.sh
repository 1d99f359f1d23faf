#!/bin/bash
# ----------------------------------------------------------------------------
# check_faults.sh  Runs the accumulator proof on each deliberate fault
# ----------------------------------------------------------------------------
# Every patch in faults/ must make the proof fail. Usage: check_faults.sh [work folder]
set -u
formal=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$formal")
work=${1:-$root/build/formal_faults}
status=0
found=0

for fault in "$formal"/faults/*.patch; do
  [ -e "$fault" ] || continue
  found=1
  name=$(basename "$fault" .patch)
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl" "$copy/formal"
  cp "$root/rtl/bfr_phase_acc.sv" "$copy/rtl/"
  cp "$formal/bfr_phase_acc.sby" "$formal/bfr_phase_acc_props.sv" "$copy/formal/"
  if ! patch -s -d "$copy" -p1 < "$fault"; then
    echo "FAULT $name: patch does not apply"
    status=1
    continue
  fi
  (cd "$copy/formal" && sby -f bfr_phase_acc.sby prove > "$copy/sby.log" 2>&1)
  if grep -q "DONE (FAIL" "$copy/sby.log"; then
    echo "FAULT $name: detected"
  else
    echo "FAULT $name: NOT detected"
    status=1
  fi
done

if [ "$found" -eq 0 ]; then
  echo "no fault patches found"
  status=1
fi
exit $status
