# Antenna repair on the routed database

set ::clock_tree_built 1
source $::env(FLOW_LEVEL)/session.tcl
set_propagated_clock [all_clocks]

# Count the violations that detailed routing left
proc antenna_nets {report} {
    check_antennas -report_file $report
    set file [open $report]
    set text [read $file]
    close $file
    return [regexp -all -line {^\s*Net:} $text]
}
set violating [antenna_nets $::env(REPORTS)/11_antenna.before.rpt]
puts "antenna: $violating nets over the ratio after detailed routing"

# Add diodes and route again where needed, up to three rounds
# The fill is taken out first, so that the diodes find free sites next to the gates.
set round 0
while {$violating && $round < 3} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::env(REPORTS)/11_antenna.drc.rpt -droute_end_iter 64 -verbose 1
    set violating [antenna_nets $::env(REPORTS)/11_antenna.round$round.rpt]
    puts "antenna: round $round leaves $violating nets over the ratio"
}
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
