# dof_tile views

# Leave out the ports' driving cell in the timing views only, because the timing model would count it into every arc
if {[file extension $::env(STAGE_OUTPUT)] ne ".sdc"} {
    set writing_views 1
}
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
set_propagated_clock [all_clocks]
# The corner's parasitics, scaled from the nominal extraction as sign-off scales them, so that the views time
# the tile as sign-off and the top's flat timing do
read_spef [file dirname $::env(STAGE_OUTPUT)]/dof_tile_$::env(CORNER).spef

# Abstract, timing view of the one loaded corner, or constraints of one mode
switch [file extension $::env(STAGE_OUTPUT)] {
    .lef {
        write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
    }
    .lib {
        write_timing_model -library_name dof_tile_$::env(CORNER) -cell_name dof_tile $::env(STAGE_OUTPUT)
    }
    .sdc {
        write_sdc -no_timestamp $::env(STAGE_OUTPUT)
    }
}
puts "views: $::env(STAGE_OUTPUT) written"
