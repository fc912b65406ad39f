# worst and total slack of setup and hold at each corner, in ps
proc report_corner_slacks {label} {
    set lines {}
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        set line [format "%s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
            $label [$scene name] $setup $setup_total $hold $hold_total]
        puts $line
        lappend lines $line
    }
    return $lines
}

# extracted parasitics for the timer, by way of a SPEF file of the stage
proc extract_for_timing {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(STAGE_DIR)/$name.spef
    write_spef $spef
    read_spef $spef
}
