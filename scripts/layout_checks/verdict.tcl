# Progress and verdict of a layout check

# Open the report that every printed line also goes to
proc open_report {path} {
    global report
    file mkdir [file dirname $path]
    set report [open $path w]
}

# Print a line and keep it in the report
proc note {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}

# End the session with the check's verdict
proc finish {verdict} {
    global name report
    note "$name: $verdict"
    close $report
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
