# ============================================================================
#  flow_settings.tcl   Layout settings read from the flow's make files
# ============================================================================

# FLOW_CONFIG lists the layout's settings first and the settings they
# include after them, so the first file that sets a name decides. The
# script that sources this file defines fail.
proc config_value {name} {
    foreach file $::env(FLOW_CONFIG) {
        set stream [open $file]
        set text [read $stream]
        close $stream
        if {[regexp -line "^export\\s+$name\\s*=\\s*(.*)$" $text -> value]} {
            return [string trim $value]
        }
    }
    fail "flow setting $name is missing"
    return ""
}
