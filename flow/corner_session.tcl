# One corner in a session of its own

# the library tag of a corner: ss, tt or ff
proc corner_tag {corner} {
    set tags {ss SS tt TT ff FF}
    if {![dict exists $tags $corner]} { fail "corner $corner is none of [dict keys $tags]" }
    return [dict get $tags $corner]
}

# Load one corner's libraries alone. With several corners in one session the timer mixes them: the
# arrivals of one corner take another's delays, and a timing view takes the slow clock-to-output.
proc read_corner_libraries {tag} {
    global cell_libraries memory_masters
    foreach vt {LVT SLVT RVT} {
        read_liberty $cell_libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty $cell_libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $cell_libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $cell_libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $cell_libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach master $memory_masters {
        read_liberty $cell_libraries/$master.lib
    }
}

# extract the routed parasitics and pass them to the timer through a scratch SPEF
proc read_routed_parasitics {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# Read the constraints on the built trees, or stop on one that matches nothing.
proc read_corner_constraints {} {
    global constraints
    set ::clock_tree_built 1
    with_output_to_variable messages { read_sdc $constraints }
    puts -nonewline $messages
    if {[regexp {WARNING STA-} $messages]} { fail "$constraints: a constraint matches nothing or does nothing" }
    set_propagated_clock [all_clocks]
}

# Open a routed database at one corner, with the parasitics extracted from it and the constraints
# read on the built trees.
proc open_routed_corner {routed tag spef} {
    read_corner_libraries $tag
    read_db $routed
    read_routed_parasitics $spef
    read_corner_constraints
}

# The inputs of a report on one corner, from the environment variables PREFIX_ROUTED,
# PREFIX_CORNER and PREFIX_REPORT, or their defaults. Stop unless the layout and the
# constraints can be read. Return the routed database, the corner, its tag and the report file.
proc report_inputs {prefix default_corner report_name} {
    global env stage_folder constraints
    set routed [expr {[info exists env(${prefix}_ROUTED)] ? $env(${prefix}_ROUTED) : "$stage_folder/detail_route.odb"}]
    set corner [expr {[info exists env(${prefix}_CORNER)] ? $env(${prefix}_CORNER) : $default_corner}]
    set report_file [expr {[info exists env(${prefix}_REPORT)] ? $env(${prefix}_REPORT) : "build/reports/${report_name}_$corner.txt"}]
    set tag [corner_tag $corner]
    foreach file [list $routed $constraints] {
        if {![file readable $file]} { fail "no $file" }
    }
    return [list $routed $corner $tag $report_file]
}

# The early and the late arrival of the rising clock edge at a pin, or stop.
proc clock_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early > 1e6 || $late > 1e6} {
        fail "[get_full_name $pin] has no clock arrival ($early, $late)"
    }
    list $early $late
}
