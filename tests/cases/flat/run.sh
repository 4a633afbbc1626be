#!/bin/sh
# Flat timing self-test

cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/flat
out=${OUT:-build/reports/test_flat}
mkdir -p "$out"
failed=0

# Run flat_timing.tcl on the small hierarchy
# $1 name, $2 expected outcome (pass, or the reason that the run must fail with), then settings
flat() {
  name=$1
  expected=$2
  shift 2
  env FLAT_TOP=flat_top FLAT_BLOCK=flat_block FLAT_CORNER=slow FLAT_MODE=$name FLAT_MEMORIES= \
    FLAT_NETLISTS="$cases/flat_block.v $cases/flat_top.v" FLAT_SDC=$cases/flat.sdc \
    FLAT_TOP_SPEF=$cases/flat_top.spef FLAT_BLOCK_SPEF=$cases/flat_block.spef FLAT_OUT="$out" "$@" \
    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  status=$?
  verdict=$(grep "^FLAT TIMING" "$out/$name.log" | tail -1)
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } \
     || { [ "$expected" != pass ] && [ $status -ne 0 ] && echo "$verdict" | grep -q "$expected"; }; then
    echo "ok    $name: exit $status, $verdict"
  else
    echo "wrong $name: expected $expected, exit $status, $verdict"
    failed=1
  fi
}

flat clean pass
flat missing_spef "cannot read $cases/absent.spef" FLAT_BLOCK_SPEF=$cases/absent.spef
flat wrong_design "SPEF of 'flat_top', not of flat_block" FLAT_BLOCK_SPEF=$cases/flat_top.spef
flat unannotated "loaded drivers without full parasitics" FLAT_BLOCK_SPEF=$cases/flat_block_partial.spef
flat missing_netlist "no netlist defines flat_block" FLAT_NETLISTS=$cases/flat_top.v
flat setup_miss "setup violations" FLAT_SDC=$cases/flat_tight.sdc
flat coupled pass FLAT_TOP_SPEF=$cases/flat_top_coupled.spef
flat stray "not connected to their net" FLAT_TOP_SPEF=$cases/flat_top_stray.spef
flat from_port pass FLAT_FROM=din
flat from_absent "no port scan_en" FLAT_FROM=scan_en
flat from_untimed "no timed setup path from din" FLAT_FROM=din FLAT_SDC=$cases/flat_din_free.sdc
flat from_miss "setup violations" FLAT_FROM=din FLAT_SDC=$cases/flat_din_late.sdc

# Check that the clean run saw both instances and a path across each boundary
if grep -q "^setup   from din: worst" "$out/from_port.log" && grep -q "^hold    from din: worst" "$out/from_port.log"; then
  echo "ok    from_port: setup and hold paths from din reported"
else
  echo "wrong from_port: no setup or hold path from din in $out/from_port.log"
  failed=1
fi
if grep -q "u_block_0, u_block_1" "$out/clean.log" && grep -q "u_launch/Q (flat_top) -> u_block_0/u_register/D (u_block_0)" "$out/clean.log"; then
  echo "ok    clean: both instances linked and a boundary path reported"
else
  echo "wrong clean: instances or boundary paths missing from $out/clean.log"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING SELF-TEST FAIL"
  exit 1
fi
echo "FLAT TIMING SELF-TEST PASS"
