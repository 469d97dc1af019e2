# Top global placement

source flow/boxfish_dof/liberty.tcl
read_db $::env(BUILD)/6_power.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
# Keep the weakest buffer out of repair, since chains of it cost the tile 3.5 ns at placement
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Signals on Metal2 to Metal5, with Metal1 left to the cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Buffer every port, the test pins by hand because buffer_ports skips inputs under case analysis
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $port] -buffer_name ${port}_buffer
}

# Place each line buffer capture register at its A_DOUT pin, in the two rows next to the macro, fixed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set captured 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue

    # Find the flop that each data output drives, in pin order from west to east
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock]} {
                lappend flops [list [lindex [$iterm getAvgXY] 1] $flop]
            }
        }
    }
    set flops [lsort -integer -index 0 $flops]

    # The two rows on the pin side: above a mirrored macro, below an upright one
    set box [$macro getBBox]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {[$macro getOrient] eq "MX"} {
            if {[$row_box yMin] >= [$box yMax] + $halo} { lappend rows [list [$row_box yMin] $row] }
        } elseif {[$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list [expr {-[$row_box yMin]}] $row]
        }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 1]

    # Alternate the flops between the rows and keep each clear of its western neighbour
    set ends {0 0}
    set index 0
    foreach entry $flops {
        lassign $entry pin_x flop
        set side [expr {$index % 2}]
        set row [lindex $rows $side 1]
        set site [[$row getSite] getWidth]
        set width [[$flop getMaster] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + $site * round(double($pin_x - $width / 2 - $origin) / $site)}]
        set x [expr {max($x, [lindex $ends $side])}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lset ends $side [expr {$x + $width}]
        incr index
        incr captured
    }
}
puts "capture: $captured registers placed at their line buffer pins"

global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup on the estimated wires
repair_design
estimate_parasitics -placement
repair_timing -setup -verbose
estimate_parasitics -placement

# Join the supply pins of the cells added here
global_connect

write_db $::env(BUILD)/7_global_place.odb
