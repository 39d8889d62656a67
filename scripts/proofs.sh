#!/bin/bash
# Proofs of the invariants behind the mutants of the sign-off's draws that no test can catch, in
# SymbiYosys with both clocks free: formal/survivors.sv on the whole unit, formal/capture.sv on
# the register port.
# Usage: scripts/proofs.sh OUTDIR [--patch FILE] [--task NAME]...
# Passes (exit 0) when each proof task passes and each reach task finds its state. Exits 1 when a
# proof finds a counterexample or a reach task does not find its state, and 2 when it cannot run
# (a tool or file missing, an error, a time-out or an undecided result).
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
shift
patch=""
tasks=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    --task) tasks+=("$2"); shift 2 ;;
    *) echo "proofs: unknown argument $1"; exit 2 ;;
  esac
done
if [ ${#tasks[@]} -eq 0 ]; then
  tasks=(prove reach_write_back reach_run_turn0 reach_run_turn1 reach_partial_issue reach_partial_handed
         reach_second_beat prove_capture reach_access_after_reset reach_blocked reach_different)
fi

for tool in yosys sby yosys-abc; do
  command -v $tool >/dev/null || { echo "proofs: $tool not found"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl "$out/src/"
if [ -n "$patch" ]; then
  patch -d "$out/src" -p1 < "$patch" || { echo "proofs: patch $patch does not apply"; exit 2; }
fi
cp formal/survivors.sv formal/survivors.sby formal/capture.sv formal/capture.sby formal/prep_port.ys "$out/"

# Flattened models of the unit and of the register port (or of their patched copies)
sources=$(grep -v '^//' rtl/files.f | sed 's|^|src/|' | tr '\n' ' ')
sed "s|@SOURCES@|$sources|" formal/prep.ys > "$out/prep.ys"
for script in prep prep_port; do
  ( cd "$out" && timeout 600 yosys -q -l $script.log $script.ys > /dev/null 2>&1 ) \
    || { tail -n 5 "$out/$script.log"; echo "proofs: $script.ys failed"; exit 2; }
done

verdict=0
for task in "${tasks[@]}"; do
  case $task in
    prove|reach_write_back|reach_run_turn*|reach_partial_*|reach_second_beat) proof=survivors ;;
    prove_capture|reach_access_after_reset|reach_blocked|reach_different) proof=capture ;;
    *) echo "proofs: unknown task $task"; exit 2 ;;
  esac
  start=$(date +%s)
  ( cd "$out" && timeout 900 sby -f $proof.sby "$task" > "$task.log" 2>&1 )
  status=$(awk '{print $1; exit}' "$out/${proof}_$task/status" 2>/dev/null)
  [ -n "$status" ] || status=NONE
  # A reach task fails when it finds a trace to its state
  case $task in
    prove*) want=PASS ;;
    *) want=FAIL ;;
  esac
  if [ "$status" = "$want" ]; then
    result=ok
  elif [ "$status" = PASS ] || [ "$status" = FAIL ]; then
    result=wrong
    [ $verdict -eq 2 ] || verdict=1
  else
    result="could not decide"
    verdict=2
  fi
  echo "$proof $task: $status, expected $want: $result ($(( $(date +%s) - start )) s)"
done

if [ $verdict -eq 0 ]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL"
fi
exit $verdict
