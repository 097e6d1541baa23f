# Shared steps of the equivalence scripts

# The sourcing script sets label, which begins every line that these steps print.
set -uo pipefail

threads=$THREADS

fail() {
    echo "$label: FAIL: $1"
    exit 1
}

step_start=$(date +%s)
step_done() {
    local now
    now=$(date +%s)
    echo "$label: $1 ($(( now - step_start )) s)"
    step_start=$now
}

need_tools() {
    command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
    command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"
}

# run_folder PATH: make the run folder on its real path, with in/ for the inputs
# The check refuses a path through a symbolic link and inputs in its working folder, so every input
# goes into in/ below a folder whose path is resolved here.
run_folder() {
    folder=$(realpath -m "$1")
    inputs=$folder/in
    rm -rf "$folder"
    mkdir -p "$inputs"
}

# read_findings FILE: let an x of the reference take any value where the RTL leaves one open
read_findings() {
    local open='^(x|undriven|full_case|parallel_case) '
    if grep -q -E "$open" "$1"; then
        golden_x=dont_care
        grep -E "$open" "$1" | sed "s/^/$label: finding: /"
    else
        golden_x=free
    fi
}

# yaml_list WORD...: the words quoted and joined by commas
yaml_list() {
    local text
    text=$(printf "'%s', " "$@")
    echo "${text%, }"
}

# yaml_map NAME=VALUE...: the pairs as the entries of a mapping
yaml_map() {
    local text
    text=$(printf '%s, ' "$@" | sed 's/=/: /g')
    echo "${text%, }"
}

# job_file FILE GOLDEN GOLDEN_X REPORT LOG [KEYS]: the job of in/netlist.v against in/GOLDEN.v
# KEYS holds the lines of settings that only one script needs. The top, the Liberty list, the
# threads and the budget come from the script's own variables.
job_file() {
    {
        cat <<EOF
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/netlist.v', 'in/$2.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: $3
coarse_cells: true
EOF
        [ -n "${6:-}" ] && printf '%s\n' "$6"
        cat <<EOF
threads: $threads
budget_wall_s: $budget
report_json: '$4'
log_file: '$5'
EOF
    } > "$1"
}

# run_check JOB OUTPUT: the check's exit code, with its verdict printed
# The budget ends the search with exit 2. The time limit behind it only catches a hang.
run_check() {
    (cd "$folder" && timeout --kill-after=30 $(( budget + 120 )) $EQUIVALENCE_COMMAND "$1" > "$2" 2>&1)
    local status=$?
    grep 'Verdict' "$folder/$2" | sed "s/^.*\] \[eqcheck\] /$label: /"
    return $status
}

# differences REPORT SIDE: the differences that the check's report lists, the golden design named
# SIDE; false if it lists none
differences() {
    python3 -c 'import json, sys
differences = json.load(open(sys.argv[1]))["comparison"]["differences"]
for difference in differences:
    print("%s: differs: %s (%s) and %s, in %s frames" % (sys.argv[2], difference["golden"], sys.argv[3], difference["candidate"], difference["frames"]))
sys.exit(0 if differences else 1)' "$1" "$label" "$2"
}

# check_failed STATUS: stop on an exit that is neither a verdict nor the end of the budget
check_failed() {
    case $1 in
        3) fail "the netlist was refused" ;;
        4) fail "the job, a library or the reference was refused" ;;
        124|137) fail "the check hung past its budget" ;;
        *) fail "the check could not run (exit $1)" ;;
    esac
}
