#!/bin/bash
# Equivalence check of a netlist with the RTL

set -uo pipefail

top=$EQUIVALENCE_TOP
source_design=$EQUIVALENCE_SOURCE
hints=$EQUIVALENCE_HINTS
removed_ports=$EQUIVALENCE_REMOVED_PORTS
clocks=$EQUIVALENCE_CLOCKS
constants=$EQUIVALENCE_CONSTANTS
budget=$EQUIVALENCE_BUDGET
threads=$THREADS

fail() {
    echo "equivalence: FAIL: $1"
    exit 1
}

step_start=$(date +%s)
step_done() {
    local now
    now=$(date +%s)
    echo "equivalence: $1 ($(( now - step_start )) s)"
    step_start=$now
}

# check the inputs
[ -n "$EQUIVALENCE_RTL" ] || fail "no RTL files given"
[ -n "$EQUIVALENCE_FOLDER" ] || fail "no run folder given"
[ -f "$source_design" ] || fail "$source_design is missing"
[ -f "$hints/hints.lec" ] || fail "$hints/hints.lec is missing: synthesis must write its stages and hints there"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"

# make the run folder on its real path
# The check refuses a path through a symbolic link and inputs in its working folder, so every input
# goes into in/ below a folder whose path is resolved here.
folder=$(realpath -m "$EQUIVALENCE_FOLDER")
inputs=$folder/in
rm -rf "$folder"
mkdir -p "$inputs"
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

# let an x of the reference take any value where the RTL leaves one open
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt" | sed 's/^/equivalence: finding: /'
else
    golden_x=free
fi

# copy the hints of the synthesis run
cp -r "$hints" "$inputs/hints"

# write the job
liberty=$(sed "s/.*/'&'/" "$inputs/liberty.txt" | paste -sd, | sed 's/,/, /g')
clock_list=$(printf "'%s', " $clocks)
constant_map=$(printf '%s, ' $constants | sed 's/=/: /g')
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {${constant_map%, }}
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
# The hints name the keys that their synthesis run needs, such as clock_gates: as_enables.
sed -n 's/^# the job needs //p' "$inputs/hints/hints.lec" >> "$folder/job.yaml"

# run the check
# The budget ends the search with exit 2. The time limit behind it only catches a hang.
echo "equivalence: checking, budget $budget s on $threads threads"
cd "$folder" || fail "cannot enter $folder"
timeout --kill-after=30 $(( budget + 120 )) $EQUIVALENCE_COMMAND job.yaml > check.log 2>&1
status=$?
grep 'Verdict' check.log | sed 's/^.*\] \[eqcheck\] /equivalence: /'
step_done "check ended with exit $status"
case $status in
    0) echo "equivalence: PASS" ;;
    1)
        python3 -c 'import json, sys
for difference in json.load(open(sys.argv[1]))["comparison"]["differences"]:
    print("equivalence: differs: %s (golden) and %s, in %s frames" % (difference["golden"], difference["candidate"], difference["frames"]))' report.json
        fail "the netlist differs from the RTL" ;;
    2)
        grep 'diagnosis' check.log | sed 's/^.*\] \[eqcheck\] /equivalence: /'
        fail "no answer within the budget" ;;
    3) fail "the netlist was refused" ;;
    4) fail "the job, a library or the reference was refused" ;;
    124|137) fail "the check hung past its budget" ;;
    *) fail "the check could not run (exit $status)" ;;
esac
