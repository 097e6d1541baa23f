#!/bin/bash
# Equivalence proof of a mutant

source "$(dirname "${BASH_SOURCE[0]}")/equivalence_common.sh"

name=$MUTANT_NAME
label="mutant $name"
patch=$MUTANT_PATCH
top=$MUTANT_TOP
expect=$MUTANT_EXPECT
budget=$MUTANT_BUDGET

# check the inputs
[ -n "$MUTANT_FILES" ] || fail "no RTL files given"
[ -n "$MUTANT_FOLDER" ] || fail "no run folder given"
[ -f "$patch" ] || fail "$patch is missing"
case $expect in
    equivalent|different) ;;
    *) fail "the expected verdict must be equivalent or different, not '$expect'" ;;
esac
for file in $MUTANT_FILES $MUTANT_LIBERTY; do
    [ -f "$file" ] || fail "$file is missing"
done
need_tools

# make the run folder
run_folder "$MUTANT_FOLDER"
mkdir -p "$inputs/mutant"
echo "mutant $name: $patch in $top, expected $expect, in $folder"

# write the mutated copy of the one file that the patch changes
target=$(sed -n 's|^+++ b/||p' "$patch")
original_files=()
mutant_files=()
for file in $MUTANT_FILES; do
    original_files+=("$(realpath "$file")")
    if [ "$file" = "$target" ]; then
        python3 tests/mutants/apply_patch.py "$patch" "$file" "$inputs/mutant/$(basename "$file")" \
            || fail "the patch does not apply"
        mutant_files+=("$inputs/mutant/$(basename "$file")")
    else
        mutant_files+=("$(realpath "$file")")
    fi
done
[ -f "$inputs/mutant/$(basename "$target")" ] || fail "$target, which the patch changes, is not among the unit's files"
if cmp -s "$target" "$inputs/mutant/$(basename "$target")"; then
    fail "the mutated copy is the same as $target"
fi

# rewrite one file of both units where the proof takes a transformed unit
if [ -n "${MUTANT_TRANSFORM:-}" ]; then
    read -r transform transformed <<< "$MUTANT_TRANSFORM"
    [ -f "$transform" ] && [ -f "$transformed" ] || fail "the transform '$MUTANT_TRANSFORM' names a missing file"
    found=0
    for index in "${!original_files[@]}"; do
        [ "${original_files[$index]}" = "$(realpath "$transformed")" ] || continue
        found=1
        for side in original mutant; do
            if [ $side = original ]; then source=${original_files[$index]}; else source=${mutant_files[$index]}; fi
            python3 "$transform" "$source" "$inputs/$side/$(basename "$transformed")" || fail "the transform failed"
            if [ $side = original ]; then
                original_files[$index]=$inputs/original/$(basename "$transformed")
            else
                mutant_files[$index]=$inputs/mutant/$(basename "$transformed")
            fi
        done
    done
    [ $found -eq 1 ] || fail "$transformed, which the transform rewrites, is not among the unit's files"
fi

# write the references of both and the netlist of the mutant
libraries=()
for library in $MUTANT_LIBERTY; do
    libraries+=(--lib "$library")
done
parameters=()
for parameter in ${MUTANT_PARAMETERS:-}; do
    parameters+=(-G "$parameter")
done
$REFERENCE --top "$top" "${parameters[@]}" -o "$inputs/original.v" --findings "$inputs/original_findings.txt" \
    "${original_files[@]}" > "$folder/original.log" 2>&1 \
    || { tail -20 "$folder/original.log"; fail "the reference of the original could not be written"; }
$REFERENCE --top "$top" "${parameters[@]}" -o "$inputs/mutant.v" --findings "$inputs/mutant_findings.txt" \
    "${mutant_files[@]}" > "$folder/mutant.log" 2>&1 \
    || { tail -20 "$folder/mutant.log"; fail "the reference of the mutant could not be written"; }
$UNIT_SYNTHESIS --top "$top" "${parameters[@]}" "${libraries[@]}" --threads "$threads" \
    -o "$inputs/netlist.v" "${mutant_files[@]}" > "$folder/synthesis.log" 2>&1 \
    || { tail -20 "$folder/synthesis.log"; fail "the mutant could not be synthesized"; }
grep -q 'PROOF-001.*proved' "$folder/synthesis.log" || fail "synthesis did not prove its own steps"
step_done "references and netlist written"

# list the Liberty files for the jobs
liberty=$(yaml_list $MUTANT_LIBERTY)

# write_job JOB GOLDEN: the golden reference against the mutant's netlist
# The job takes no hints. With the synthesis stages as hints, the check paired the mutated register
# by name and found no answer in 247 s for the proof outside the reset, which takes 4 s without them.
write_job() {
    read_findings "$inputs/$2_findings.txt" >&2
    job_file "$folder/$1.yaml" "$2" "$golden_x" "$1.json" "$1.log"
    [ -n "$MUTANT_CLOCKS" ] && echo "clock: [$(yaml_list $MUTANT_CLOCKS)]" >> "$folder/$1.yaml"
    [ -n "$MUTANT_CONSTANTS" ] && echo "constants: {$(yaml_map $MUTANT_CONSTANTS)}" >> "$folder/$1.yaml"
    return 0
}

# the netlist must be the mutant
write_job link mutant
run_check link.yaml link.out
status=$?
step_done "link proof of the netlist and the mutated RTL ended with exit $status"
[ $status -eq 0 ] || fail "the netlist is not proved equal to the mutated RTL (exit $status)"

# the mutant against the original
write_job proof original
run_check proof.yaml proof.out
status=$?
step_done "proof against the original ended with exit $status"
case $status in
    0)
        [ "$expect" = equivalent ] || fail "the mutant is proved equal to the original, where a difference was expected"
        echo "mutant $name: PASS, equivalent" ;;
    1)
        differences "$folder/proof.json" original || fail "the report of the proof lists no difference"
        [ "$expect" = different ] || fail "the mutant differs from the original"
        echo "mutant $name: PASS, differs as expected" ;;
    2)
        grep 'diagnosis' "$folder/proof.out" | sed "s/^.*\] \[eqcheck\] /mutant $name: /"
        fail "no answer, with a budget of $budget s" ;;
    *) check_failed $status ;;
esac
