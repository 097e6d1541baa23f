# Common steps of the layout stages

source flow/settings.tcl

proc read_views {} {
    read_lefs
    read_libraries
}

# the technology, the cells of every flavour and the memories
proc read_lefs {} {
    global platform memory_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $memory_masters {
        read_lef $platform/lef/$master.lef
    }
}

# SS timing, LVT first and the memories last
proc read_libraries {} {
    global cell_libraries memory_masters
    foreach vt {LVT SLVT RVT} {
        read_liberty $cell_libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $cell_libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $cell_libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $cell_libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $cell_libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
    foreach master $memory_masters {
        read_liberty $cell_libraries/$master.lib
    }
}

proc open_stage {stage} {
    global stage_folder
    read_libraries
    read_db $stage_folder/$stage.odb
}

proc save_stage {stage} {
    global stage_folder
    file mkdir $stage_folder
    write_db $stage_folder/$stage.odb
    write_def $stage_folder/$stage.def
}

# Stop the stage on a constraint that names nothing or leaves an endpoint untimed.
# Take spare flip-flops as unclocked, since their clock pins are tied off until a metal change uses
# them.
proc without_spare_clocks {gaps} {
    set pins {}
    if {[regexp {Warning: There are \d+ unclocked register/latch pins\.\n((?:  \S+\n)*)} $gaps block pins]
        && [llength [lsearch -all -inline -not $pins spare_*_flop*/CLK]] == 0} {
        return [string map [list $block ""] $gaps]
    }
    return $gaps
}

proc read_constraints {} {
    global constraints platform
    with_output_to_variable messages { read_sdc $constraints }
    puts -nonewline $messages
    if {[regexp {WARNING STA-} $messages]} {
        error "$constraints: a constraint matches nothing or does nothing"
    }
    source $platform/setRC.tcl
    # The technology gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    with_output_to_variable gaps { check_setup -verbose }
    puts -nonewline $gaps
    if {[regexp {Warning} [without_spare_clocks $gaps]]} {
        error "$constraints: check_setup finds gaps"
    }
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# registers that become scan flip-flops
proc scan_candidate {inst} {
    global scan_flop_pattern scan_exempt
    if {![regexp "^$scan_flop_pattern\$" [[$inst getMaster] getName] -> drive vt]} { return {} }
    foreach pattern $scan_exempt {
        if {[string match $pattern [$inst getName]]} { return {} }
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

proc port_edge {name} {
    global port_edges
    foreach {pattern edge} $port_edges {
        if {[string match $pattern $name]} { return $edge }
    }
    return {}
}
