# Routed database timed beside the hand-off views

source [file join [file dirname [info script]] .. layout_checks verdict.tcl]
source [file join [file dirname [info script]] .. layout_checks parasitics.tcl]
source [file join [file dirname [info script]] common.tcl]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set name "routed $level $corner"
open_report $::env(HANDOFF_REPORT)

# Take each sample input's checks as the view gives them, from an arrival at zero
# Setup is the data delay less the clock latency plus the register's setup, and hold the reverse.
# A path to a register under set_max_delay counts too. A plain view has it as the model writes it, a setup arc
# against the capturing clock's latency. A derated view has it as the SDC times it, the period less the slack,
# because the top's reset is bounded with -ignore_clock_latency.
# A path delay that ends on a pin blocked by case analysis has no capturing clock, and the model leaves it out.
# A view whose checks are derated is read with the SDC's derates still set, hold at an ideal input edge and
# setup at the stated input slew; a plain view without derates at an ideal edge.
proc input_checks {} {
    set derated [expr {$::env(HANDOFF_MODEL_CHECKS) eq "derated"}]
    set period [[sta::find_clock clk_core] period]
    foreach port $::env(HANDOFF_INPUTS) {
        set_input_delay 0.0 -clock clk_core [get_ports $port]
        foreach edge {rise fall} {
            foreach {check side sign} {setup max 1 hold min -1} {
                set slew [expr {$check eq "setup" && $derated ? $::env(HANDOFF_MODEL_SLEW) : 0.0}]
                set_input_transition $slew [get_ports $port]
                set value ""
                foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] {
                    if {[$path_end is_output_delay] || [$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
                    if {$derated && [$path_end is_path_delay]} {
                        if {$check ne "setup"} {
                            error "$port has a minimum path delay, which a view cannot state"
                        }
                        set margin [expr {1e9 * ($period - [$path_end data_required_time] + [$path_end data_arrival_time])}]
                    } else {
                        set margin [expr {1e9 * ($sign * ([$path_end data_arrival_time] - [$path_end target_clk_delay]) + [$path_end margin])}]
                    }
                    set value [expr {$value eq "" ? $margin : max($value, $margin)}]
                }
                note "db $check $port $edge [figure_text $value]"
            }
        }
        set_input_transition 0.0 [get_ports $port]
    }
}

# Turn an error in any step into a failed verdict
if {[catch {
    # Name the corner's Liberty files, the level's own cells after the kit's
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set libraries [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    foreach library $::env(HANDOFF_LIBS) {
        lappend libraries [string map [list %CORNER% $corner %SRAM% [dict get $sram_corners $corner]] $library]
    }

    # Check every input first
    foreach path [concat $libraries [list $::env(HANDOFF_DATABASE) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]] {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }

    # Read the routed database with the handed-off parasitics and functional constraints
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(HANDOFF_DATABASE)
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        error "$::env(HANDOFF_DATABASE) holds [$block getName], not $level"
    }
    note "$name: $level from $::env(HANDOFF_DATABASE)"
    read_sdc $::env(HANDOFF_SDC)
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    check_annotation
    note "$name: parasitics from $::env(HANDOFF_SPEF) on every loaded driver"

    # Time the inputs of a view with derated checks first, then drop the derates, as the timing model writes
    # everything else without them
    if {$::env(HANDOFF_MODEL_CHECKS) ni {plain derated}} {
        error "unknown HANDOFF_MODEL_CHECKS $::env(HANDOFF_MODEL_CHECKS)"
    }
    if {$::env(HANDOFF_MODEL_CHECKS) eq "derated"} {
        input_checks
    }
    unset_timing_derate

    # Give the outline, the pins and the layers that hold shapes, once for all corners
    if {$::env(HANDOFF_DUMP)} {
        set die [$block getDieArea]
        note "db die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
        foreach bterm [$block getBTerms] {
            set direction [string tolower [$bterm getIoType]]
            set use [string tolower [$bterm getSigType]]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    note "db pin [$bterm getName] $direction $use [box_text $box]"
                }
            }
        }

        # Collect layers from the cells' masters, the supply wires and the signal wires
        set layers {}
        set seen {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[dict exists $seen [$master getName]]} continue
            dict set seen [$master getName] 1
            foreach box [$master getObstructions] {
                dict set layers [[$box getTechLayer] getName] 1
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne "NULL"} {
                            dict set layers [[$box getTechLayer] getName] 1
                        }
                    }
                }
            }
        }
        set decoder [odb::dbWireDecoder]
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] ne "NULL"} {
                        dict set layers [[$box getTechLayer] getName] 1
                    }
                }
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            $decoder begin $wire
            while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                    dict set layers [[$decoder getLayer] getName] 1
                }
            }
        }
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING" && [dict exists $layers [$layer getName]]} {
                note "db layer [$layer getName]"
            }
        }
    }

    # Measure the insertion delay to every register, with the latency inside macros
    insertion db

    # Give the spread of the plain registers' clock pins too, macros apart
    set arrivals {}
    set fall_edge [expr {1e9 * [[sta::find_clock clk_core] time fall]}]
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        foreach edge {rise fall} {
            dict lappend arrivals $edge [expr {[get_property $pin arrival_max_$edge] - ($edge eq "fall" ? $fall_edge : 0.0)}]
        }
    }
    foreach edge {rise fall} {
        note [format "db registers %s %d pins from %.5f to %.5f" $edge [llength [dict get $arrivals $edge]] \
            [tcl::mathfunc::min {*}[dict get $arrivals $edge]] [tcl::mathfunc::max {*}[dict get $arrivals $edge]]]
    }
    if {$::env(HANDOFF_MODEL_CHECKS) eq "plain"} {
        input_checks
    }

    # Take each sample output's clock-to-output at the given load, late and early
    foreach port $::env(HANDOFF_OUTPUTS) {
        set_load $::env(HANDOFF_LOAD) [get_ports $port]
        foreach edge {rise fall} {
            foreach {kind side} {output max early min} {
                set value ""
                foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -unconstrained] {
                    set value [expr {1e9 * [$path_end data_arrival_time]}]
                }
                note "db $kind $port $edge [figure_text $value]"
            }
        }
    }
} message]} {
    finish "FAIL $message"
}
finish PASS
