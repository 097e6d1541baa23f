# Hold repair options of the router

# repair only the ends that miss the margin, where the settings leave the rest to the hold ECO
if {[info exists hold_repair_missed_only] && $hold_repair_missed_only} {
    set hold_repair_options {-hold_missed_only}
}
