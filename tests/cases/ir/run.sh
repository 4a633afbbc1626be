#!/bin/sh
# IR budget self-test

cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/ir
out=${OUT:-build/reports/test_ir}
mkdir -p "$out"
failed=0

# Judge one set of runs
# $1 name, $2 top shift run, $3 expected outcome (pass, or a line that the script must print), then any
# further options
budget() {
  name=$1
  top_shift=$2
  expected=$3
  shift 3
  python3 scripts/ir_budget.py --partition-func $cases/partition_func.json --top-func $cases/top_func.json \
    --partition-shift $cases/partition_shift.json --top-shift "$top_shift" "$@" > "$out/$name.log" 2>&1
  status=$?
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } \
     || { [ "$expected" != pass ] && [ $status -ne 0 ] && grep -q "$expected" "$out/$name.log"; }; then
    echo "ok    $name: exit $status, $(tail -1 "$out/$name.log")"
  else
    echo "wrong $name: expected $expected, exit $status, log in $out/$name.log"
    failed=1
  fi
}

budget clean $cases/top_shift.json pass
budget shift_high $cases/top_shift_high.json "^shift VDD top: 5 x 0.3000 .*FAIL"
budget wrong_run $cases/top_shift_wrong_run.json "is not a run of the workload test=shift"
budget no_drop $cases/top_shift_no_drop.json "so the drop is not known"
budget missing $cases/absent.json "cannot use top shift: cannot read"

# Judge the top's shift drop by its solved slots
# The top's shift run here fails the five-slot bound, so the good case passes only on its slots.
slotted=$cases/top_shift_slotted.json
budget slots $slotted pass --top-shift-slots $cases/slots.tsv
budget slots_missing $slotted "has no slot 3 of VSS" --top-shift-slots $cases/slots_missing.tsv
budget slots_high $slotted "^shift VDD top: slot 4 at u_cell .* 1.3000 %.*FAIL" \
  --top-shift-slots $cases/slots_high.tsv
budget slots_other_database $slotted "was solved on another database" \
  --top-shift-slots $cases/slots_other_database.tsv
budget slots_absent $slotted "cannot use the slots: cannot read" --top-shift-slots $cases/absent.tsv
budget bound_high $slotted "^shift VDD top: 5 x 0.3000 .*FAIL"

# Check the clean case's sums
if grep -q "^func VDD: 1.25 x (0.1200 + 0.8000) .* 1.1500 %" "$out/clean.log" \
   && grep -q "^shift VSS: 1.25 x 5 x (0.0230 + 0.0600) .* 0.5187 %" "$out/clean.log"; then
  echo "ok    clean: func VDD 1.1500 %, shift VSS 0.5187 %"
else
  echo "wrong clean: sums differ, see $out/clean.log"
  failed=1
fi
if grep -q "^shift VDD: 1.25 x (5 x 0.0230 + 0.9000) .* PASS" "$out/slots.log" \
   && ! grep -q "^shift VDD top: 5 x" "$out/slots.log"; then
  echo "ok    slots: the worst slot replaces the five-slot bound"
else
  echo "wrong slots: the slots were not judged in place of the bound, see $out/slots.log"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "IR BUDGET SELF-TEST FAIL"
  exit 1
fi
echo "IR BUDGET SELF-TEST PASS"
