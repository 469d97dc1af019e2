# Parasitic annotation of a timing session

# Count the leaf loads on the net of a driver
proc leaf_loads {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr count
        }
    }
    $pins finish
    return $count
}

# Stop unless every driver with a load carries parasitics
# A driver with no load needs none, such as an unused SRAM output.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> drivers partial]} {
        error "unparsed annotation report: $annotation"
    }
    set unannotated 0
    foreach driver [split [string trim $drivers] "\n"] {
        set driver [string trim $driver]
        set pin [get_pins -quiet $driver]
        if {![llength $pin] && [llength [get_ports -quiet $driver]]} {
            set pin [sta::get_port_pin [get_ports $driver]]
        }
        if {[llength $pin] != 1 || [leaf_loads $pin]} {
            incr unannotated
        }
    }
    if {$unannotated || $partial} {
        error "$unannotated loaded drivers without parasitics, $partial in part"
    }
}
