#!/usr/bin/env bash
# Build and run the obstacle extractor testbench

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}

: "${PDK_ROOT:?PDK_ROOT must point at the PDK installation}"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# the package first, then every other design file; BENCH_RTL replaces the list
if [ -n "${BENCH_RTL:-}" ]; then
    rtl=($BENCH_RTL)
else
    rtl=(rtl/obstacle_pkg.sv)
    for file in rtl/*.sv; do
        [ "$file" = rtl/obstacle_pkg.sv ] || rtl+=("$file")
    done
fi
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "missing design file $file"; exit 1; }
done

# a copy of the design at LANES 4, with the package edited
wide=$build/lanes4
mkdir -p "$wide/rtl"
wide_rtl=()
for file in "${rtl[@]}"; do
    cp "$file" "$wide/rtl/"
    wide_rtl+=("$wide/rtl/$(basename "$file")")
done
sed -i 's/localparam int LANES = 2;/localparam int LANES = 4;/' "${wide_rtl[@]}"
if [ "$(grep -l 'localparam int LANES = 4;' "${wide_rtl[@]}" | wc -l)" -ne 1 ]; then
    echo "no package with LANES = 2 in the design files"
    exit 1
fi

# kit models are read in place
models=("$sram_dir"/RM_IHPSG13_*.v "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
for file in "${models[@]}"; do
    [ -f "$file" ] || { echo "missing kit model $file"; exit 1; }
done

# build the bench that sees only the ports, and the RTL bench with the label watch inside the labeling unit
build_bench() {
    local folder=$1
    shift
    mkdir -p "$folder"
    echo "building the bench in $folder"
    local start=$(date +%s.%N)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        +define+FUNCTIONAL "$@" --top-module obstacle_tb --timescale 1ns/1ps \
        --build-jobs 4 --Mdir "$folder/obj_dir" -o obstacle_tb \
        "${design[@]}" tb/obstacle_tb.sv "${models[@]}" > "$folder/build.log" 2>&1
    local status=$?
    local end=$(date +%s.%N)
    if [ $status -ne 0 ]; then
        grep -m 20 '%Error' "$folder/build.log"
        echo "build failed, see $folder/build.log"
        exit 1
    fi
    printf 'built in %.1f s\n' "$(echo "$end - $start" | bc)"
}
design=("${rtl[@]}")
build_bench "$build"
build_bench "$build/watch" +define+LABEL_WATCH
design=("${wide_rtl[@]}")
build_bench "$wide"

# run one bench over a list of runs, each with the clock period last; runs named on the command line, or all
only=("$@")
matched=()
run_all() {
    local folder=$1
    shift
    local wall_total=0
    local cpu_total=0
    local run name log times status wall cpu last verdict
    TIMEFORMAT='%R %U'
    for run in "$@"; do
        name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
        if [ ${#only[@]} -gt 0 ] && ! printf '%s\n' "${only[@]}" | grep -qx "${name#test=}"; then
            continue
        fi
        matched+=("${name#test=}")
        log="$folder/${name//[=,]/_}.log"
        times=$( { time "$folder/obj_dir/obstacle_tb" $run +period_ns=8.695 > "$log" 2>&1; echo $? > "$log.status"; } 2>&1 )
        status=$(cat "$log.status")
        wall=${times% *}
        cpu=${times#* }
        wall_total=$(echo "$wall_total + $wall" | bc)
        cpu_total=$(echo "$cpu_total + $cpu" | bc)

        # the verdict is the last line that the simulator did not add
        last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
        if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
           ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
            verdict=PASS
        else
            verdict=FAIL
            failures=$((failures + 1))
        fi
        printf '%-30s %6.1f s  (cpu %6.1f s)  %s\n' "$name" "$wall" "$cpu" "$verdict"
        if [ $verdict = FAIL ]; then
            grep -m 3 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /'
        fi
        grep -h -e '^label watch' -e 'NOT RUN' "$log" | sed 's/^/    /'
    done
    printf 'all runs %.1f s (cpu %.1f s)\n' "$wall_total" "$cpu_total"
}
failures=0
run_all "$build" \
    "+test=workload" \
    "+test=shift" \
    "+test=dense" \
    "+test=shapes" \
    "+test=backpressure" \
    "+test=framing" \
    "+test=reset" \
    "+test=overrun" \
    "+test=registers" \
    "+test=forwarding" \
    "+test=stagger" \
    "+test=labels" \
    "+test=accept_overrun" \
    "+test=accept_restart" \
    "+test=accept_timeout" \
    "+test=accept_missing_sof" \
    "+test=accept_missing_sof_short" \
    "+test=queue_stall" \
    "+test=queue_depth"
echo "label watch runs"
run_all "$build/watch" \
    "+test=labels" \
    "+test=shapes" \
    "+test=backpressure"
echo "LANES 4 runs"
run_all "$wide" \
    "+test=dense" \
    "+test=shapes" \
    "+test=backpressure" \
    "+test=framing" \
    "+test=reset" \
    "+test=overrun" \
    "+test=registers" \
    "+test=forwarding" \
    "+test=labels" \
    "+test=accept_overrun" \
    "+test=accept_restart" \
    "+test=accept_timeout" \
    "+test=accept_missing_sof" \
    "+test=accept_missing_sof_short" \
    "+test=queue_stall" \
    "+test=queue_depth"

# fail on a named run that matched none
for wanted in "${only[@]}"; do
    if ! printf '%s\n' "${matched[@]}" | grep -qx "$wanted"; then
        echo "no run named $wanted"
        failures=$((failures + 1))
    fi
done
echo "$failures failed"
[ $failures -eq 0 ]
