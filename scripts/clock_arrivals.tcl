# Clock arrival of each register of the top at the slow corner, for comparing trees before and after routing
#
# Reads a top database (ARRIVALS_DB) with the tile's slow view (ARRIVALS_TILE_LIB) and either the routed wires'
# parasitics (ARRIVALS_SPEF) or, with ARRIVALS_SPEF empty, the flow's own clock and signal wire estimate from
# placement, as the tree stage times its tree. Derates are left out, as the tree stage and the repair stage
# balance without them. Writes one line per register clock pin to ARRIVALS_OUT:
#   register,gate,line,arrival_ns,x_um,y_um,depth,driver
# gate: the first clock gate above the register (empty if none); line: the trunk line that feeds it
# (clock_tap_line_*, with the instance's number taken off); depth: the cells from the register up to the clock
# pin; driver: the cell that drives the register's clock pin. Usage, from the checkout:
#   ARRIVALS_DB=build/boxfish_dof/9_cts.odb ARRIVALS_SPEF= ARRIVALS_TILE_LIB=build/dof_tile/dof_tile_slow.lib \
#       ARRIVALS_OUT=... openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl
# and compare two such files with scripts/clock_spread.py.

foreach name {ARRIVALS_DB ARRIVALS_SPEF ARRIVALS_TILE_LIB ARRIVALS_OUT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        error "clock_arrivals: $name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
set inputs [list $::env(ARRIVALS_DB) $::env(ARRIVALS_TILE_LIB) $sram flow/sdc/boxfish_dof_func.sdc flow/boxfish_dof/layers.tcl]
if {$::env(ARRIVALS_SPEF) ne ""} {
    lappend inputs $::env(ARRIVALS_SPEF)
}
foreach path $inputs {
    if {![file isfile $path]} {
        error "clock_arrivals: missing input $path"
    }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram
read_liberty $::env(ARRIVALS_TILE_LIB)
read_db $::env(ARRIVALS_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
if {$::env(ARRIVALS_SPEF) ne ""} {
    read_spef $::env(ARRIVALS_SPEF)
} else {
    source flow/boxfish_dof/layers.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc flow/sdc/boxfish_dof_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set out [open $::env(ARRIVALS_OUT) w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    # Walk up from the register to the first cell without an input on a net, noting the first gate and line
    set gate ""
    set line ""
    set path {}
    set net [$clock getNet]
    while {[llength $path] < 100} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        lappend path [$cell getName]
        if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" && $gate eq ""} {
            set gate [$cell getName]
        }
        if {$line eq "" && [string match clock_tap_line* [$cell getName]]} {
            set line [regsub {_\d+$} [$cell getName] ""]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock_arrivals: no clock arrival at [$inst getName]/CLK"
    }
    lassign [$clock getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    puts $out [format "%s,%s,%s,%.4f,%.1f,%.1f,%d,%s" [$inst getName] $gate $line $arrival \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $path] [lindex $path 0]]
    incr count
}
close $out
if {$count == 0} {
    error "clock_arrivals: no register clock pin found"
}
puts "clock_arrivals: $count register clock pins written to $::env(ARRIVALS_OUT)"
