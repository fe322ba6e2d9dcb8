#!/usr/bin/env bash
set -u -o pipefail

check=check-xprop
root=${XPROP_ROOT:-.}
design_json=$root/${DESIGN_JSON:-design.json}
bench=${XPROP_BENCH:-tests/xprop/tsa_xprop_tb.sv}
work=${XPROP_DIR:-build/checks/xprop}
cycles=${XPROP_CYCLES:-300}
time_limit=${XPROP_TIMEOUT:-900}
kit_ref=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "$check FAIL: $*"
    exit 1
}

for tool in iverilog vvp jq; do
    command -v "$tool" > /dev/null || fail "cannot run, $tool is not installed"
done

# design sources
includes=()
defines=()
if [ -f "$design_json" ]; then
    list=$(jq -er '.files[]' "$design_json") || fail "cannot run, no file list in $design_json"
    files=()
    while read -r file; do
        [[ $file = /* ]] || file=$root/$file
        files+=("$file")
    done <<< "$list"
    while read -r dir; do
        includes+=("-I$root/$dir")
    done < <(jq -r '(.inc // [])[]' "$design_json")
    while read -r define; do
        defines+=("-D$define")
    done < <(jq -r '(.defines // []) | if type == "object" then to_entries[] | "\(.key)=\(.value)" else .[] end' "$design_json")
else
    files=("$root"/rtl/*.sv)
fi
[ ${#files[@]} -gt 0 ] || fail "cannot run, no RTL files"

# kit models, with the SRAMs in their functional form
models=("$kit_ref/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
models+=("$kit_ref"/sg13g2_sram/verilog/*.v)

for file in "$bench" "${files[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "cannot run, missing $file"
done

mkdir -p "$work"

# Icarus 13 reads no packed-array parameter, so a source that has one is read from a copy with each such
# parameter as a flat vector, which Yosys proves equal to the source before the simulation.
copies=0
for index in "${!files[@]}"; do
    source=${files[$index]}
    grep -Eq 'localparam logic \[[0-9]+:0\]\[[0-9]+:0\]' "$source" || continue
    module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$source" | head -n 1)
    [ -n "$module" ] || fail "cannot run, no module in $source"
    copy=$work/icarus/$(basename "$source")
    mkdir -p "$work/icarus"
    python3 - "$source" "$copy" <<'EOF' || fail "cannot run, $source could not be copied for Icarus"
import re, sys
text = open(sys.argv[1]).read()
for rows, width, name in re.findall(r"localparam logic \[(\d+):0\]\[(\d+):0\] (\w+)", text):
    rows, width = int(rows) + 1, int(width) + 1
    text = text.replace(f"localparam logic [{rows - 1}:0][{width - 1}:0] {name}",
                        f"localparam logic [{rows * width - 1}:0] {name}")
    text = re.sub(rf"\b{name}\[([^\]]+)\]", lambda match: f"{name}[{width} * ({match.group(1)}) +: {width}]", text)
open(sys.argv[2], "w").write(text)
EOF
    [ -z "${XPROP_COPY_EDIT:-}" ] || sed -i "$XPROP_COPY_EDIT" "$copy"
    others=("${files[@]}")
    unset "others[$index]"
    if ! yosys -q -l "$work/icarus/$module.log" -p "
            read_slang ${others[*]} $source --top $module
            hierarchy -top $module
            proc
            flatten
            rename $module gold
            design -stash gold
            read_slang ${others[*]} $copy --top $module
            hierarchy -top $module
            proc
            flatten
            rename $module gate
            design -stash gate
            design -copy-from gold -as gold gold
            design -copy-from gate -as gate gate
            proc
            memory
            async2sync
            opt_clean
            equiv_make gold gate equiv
            hierarchy -top equiv
            equiv_simple
            equiv_induct
            equiv_status -assert" > /dev/null 2>&1; then
        grep -q "Equivalence successfully proven" "$work/icarus/$module.log" || \
            fail "the Icarus copy of $source differs from it (see $work/icarus/$module.log)"
    fi
    echo "  $source read from a copy with flat parameters, proved equal by Yosys"
    files[$index]=$copy
    copies=$((copies + 1))
done

if ! iverilog -g2012 -DFUNCTIONAL -s tsa_xprop_tb -o "$work/xprop.vvp" "${includes[@]}" "${defines[@]}" \
        "$bench" "${files[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -20
    fail "cannot run, iverilog stopped (see $work/compile.log)"
fi

timeout "$time_limit" vvp -n "$work/xprop.vvp" "+cycles=$cycles" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, simulation timed out after $time_limit s"

grep '^XPROP ' "$work/run.log" | sed 's/^XPROP /  /'
result=$(sed -n 's/^XPROP RESULT \([A-Z]*\)$/\1/p' "$work/run.log" | tail -1)
case "$result" in
    PASS | FAIL) ;;
    TIMEOUT) fail "cannot run, bench watchdog expired" ;;
    *) fail "cannot run, simulation ended without a result (status $status, see $work/run.log)" ;;
esac

# one line over every judged output
summary=$(awk '
    /^XPROP cycles/ { clk = $4; pclk = $6 }
    /^XPROP apb read/ { bad = bad sep "the read of ID did not complete"; sep = ", " }
    /^XPROP [a-z_]+.* samples / {
        if ($6 > 0) {
            bad = bad sep $2 " unknown in " $6 " of " $4 " samples from " $8 " ns"
            sep = ", "
        }
    }
    END {
        if (bad != "") {
            print bad
        } else {
            print "no unknown control or valid data output over " clk " clk and " pclk " pclk cycles after reset"
        }
    }' "$work/run.log")

if [ "$result" = PASS ]; then
    echo "$check PASS: $summary"
else
    fail "$summary"
fi
