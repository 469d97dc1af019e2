# Global route

# Count port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_LEVEL)/session.tcl
set_propagated_clock [all_clocks]

# Reserve part of each layer for the detailed router
# Metal2 carries the cells' pin access and is the slowest layer to route when crowded.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists global_route_flags]} {
    set global_route_flags {}
}
global_route {*}$global_route_flags -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/10_global_route.congestion.rpt -verbose

# Repair on the routed wires, between an incremental start and end of the global route
# The incremental router can count an edge's usage below zero and stop with GRT-0228 (usage 65535 on a
# 16-bit count). The repairs made until then stay, and the legalized placement is routed afresh, which counts
# every edge again from nothing. Any other error stops the stage.
proc repair_on_route {repairs label} {
    if {[catch {
        global_route -start_incremental
        uplevel #0 $repairs
        if {[llength [info procs ::keep_slices]]} {
            keep_slices
        }
        detailed_placement
        global_route -end_incremental {*}$::global_route_flags \
            -congestion_report_file $::env(REPORTS)/10_global_route.$label.rpt
    } message]} {
        if {![string match *GRT-0228* $message]} {
            error $message
        }
        puts "route: $label: the incremental route stopped on GRT-0228, so the placement is legalized and routed afresh"
        if {[llength [info procs ::keep_slices]]} {
            keep_slices
        }
        detailed_placement
        global_route {*}$::global_route_flags -congestion_iterations 50 \
            -congestion_report_file $::env(REPORTS)/10_global_route.$label.rpt
    }
}

# The resizer sees its own new nets as placement estimates until they are routed again, so the
# repair is repeated on the rerouted wires while it still gains.
# A level may ask the rounds for setup margin (route_setup_margin, in ns) where sign-off reads worse than
# the global route's estimate.
if {![info exists route_repair_rounds]} {
    set route_repair_rounds 3
}
set setup_repair {repair_timing -setup -skip_last_gasp}
set setup_goal 0.0
if {[info exists route_setup_margin]} {
    lappend setup_repair -setup_margin $route_setup_margin
    set setup_goal [expr {$route_setup_margin * 1e-9}]
}
set worst -1e9
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    set slack [sta::worst_slack_cmd max]
    puts [format "route: round %d starts at %.3f ns" $round [expr {$slack * 1e9}]]
    if {$slack >= $setup_goal || $slack <= $worst + 20e-12} break
    set worst $slack
    set repairs {}
    if {$round == 1 || [info exists route_repair_design_always]} {
        lappend repairs repair_design_free
    }
    lappend repairs $setup_repair {repair_timing -hold -hold_margin 0.06}
    repair_on_route [join $repairs \n] round$round
}

# Repair slew and load once more on the last route, where the rounds stopped on slack alone
if {[info exists route_repair_design_always]} {
    estimate_parasitics -global_routing
    repair_on_route repair_design_free final
}

# Repair antennas with diodes
# The few nets that the detailed routes still leave over the ratio are repaired on the routed database.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50 {*}$global_route_flags
if {[llength [info procs keep_slices]]} {
    keep_slices
}
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)
set legal 1
set parasitics -global_routing
source $::env(FLOW_COMMON)/placed_checks.tcl
