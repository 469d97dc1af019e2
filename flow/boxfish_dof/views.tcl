# boxfish_dof views

# Read the one corner of this view
set writing_views 1
set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram.lib
read_liberty [dict get [list slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)] $corner]

# Read the routed top with its wires
read_db $::env(STAGE_INPUT)
# The timing model leaves out the ports' driving cell, which it would count into every input arc; the SDC
# view keeps it
if {[file extension $::env(STAGE_OUTPUT)] eq ".lib"} {
    set source [open $::env(SDC)]
    set constraints [read $source]
    close $source
    set driving [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
    if {$driving == 0} {
        error "views: $::env(SDC) sets no driving cell to leave out"
    }
    set model_sdc [file rootname $::env(STAGE_OUTPUT)].model.sdc
    set target [open $model_sdc w]
    puts $target "# $::env(SDC) without its $driving set_driving_cell lines, written by [info script] for the timing model"
    puts -nonewline $target $constraints
    close $target
    read_sdc $model_sdc
} else {
    read_sdc $::env(SDC)
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# The corner's parasitics, scaled from the nominal extraction as sign-off scales them
read_spef [file dirname $::env(STAGE_OUTPUT)]/boxfish_dof_$corner.spef

# State the clock insertion delays of clk_core with the latency inside the tiles
# write_timing_model takes the clock tree paths from the sinks of the earliest and latest latency, but writes
# their delay to the sink's pin: where the latest sink is a tile, its own insertion delay is left out. In
# run boxfish_dof-r9 the fast view gave 2.02 ns, the arrival at u_tile_3/clk_core, below its own earliest
# of 2.28 ns, where the latency to the tile's registers was 2.97 ns. The view's four clock tree path values
# are replaced by the latencies that report_clock_latency gives with the latency inside macros, underated as
# the model is.
proc state_insertion {path} {
    unset_timing_derate
    sta::redirect_string_begin
    report_clock_latency -clock clk_core -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set arguments {}
    foreach edge {rise fall} {
        if {![regexp "\n$edge -> $edge\n.*?\n\\s*(-?\[0-9.\]+) +(-?\[0-9.\]+) latency\n" $report -> min max]} {
            error "views: unparsed clock latency report: $report"
        }
        lappend arguments --min-$edge $min --max-$edge $max
    }
    exec python3 $::env(FLOW_COMMON)/liberty_clock_tree.py --lib $path --pin clk_core {*}$arguments >@ stdout
}

# Abstract, timing view of the one loaded corner, or constraints of one mode
switch [file extension $::env(STAGE_OUTPUT)] {
    .lef {
        write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
    }
    .lib {
        write_timing_model -library_name boxfish_dof_$corner -cell_name boxfish_dof $::env(STAGE_OUTPUT)
        state_insertion $::env(STAGE_OUTPUT)
    }
    .sdc {
        write_sdc -no_timestamp $::env(STAGE_OUTPUT)
    }
}
puts "views: $::env(STAGE_OUTPUT) written"
