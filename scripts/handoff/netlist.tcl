# Hand-off netlist linked alone, with its parasitics

source [file join [file dirname [info script]] .. layout_checks verdict.tcl]
source [file join [file dirname [info script]] .. layout_checks parasitics.tcl]
source [file join [file dirname [info script]] common.tcl]
set level $::env(HANDOFF_LEVEL)
set netlist $::env(HANDOFF_NETLIST)
set name "netlist $level [file tail $netlist]"
open_report $::env(HANDOFF_REPORT)

# Turn an error in any step into a failed verdict
if {[catch {
    # Name the slow corner's Liberty files, the level's own cells after the kit's
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set libraries [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners slow].lib]
    foreach library $::env(HANDOFF_LIBS) {
        lappend libraries [string map [list %CORNER% slow %SRAM% [dict get $sram_corners slow]] $library]
    }
    set inputs [concat $libraries [list $netlist]]
    if {$::env(HANDOFF_SPEF) ne ""} {
        lappend inputs $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)
    }
    foreach path $inputs {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }

    # Link the netlist on the Liberty views alone, as a flat timing run of the chip would
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $netlist
    link_design $level
    note "netlist instances [llength [get_cells *]]"
    note "netlist ports [llength [get_ports *]]"

    # Read the constraints and parasitics onto the netlist, and stop unless every loaded driver has them
    if {$::env(HANDOFF_SPEF) ne ""} {
        read_sdc $::env(HANDOFF_SDC)
        read_spef $::env(HANDOFF_SPEF)
        check_annotation
        note "$name: parasitics from $::env(HANDOFF_SPEF) on every loaded driver"
    }
} message]} {
    finish "FAIL $message"
}
finish PASS
