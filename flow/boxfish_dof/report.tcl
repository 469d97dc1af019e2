# Placed timing of the top at one corner and mode

source flow/boxfish_dof/liberty.tcl
read_db $::env(BUILD)/$::env(STAGE).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Count cells and area; macros and tiles apart
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
set reports $::env(BUILD)/reports
file mkdir $reports
set prefix $reports/$::env(STAGE).$mode.$corner

# Check the constraints, counting apart the scan inputs and outputs that stay open until the chains are stitched
check_setup -verbose > $prefix.check_setup.rpt
set scan_inputs 0
set scan_outputs 0
set unconstrained 0
set other_warnings 0
set section 0
set listing [open $prefix.check_setup.rpt]
while {[gets $listing line] >= 0} {
    if {[string match "Warning:*" $line]} {
        set section [string match "*unconstrained endpoints*" $line]
        if {!$section} { incr other_warnings }
    } elseif {$section && [regexp {^\s+(\S+/SCD)$} $line -> name] && [[sta::sta_to_db_pin [get_pins $name]] getNet] eq "NULL"} {
        incr scan_inputs
    } elseif {$section && [regexp {^\s+scan_out\[\d+\]$} $line]} {
        incr scan_outputs
    } elseif {$section && [string trim $line] ne ""} {
        incr unconstrained
    }
}
close $listing

# Setup and hold paths at this corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -max_count 100 > $prefix.electrical.rpt

# List the worst setup paths with their logic depth, buffers apart, for the RTL
set listing [open $prefix.paths.rpt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    set buffers 0
    foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[string match sg13g2_buf* [get_property [get_cells -of $pin] ref_name]]} {
            incr buffers
        } else {
            incr depth
        }
    }
    puts $listing [format "%8.3f  %-60s %-60s depth %2d, buffers %2d" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] $depth $buffers]
}
close $listing

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
    $mode $corner [expr {min(0.0, $setup) * 1e9}] [expr {$tns * 1e9}] [expr {min(0.0, $hold) * 1e9}]]
puts "$mode $corner: unconstrained endpoints $unconstrained besides $scan_inputs open scan inputs and $scan_outputs scan outputs, other check_setup warnings $other_warnings"
puts [format "%s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
puts [format "%s %s: %d cells, %.0f um2 of cells, %.0f um2 of macros, %.1f%% utilization, %.1f%% of the area left by the macros" \
    $mode $corner $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Refuse an unconstrained endpoint or any other constraint warning
if {$unconstrained || $other_warnings} {
    utl::error FLW 9 "check_setup: $unconstrained unconstrained endpoints and $other_warnings other warnings in $prefix.check_setup.rpt"
}
