#!/usr/bin/env bash
# Usage: formal/run.sh [--z3]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
mkdir -p "$out" && out=$(cd "$out" && pwd)
tasks="prove cover bound_zero free_start free_spacing"
if [ "${1:-}" = "--z3" ]; then
  tasks="$tasks prove_z3"
fi

for tool in sby yosys yosys-smtbmc yices-smt2 z3; do
  command -v "$tool" >/dev/null || { echo "FORMAL FAIL: $tool not found"; exit 1; }
done

mkdir -p "$out"
cd "$root/formal"
failed=0

# RUN AND JUDGE EACH TASK
# The proof and the cover must pass. The three bad inputs must fail, and on the bound itself.
for task in $tasks; do
  timeout 3600 sby -f -d "$out/$task" ppm_fit_queue_bound.sby "$task" > "$out/$task.log" 2>&1
  code=$?
  log="$out/$task/logfile.txt"
  [ -f "$log" ] || log="$out/$task.log"
  case $task in
    prove|prove_z3)
      if [ $code -eq 0 ] && grep -q "successful proof by k-induction" "$log" && grep -q "DONE (PASS" "$log"; then
        verdict=pass
      else
        verdict=fail
      fi
      ;;
    cover)
      if [ $code -eq 0 ] && grep -q "DONE (PASS" "$log" && ! grep -q "unreached cover" "$log"; then
        verdict=pass
      else
        verdict=fail
      fi
      ;;
    *)
      if [ $code -eq 2 ] && grep -q "DONE (FAIL" "$log" && grep -q "failed assertion .*ppm_fit_queue_bound.sv" "$log"; then
        verdict="pass (fails as it must)"
      else
        verdict=fail
      fi
      ;;
  esac
  seconds=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .*(\([0-9]*\)).*/\1/p' "$log" | tail -1)
  echo "FORMAL $task: $verdict, sby exit $code, ${seconds:-?} s"
  grep -E "summary: +(failed assertion|successful|reached|unreached)|DONE" "$log" | sed 's/^/  /'
  case $verdict in
    fail) failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
echo "FORMAL PASS"
