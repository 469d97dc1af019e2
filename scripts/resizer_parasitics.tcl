# Which wires the resizer's hold repair times a path on, against the extracted wires that the repair stage reads
#
# Opens a routed top database in the repair stage's session (the level's session.tcl, both corners), reads
# extracted parasitics at both corners, the constraints again and the parasitics again, as the repair stage's
# load_parasitics does, and then runs one hold repair as that stage does. Before and after the repair it prints
# the hold path to one endpoint at the fast corner and the wire capacitance of the nets named. A net whose wire
# differs after the repair was timed by the resizer on an estimate in place of its extracted wire.
#
# Environment: FLOW_LEVEL, FLOW_COMMON, PLATFORM_DIR, SDC, TILE_LIB_SLOW, TILE_LIB_TYP, TILE_LIB_FAST,
# STAGE_INPUT (the database) as for the repair stage, and
#   PROBE_SPEF_SLOW, PROBE_SPEF_FAST   extracted parasitics of that database at each corner
#   PROBE_ENDPOINT                     the endpoint pin whose hold path is printed
#   PROBE_NETS                         nets whose wire capacitance is printed
#   PROBE_HOLD_EXTRA                   optional: ns added to the constraints' hold uncertainty before the repair
#   PROBE_HOLD_MARGIN                  optional: the repair's hold margin, 0.05 ns (the repair stage's) if unset
# Nothing is written to the database. Usage, from the checkout, as in run record Clock distribution, section
# Hold at the layer inputs:
#   FLOW_LEVEL=flow/boxfish_dof FLOW_COMMON=flow/common ... openroad -no_init -no_splash -threads 4 \
#       -exit scripts/resizer_parasitics.tcl

foreach name {FLOW_LEVEL FLOW_COMMON SDC STAGE_INPUT PROBE_SPEF_SLOW PROBE_SPEF_FAST PROBE_ENDPOINT PROBE_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "resizer_parasitics: $name is not set"
    }
}
foreach path [list $::env(STAGE_INPUT) $::env(PROBE_SPEF_SLOW) $::env(PROBE_SPEF_FAST) $::env(SDC)] {
    if {![file isfile $path]} {
        error "resizer_parasitics: missing input $path"
    }
}

source $::env(FLOW_LEVEL)/session.tcl
set_propagated_clock [all_clocks]

proc read_extracted {} {
    read_spef -corner slow $::env(PROBE_SPEF_SLOW)
    read_spef -corner fast $::env(PROBE_SPEF_FAST)
}

# The repair stage's order: placement estimates, extracted wires, the constraints again, extracted wires again
estimate_parasitics -placement
read_extracted
read_sdc $::env(SDC)
source $::env(FLOW_COMMON)/test_free.tcl
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
read_extracted

set endpoint [get_pins $::env(PROBE_ENDPOINT)]
if {[llength $endpoint] != 1} {
    error "resizer_parasitics: no single pin $::env(PROBE_ENDPOINT)"
}

proc show {label} {
    puts "resizer_parasitics: $label"
    report_checks -to $::endpoint -path_delay min -scenes fast -fields {cap slew} -digits 4
    foreach name $::env(PROBE_NETS) {
        sta::redirect_string_begin
        report_net -scene fast -digits 5 $name
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text all wire]} {
            error "resizer_parasitics: no wire capacitance for net $name"
        }
        puts "resizer_parasitics: $label: net $name wire $wire pF at fast"
    }
    puts "resizer_parasitics: $label: worst hold slack [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}

show "before repair"
if {[info exists ::env(PROBE_HOLD_EXTRA)] && $::env(PROBE_HOLD_EXTRA) ne ""} {
    set_clock_uncertainty -hold [expr {0.05 + $::env(PROBE_HOLD_EXTRA)}] [get_clocks clk_core]
    puts "resizer_parasitics: hold uncertainty [expr {0.05 + $::env(PROBE_HOLD_EXTRA)}] ns"
}
set margin 0.05
if {[info exists ::env(PROBE_HOLD_MARGIN)] && $::env(PROBE_HOLD_MARGIN) ne ""} {
    set margin $::env(PROBE_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $margin -setup_margin 0.0 -verbose
show "after repair"
