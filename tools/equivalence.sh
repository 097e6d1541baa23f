#!/bin/bash
# Equivalence check of a netlist with the RTL

source "$(dirname "${BASH_SOURCE[0]}")/equivalence_common.sh"

label=equivalence
top=$EQUIVALENCE_TOP
source_design=$EQUIVALENCE_SOURCE
hints=$EQUIVALENCE_HINTS
removed_ports=$EQUIVALENCE_REMOVED_PORTS
clocks=$EQUIVALENCE_CLOCKS
constants=$EQUIVALENCE_CONSTANTS
budget=$EQUIVALENCE_BUDGET

# check the inputs
[ -n "$EQUIVALENCE_RTL" ] || fail "no RTL files given"
[ -n "$EQUIVALENCE_FOLDER" ] || fail "no run folder given"
[ -f "$source_design" ] || fail "$source_design is missing"
[ -f "$hints/hints.lec" ] || fail "$hints/hints.lec is missing: synthesis must write its stages and hints there"
need_tools

# make the run folder
run_folder "$EQUIVALENCE_FOLDER"
echo "equivalence: $source_design against the RTL of $top in $folder"

# write the netlists from the router's database
EQUIVALENCE_SOURCE=$source_design EQUIVALENCE_INPUTS=$inputs EQUIVALENCE_REMOVED_PORTS="$removed_ports" \
    $ROUTER tools/equivalence_netlist.tcl > "$folder/netlist.log" 2>&1 \
    || { tail -20 "$folder/netlist.log"; fail "the netlist could not be written"; }
grep '^Equivalence:' "$folder/netlist.log" | sed 's/^Equivalence: /equivalence: /'
step_done "netlists written"

# write the reference from the RTL
libraries=()
while read -r library; do
    libraries+=(--lib "$library")
done < "$inputs/liberty.txt"
parameters=()
for parameter in $EQUIVALENCE_PARAMETERS; do
    parameters+=(-G "$parameter")
done
removed=()
for port in $removed_ports; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${libraries[@]}" "${parameters[@]}" "${removed[@]}" --threads "$threads" \
    -o "$inputs/reference.v" --findings "$inputs/findings.txt" $EQUIVALENCE_RTL > "$folder/reference.log" 2>&1 \
    || { tail -20 "$folder/reference.log"; fail "the reference could not be written"; }
step_done "reference written"

# read the reference's findings
read_findings "$inputs/findings.txt"

# copy the hints of the synthesis run
cp -r "$hints" "$inputs/hints"

# write the job
mapfile -t liberty_files < "$inputs/liberty.txt"
liberty=$(yaml_list "${liberty_files[@]}")
job_file "$folder/job.yaml" reference "$golden_x" report.json eqcheck.log "clock: [$(yaml_list $clocks)]
control_rule: off
constants: {$(yaml_map $constants)}
hints: ['in/hints']"
# The hints name the keys that their synthesis run needs, such as clock_gates: as_enables.
sed -n 's/^# the job needs //p' "$inputs/hints/hints.lec" >> "$folder/job.yaml"

# run the check
echo "equivalence: checking, budget $budget s on $threads threads"
cd "$folder" || fail "cannot enter $folder"
run_check job.yaml check.log
status=$?
step_done "check ended with exit $status"
case $status in
    0) echo "equivalence: PASS" ;;
    1)
        differences report.json golden
        fail "the netlist differs from the RTL" ;;
    2)
        grep 'diagnosis' check.log | sed 's/^.*\] \[eqcheck\] /equivalence: /'
        fail "no answer within the budget" ;;
    *) check_failed $status ;;
esac
