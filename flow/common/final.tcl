# Final database, parasitics and netlist

# Count port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_LEVEL)/session.tcl
set_propagated_clock [all_clocks]
set level $::env(DESIGN)
set build [file dirname $::env(STAGE_OUTPUT)]

# Put back any slice register that the antenna repair unlocked
if {[llength [info procs keep_slices]]} {
    keep_slices
}

# Rename the nets that share a name with an instance
# Yosys refuses a netlist in which a cell and a wire have one name.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their instances"

# Write the database, the DEF and the netlist before extraction
# Extraction takes the router's minimum-area patches out of the wires, so nothing is written after it.
set physical {}
foreach master [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $build/$level.v
write_def $build/$level.def
write_db $::env(STAGE_OUTPUT)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level.spef
read_spef $build/$level.spef

# Timing on the extracted wires
set report $::env(REPORTS)/12_final
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout cap slew} -digits 3 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $report.hold.rpt
puts [format "final: setup %.3f ns (TNS %.2f ns) at slow_1p08V_125C, hold %.3f ns at fast_1p32V_m40C, extracted" \
    [expr {1e9 * [sta::worst_slack_scene slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd slow max]}] \
    [expr {1e9 * [sta::worst_slack_scene fast min]}]]
source $::env(FLOW_COMMON)/clock_figures.tcl
