# Detailed route

# Count port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_LEVEL)/session.tcl

# Fill the rows before routing
# Decap cells are left out, because their Metal1 breaks the kit's spacing rules next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route
detailed_route -output_drc $::env(REPORTS)/11_detail_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS)/11_detail_route.antenna.rpt

write_db $::env(STAGE_OUTPUT)

# Count what is left
set violations 0
if {[file exists $::env(REPORTS)/11_detail_route.drc.rpt]} {
    set file [open $::env(REPORTS)/11_detail_route.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "route: $violations routing violations left"
