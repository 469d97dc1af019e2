# Flat timing of the hierarchy

source [file join [file dirname [info script]] layout_checks verdict.tcl]
source [file join [file dirname [info script]] layout_checks parasitics.tcl]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "flat_timing $mode $corner"
open_report $::env(FLAT_REPORT)

# Run a tool command and keep its messages, which must hold no warning
proc quiet {label command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set messages [sta::redirect_string_end]
    if {$failed} {
        error "$label: $result"
    }
    set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
    if {[llength $warnings]} {
        error "$label: [llength $warnings] warnings, first [lindex $warnings 0]"
    }
    return $result
}

# Convert a slack to ns, where a slack past a millisecond means that nothing was timed
proc nanoseconds {seconds} {
    if {abs($seconds) > 1e-3} {
        error "no constrained path"
    }
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Turn an error in any step into a failed verdict
if {[catch {
    # Name the corner's Liberty files
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach macro $::env(FLAT_MACROS) {
        lappend libraries $platform/lib/${macro}_$macro_corner.lib
    }

    # Check every input first
    set inputs [concat $libraries [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
        $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]]
    foreach path $inputs {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }
    set design $::env(FLAT_DESIGN)
    set tiles $::env(FLAT_TILES)
    note "$name: $design with [llength $tiles] tile copies, $::env(FLAT_SDC)"

    # Read the libraries and both netlists
    foreach library $libraries {
        quiet "read_liberty [file tail $library]" { read_liberty $library }
    }
    quiet "read_verilog" { read_verilog $::env(FLAT_TILE_NETLIST) }
    quiet "read_verilog" { read_verilog $::env(FLAT_TOP_NETLIST) }
    if {![quiet "link_design" { link_design -no_black_boxes $design }]} {
        error "link_design failed"
    }

    # Check that each tile copy holds the tile's netlist and that every cell has a model
    foreach tile $tiles {
        set instance [get_cells -quiet $tile]
        if {![llength $instance] || ![get_property $instance is_hierarchical]} {
            error "$tile is not a hierarchical instance"
        }
        set inside [llength [get_cells -quiet $tile/*]]
        if {!$inside} {
            error "$tile is empty"
        }
        note "$name: $tile holds $inside cells"
    }
    set unbound 0
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
            incr unbound
        }
    }
    if {$unbound} {
        error "$unbound cells without a Liberty model"
    }

    # Read the parasitics, the tile's once for each copy
    quiet "read_spef" { read_spef $::env(FLAT_TOP_SPEF) }
    foreach tile $tiles {
        quiet "read_spef -path $tile" { read_spef -path $tile $::env(FLAT_TILE_SPEF) }
    }

    # Check that every driver with a load is annotated
    check_annotation
    note "$name: every loaded driver annotated"

    # Read the top's constraints alone, with the tree built
    # The tile's port budgets are left out, because the flat run times the paths that they budget.
    set ::clock_tree_built 1
    quiet "read_sdc" { read_sdc $::env(FLAT_SDC) }
    set_propagated_clock [all_clocks]

    # Time recovery, removal and clock gating too
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # Measure the worst slack and the total negative slack
    set setup [nanoseconds [sta::worst_slack_cmd max]]
    set hold [nanoseconds [sta::worst_slack_cmd min]]
    set setup_tns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    set hold_tns [format %.4f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    note "figure setup_wns_ns $setup"
    note "figure setup_tns_ns $setup_tns"
    note "figure hold_wns_ns $hold"
    note "figure hold_tns_ns $hold_tns"

    # Measure each tile's mean register clock arrival against the top's, without the derates
    # The top balances its tree on the tile's insertion delay; this is the flat netlist's view of that balance.
    unset_timing_derate
    set top_arrivals {}
    foreach tile $tiles {
        set tile_arrivals($tile) {}
    }
    foreach pin [all_registers -clock_pins] {
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        if {[lsearch $::env(FLAT_MACROS) $reference] >= 0 || [string match *lgcp* $reference]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set owner [lindex [split [get_full_name $pin] /] 0]
        if {$owner in $tiles} {
            lappend tile_arrivals($owner) $arrival
        } else {
            lappend top_arrivals $arrival
        }
    }
    if {![llength $top_arrivals]} {
        error "no register of the top's own"
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    note [format "figure register_mean_ns %.4f" $top_mean]
    foreach tile $tiles {
        if {![llength $tile_arrivals($tile)]} {
            error "no register in $tile"
        }
        set mean [expr {[tcl::mathop::+ {*}$tile_arrivals($tile)] / [llength $tile_arrivals($tile)]}]
        note [format "figure %s_register_mean_ns %.4f" $tile $mean]
        note [format "figure %s_offset_ns %.4f" $tile [expr {$mean - $top_mean}]]
    }

    # Keep the worst paths, timed with the derates again as the figures above were
    # Reported after the arrivals without derates, the paths of attempt a29 read +0.424 ns at worst at the slow
    # corner, where the worst slack above was -0.143 ns.
    quiet "read_sdc" { read_sdc $::env(FLAT_SDC) }
    set_propagated_clock [all_clocks]
    puts $report ""
    close $report
    report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $::env(FLAT_REPORT)
    report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $::env(FLAT_REPORT)
    set report [open $::env(FLAT_REPORT) a]
} message]} {
    finish "FAIL $message"
}

if {$setup < 0 || $hold < 0} {
    finish "FAIL setup $setup ns, hold $hold ns"
}
finish PASS
