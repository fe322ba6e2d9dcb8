#!/usr/bin/env bash
set -u -o pipefail

check=check-angle-proof
unit=${ANGLE_SOURCE:-rtl/tsa_header_angle.sv}
frozen=${ANGLE_FROZEN:-tests/angle/tsa_header_angle_frozen.sv}
harness=tests/angle/angle_step_equivalence.sv
work=${ANGLE_PROOF_DIR:-build/checks/angle_proof}
time_limit=${ANGLE_PROOF_TIMEOUT:-7200}
jobs=${ANGLE_PROOF_JOBS:-8}
steps=${ANGLE_PROOF_CYCLES:-0 1 2 3 4 5 6 7}

fail() {
    echo "$check FAIL: $*"
    exit 1
}

for tool in yosys yosys-abc; do
    command -v "$tool" > /dev/null || fail "cannot run, $tool is not installed"
done
for file in "$unit" "$frozen" "$harness"; do
    [ -f "$file" ] || fail "cannot run, missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# Both units with their flip-flops turned into inputs (present state) and outputs (next state), so that one
# step is a combinational function. running and cycle keep their registers and are cut to inputs, since
# their logic is the same text in both.
cases=()
for widths in 16:28 17:32; do
    width=${widths%:*}
    scaled_width=${widths#*:}
    everted=$(realpath "$work")/everted_$width.v
    yosys -q -l "$work/evert_$width.log" -p "
        read_slang --top tsa_header_angle_frozen -G WIDTH=$width -G SCALED_WIDTH=$scaled_width $frozen
        rename tsa_header_angle_frozen frozen_step
        design -stash frozen
        read_slang --top tsa_header_angle -G WIDTH=$width -G SCALED_WIDTH=$scaled_width $unit
        rename tsa_header_angle changed_step
        design -stash changed
        design -copy-from frozen -as frozen_step frozen_step
        design -copy-from changed -as changed_step changed_step
        proc
        opt_clean
        expose -cut w:running w:cycle
        expose -evert-dff -dff
        opt_clean
        write_verilog -noattr $everted" || fail "cannot run, yosys could not prepare WIDTH $width (see $work/evert_$width.log)"

    # cycles 0 to 6 while running, and 7 for the idle unit, each a miter whose one output is high where the
    # conditions hold and some next state differs
    for cycle in $steps; do
        name=width${width}_cycle$cycle
        yosys -q -l "$work/$name.yosys.log" -p "
            read_verilog $everted
            read_verilog -sv $harness
            chparam -set WIDTH $width -set SCALED_WIDTH $scaled_width -set CYCLE $cycle angle_step_equivalence
            hierarchy -top angle_step_equivalence
            proc
            flatten
            opt -fast
            setundef -zero
            aigmap
            opt_clean
            write_aiger -zinit $work/$name.aig" > /dev/null 2>&1 || fail "cannot run, yosys could not build the miter $name (see $work/$name.yosys.log)"
        cases+=("$name")
    done
done

# ABC proves each miter's output constant 0 (UNSATISFIABLE) or gives a counterexample (SATISFIABLE)
run_case() {
    timeout "$2" yosys-abc -c "read $1/$3.aig; strash; iprove" > "$1/$3.log" 2>&1
    echo "$3 $?" > "$1/$3.status"
}
export -f run_case
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c "run_case '$work' '$time_limit' {}"

passed=0
for name in "${cases[@]}"; do
    status=$(cut -d' ' -f2 "$work/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ] && grep -q "^UNSATISFIABLE" "$work/$name.log"; then
        passed=$((passed + 1))
    elif grep -q "^SATISFIABLE" "$work/$name.log"; then
        fail "$name: the next state differs from the frozen step's (see $work/$name.log)"
    else
        fail "$name: no verdict (status $status, see $work/$name.log)"
    fi
done
echo "$check PASS: one step equals the frozen step's next state in all $passed cases (WIDTH 16 and 17, cycles $steps, 7 being idle), for first sums within the working width"
