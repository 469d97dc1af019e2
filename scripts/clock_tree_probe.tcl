# Estimate of a tile tree at the tree stage, for comparing trees before routing
#
# Reads a tile database of the tree stage (PROBE_DB), estimates its wires from placement and prints:
# the clock cells by kind, master, role (leaf: drives a register) and side of the gates; the register clock
# pins by depth; each gate's registers' nominal arrival at the slow corner (count, min, mean, max); and the
# timer's power at the typical corner with the workload's activity (PROBE_SAIF, scope PROBE_SCOPE) on every
# pin but the clock network's, which is left to the timer's propagation from clk_core.
# These are placement estimates, not the routed figures of make power-groups, make clock-inventory or the
# clock report. Usage, from the checkout:
#   PROBE_DB=... PROBE_SAIF=build/clock_baseline/activity/workload.saif PROBE_SCOPE=boxfish_dof_tb/dut/u_tile_0 \
#       openroad -no_init -no_splash -exit scripts/clock_tree_probe.tcl

source [file join [file dirname [info script]] clock_walk.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach name {PROBE_DB PROBE_SAIF PROBE_SCOPE} {
    if {![info exists ::env($name)]} {
        error "clock_tree_probe: $name is not set"
    }
}
foreach path [list $::env(PROBE_DB) $::env(PROBE_SAIF) flow/sdc/dof_tile_func.sdc flow/dof_tile/layers.tcl] {
    if {![file isfile $path]} {
        error "clock_tree_probe: missing input $path"
    }
}

define_corners slow typ
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/dof_tile_func.sdc
source $platform/setRC.tcl
source flow/dof_tile/layers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
walk_clock $block clk_core

# Cells by kind, master, role and side of the gates
foreach key [array names clock_sink] {
    lassign $clock_sink($key) kind depth gate padding driver
    if {$driver ne ""} {
        set leaf($driver) 1
    }
    if {$kind eq "register"} {
        dict incr depths $depth
    }
}
set cells {}
foreach inst [array names clock_cell] {
    lassign $clock_cell($inst) kind depth gate
    set master [[[$block findInst $inst] getMaster] getName]
    set role [expr {[info exists leaf($inst)] ? "leaf" : "inner"}]
    set side [expr {$gate eq "" ? "above" : "below"}]
    dict incr cells "$kind $master $role $side"
    if {[string match delaybuf* $inst]} {
        dict incr balancing "$master $side"
    }
}
foreach key [lsort [dict keys $cells]] {
    puts "clock_tree_probe: cells $key [dict get $cells $key]"
}
if {[info exists balancing]} {
    foreach key [lsort [dict keys $balancing]] {
        puts "clock_tree_probe: balancing $key [dict get $balancing $key]"
    }
}
foreach depth [lsort -integer [dict keys $depths]] {
    puts "clock_tree_probe: registers at level $depth [dict get $depths $depth]"
}

# Nominal arrival of each gate's registers at the slow corner
proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [format "%d %.3f %.3f %.3f" [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}
set all {}
foreach key [array names clock_sink] {
    lassign $clock_sink($key) kind depth gate
    if {$kind ne "register"} continue
    set value [get_property [sta::find_pin [string map {\\ {}} $key]] arrival_max_rise]
    if {$value eq ""} {
        error "clock_tree_probe: no arrival at $key"
    }
    lappend arrival([expr {$gate eq "" ? "free" : $gate}]) $value
    lappend all $value
}
foreach group [lsort [array names arrival]] {
    puts "clock_tree_probe: arrival $group [spread $arrival($group)]"
}
puts "clock_tree_probe: arrival all [spread $all]"

# Power at the typical corner, the clock network left to the timer
read_saif -scope $::env(PROBE_SCOPE) $::env(PROBE_SAIF)
set cleared 0
foreach inst [array names clock_cell] {
    foreach iterm [[$block findInst $inst] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [sta::find_pin [string map {\\ {}} "$inst/[[$iterm getMTerm] getName]"]]
        if {$pin ne "NULL" && $pin ne ""} {
            unset_power_activity -pins $pin
            incr cleared
        }
    }
}
foreach key [array names clock_sink] {
    unset_power_activity -pins [sta::find_pin [string map {\\ {}} $key]]
    incr cleared
}
puts "clock_tree_probe: $cleared clock pins left to the timer"
sta::redirect_string_begin
report_power -scene typ -digits 6
set text [sta::redirect_string_end]
foreach group {Sequential Combinational Clock Total} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
        error "clock_tree_probe: unparsed power report, no $group line"
    }
    puts [format "clock_tree_probe: power %s %.3f mW" [string tolower $group] [expr {$total * 1e3}]]
}
