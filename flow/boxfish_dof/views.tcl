# boxfish_dof views

# Read the one corner of this view
# A view is written with one corner loaded, because with several the fast view gets the slow delays.
set writing_views 1
set ::clock_tree_built 1
source $::env(FLOW_LEVEL)/liberty.tcl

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

# The input slew that the Liberty view assumes and states on each input as its max_transition
# An sg13g2_buf_2 at each pin gives at most 0.22 ns on the layer inputs at the slow corner (median 0.08 ns),
# because the block's own wire to its first cell is up to about 360 um long (routed top of commit 6dae640
# before its repair stage). 0.4 ns, the tile's figure, leaves about 60 fF for the chip's wire. The wires
# behind the scan inputs, up to 880 um, take a buf_2 to 0.57 ns and a buf_4 to 0.30 ns, so the chip must
# drive those harder.
set input_slew 0.4

# Give an input's setup or hold constraint for one data edge, in ns, as the SDC times it with derates
# Setup is the late data delay less the early capture clock latency plus the register's setup, and hold the
# early data delay less the late capture latency, negated, plus the register's hold, both from an arrival at
# zero and the worst over the input's register checks; "" where the input reaches no register check.
# The reset's only check is its set_max_delay -ignore_clock_latency to the synchronizer, which the model
# would turn into a recovery check against the synchronizer's clock latency. It is given instead as the SDC
# times it: the bound from the clock edge at the pin, counted back from the next edge, so the period less the
# slack from an arrival at zero.
proc check_value {port check edge} {
    set side [dict get {setup max hold min} $check]
    set sign [dict get {setup 1 hold -1} $check]
    set period [[sta::find_clock clk_core] period]
    set value ""
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side] {
        if {[$path_end is_output_delay] || [$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
        if {[$path_end is_path_delay]} {
            if {$check ne "setup"} {
                error "views: [get_full_name $port] has a minimum path delay, which the view cannot state"
            }
            set margin [expr {1e9 * ($period - [$path_end data_required_time] + [$path_end data_arrival_time])}]
        } else {
            set margin [expr {1e9 * ($sign * ([$path_end data_arrival_time] - [$path_end target_clk_delay]) + [$path_end margin])}]
        }
        set value [expr {$value eq "" ? $margin : max($value, $margin)}]
    }
    return $value
}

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

# Write the Liberty view from the timing model, the input checks measured with the derates and the clock tree
# paths with the tiles' insertion
# OpenSTA's write_timing_model gives each input one scalar setup and hold constraint, computed without the
# session's derates and at an ideal input edge, while the chip times a macro's check arcs underated. Each check
# constraint is therefore replaced by the same check timed here with the derates, hold at an ideal input edge
# (the earliest data), setup at the stated input slew, which each input then states as its max_transition.
proc write_view {} {
    set stem [file rootname $::env(STAGE_OUTPUT)]

    # Write the model first, in the session as read
    # After the path searches below it would carry derated delays on its clock-to-output arcs.
    write_timing_model -library_name boxfish_dof_$::corner -cell_name boxfish_dof $stem.model.lib

    # Time the input checks with the derates
    set inputs [all_inputs -no_clocks]
    set values [dict create]
    foreach port $inputs {
        set_input_delay 0.0 -clock clk_core $port
    }
    foreach {check slew} [list hold 0.0 setup $::input_slew] {
        set_input_transition $slew $inputs
        foreach port $inputs {
            foreach edge {rise fall} {
                dict set values "[get_full_name $port] $check $edge" [check_value $port $check $edge]
            }
        }
    }
    set stream [open $stem.checks w]
    dict for {key value} $values {
        puts $stream "$key [expr {$value eq "" ? "none" : [format %.5f $value]}]"
    }
    close $stream

    # State the insertion in the model, then write the view with the timed checks
    # state_insertion drops the derates, so it must come after the checks are timed.
    state_insertion $stem.model.lib
    exec python3 $::env(FLOW_COMMON)/liberty_view.py --model $stem.model.lib --checks $stem.checks \
        --input-slew $::input_slew --out $::env(STAGE_OUTPUT) >@ stdout
}

# Abstract, timing view of the one loaded corner, or constraints of one mode
switch [file extension $::env(STAGE_OUTPUT)] {
    .lef {
        write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
    }
    .lib {
        write_view
    }
    .sdc {
        write_sdc -no_timestamp $::env(STAGE_OUTPUT)
    }
}
puts "views: $::env(STAGE_OUTPUT) written"
