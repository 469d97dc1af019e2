# Hand-off abstract and timing model read back

source [file join [file dirname [info script]] .. layout_checks verdict.tcl]
source [file join [file dirname [info script]] common.tcl]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set name "abstract $level $corner"
open_report $::env(HANDOFF_REPORT)

# Turn an error in any step into a failed verdict
if {[catch {
    # Check every input first
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set cells $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(HANDOFF_LEF)]
    foreach path [concat $lefs [list $cells $::env(HANDOFF_LIB)]] {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }

    # Read the kit's views, then the level's, as a fresh integration session
    foreach lef [lrange $lefs 0 1] {
        read_lef $lef
    }
    set before [llength [[ord::get_db] getLibs]]
    read_lef $::env(HANDOFF_LEF)
    set masters [concat {*}[lmap lib [lrange [[ord::get_db] getLibs] $before end] { $lib getMasters }]]
    if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $level} {
        error "the LEF defines [lmap master $masters { $master getName }], not $level alone"
    }
    set master [lindex $masters 0]
    if {[$master getType] ne "BLOCK"} {
        error "$level is of class [$master getType], not BLOCK"
    }
    read_liberty $cells
    read_liberty $::env(HANDOFF_LIB)
    set library [sta::find_liberty_cell $level]
    if {$library eq "NULL" || $library eq ""} {
        error "the Liberty has no cell $level"
    }
    note "$name: $level read from $::env(HANDOFF_LEF) and $::env(HANDOFF_LIB)"

    # List the abstract: outline, pins and obstructions in database units
    lassign [$master getOrigin] origin_x origin_y
    note "lef size [$master getWidth] [$master getHeight] $origin_x $origin_y"
    foreach mterm [$master getMTerms] {
        set direction [string tolower [$mterm getIoType]]
        set use [string tolower [$mterm getSigType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                note "lef pin [$mterm getName] $direction $use [box_text $box]"
            }
        }
    }
    foreach box [$master getObstructions] {
        note "lef obs [box_text $box]"
    }

    # List the Liberty's pins, bus members one by one
    foreach port [get_lib_pins $level/*] {
        if {[$port is_bus]} continue
        set kind [expr {[$port is_pwr_gnd] ? "supply" : "signal"}]
        note "lib pin [get_name $port] [get_property $port direction] $kind"
    }

    # Wrap the block in a top whose ports connect straight to its signal pins
    set buses {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
            dict lappend buses $bus $bit
            dict set directions $bus $direction
        } elseif {[regexp {^\w+$} $pin]} {
            dict set buses $pin {}
            dict set directions $pin $direction
        } else {
            error "pin name $pin is neither a plain name nor a bus bit"
        }
    }
    set ports {}
    set connections {}
    dict for {bus bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend ports "    [dict get $directions $bus] $range$bus"
        lappend connections "        .$bus\($bus\)"
    }
    set wrapper [file rootname $::env(HANDOFF_REPORT)].wrapper.v
    set stream [open $wrapper w]
    puts $stream "module handoff_wrapper (\n[join $ports ",\n"]\n);\n    $level u_block (\n[join $connections ",\n"]\n    );\nendmodule"
    close $stream
    read_verilog $wrapper
    link_design handoff_wrapper
    note "$name: $level linked in $wrapper"

    # Time the wrapper from an ideal clock at the block's clock pin
    create_clock -name clk_core -period 10.0 [get_ports clk_core]
    set_propagated_clock [all_clocks]

    # Read the insertion delay that the model gives its clock pin
    insertion lib

    # Read the setup and hold of each sample input at its pin
    foreach port $::env(HANDOFF_INPUTS) {
        set_input_delay 0.0 -clock clk_core [get_ports $port]
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set value ""
                foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] {
                    if {![$path_end is_check]} continue
                    set margin [expr {1e9 * [$path_end margin]}]
                    set value [expr {$value eq "" ? $margin : max($value, $margin)}]
                }
                note "lib $check $port $edge [figure_text $value]"
            }
        }
    }

    # Read the clock-to-output of each sample output at the given load
    foreach port $::env(HANDOFF_OUTPUTS) {
        set_load $::env(HANDOFF_LOAD) [get_ports $port]
        foreach edge {rise fall} {
            set value ""
            foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -unconstrained] {
                set value [expr {1e9 * [$path_end data_arrival_time]}]
            }
            note "lib output $port $edge [figure_text $value]"
        }
    }
} message]} {
    finish "FAIL $message"
}
finish PASS
