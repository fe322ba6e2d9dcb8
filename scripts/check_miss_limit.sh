#!/usr/bin/env bash
set -u -o pipefail

check=check-miss-limit
design_json=${DESIGN_JSON:-design.json}
frame_sync=${FRAME_SYNC_SOURCE:-rtl/tsa_frame_sync.sv}
case_name=miss_limit
work=${MISS_LIMIT_DIR:-build/checks/miss_limit}
period_ns=${MISS_LIMIT_PERIOD_NS:-8.333}
jobs=${MISS_LIMIT_JOBS:-2}
time_limit=${MISS_LIMIT_TIMEOUT:-600}
kit_ref=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "$check FAIL: $*"
    exit 1
}

for tool in verilator jq make; do
    command -v "$tool" > /dev/null || fail "cannot run, $tool is not installed"
done
[ -f "$design_json" ] || fail "cannot run, missing $design_json"

# bench and design from design.json, with the frame sync unit taken from FRAME_SYNC_SOURCE
top=$(jq -er '.bench.top' "$design_json") || fail "cannot run, no bench top in $design_json"
bench=()
while read -r file; do
    bench+=("$file")
done < <(jq -r '.bench.files[]' "$design_json")
files=()
while read -r file; do
    [ "$file" = rtl/tsa_frame_sync.sv ] && file=$frame_sync
    files+=("$file")
done < <(jq -r '.files[]' "$design_json")

# kit models of the SRAM macros and of the clock gate's cell
models=()
for macro in $(jq -r '.macros[].name' "$design_json"); do
    models+=("$kit_ref/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit_ref"/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v)
models+=("$kit_ref/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

for file in "${bench[@]}" "${files[@]}" "${models[@]}" "tests/cases/$case_name/sizes.hex"; do
    [ -f "$file" ] || fail "cannot run, missing $file"
done

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
        --top-module "$top" --Mdir "$work/obj" -o bench \
        "${bench[@]}" "${files[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
    grep -m 10 "%Error" "$work/build.log"
    fail "cannot run, verilator could not build the bench (see $work/build.log)"
fi
built=$((SECONDS - start))

timeout "$time_limit" "$work/obj/bench" +verilator+seed+1 "+test=$case_name" "+period_ns=$period_ns" \
    > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, simulation timed out after $time_limit s"
ran=$(sed -n 's/^- Verilator: .* walltime \([0-9.]*\) s.*/\1/p' "$work/run.log" | tail -n 1)
[ -n "$ran" ] || ran=$((SECONDS - start - built))

# the verdict is the bench's last line ahead of Verilator's own closing lines
verdict=$(grep -v -e "^- " -e "^FIGURE " -e "^\s*$" "$work/run.log" | tail -n 1)
stop=$(grep -m 1 "%Error" "$work/run.log")
result="$frame_sync, build $built s, run $ran s"

if grep -q "^BENCH FAIL" "$work/run.log"; then
    grep -m 3 -e "^action " -e "^frame " -e "^header miss" -e "^unexpected" "$work/run.log" | sed 's/^/  /'
    fail "the bench fails +test=$case_name with '$(sed -n 's/^BENCH FAIL //p' "$work/run.log" | head -n 1)', $result"
fi
[ -z "$stop" ] || fail "the bench stops with '$stop', $result"
if [ "$verdict" != "BENCH PASS" ] || [ $status -ne 0 ]; then
    fail "cannot run, the bench ended without a verdict (status $status, see $work/run.log)"
fi

grep -m 1 " frames delivered, " "$work/run.log" | sed 's/^/  /'
echo "$check PASS: the bench passes +test=$case_name, $result"
