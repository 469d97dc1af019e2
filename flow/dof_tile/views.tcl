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

# The input slew that the Liberty view assumes and states on each input as its max_transition, so that the
# top holds the nets into the tile to it
# The hold delay gates at the tile's inputs are slow to a slow edge: on the routed tile of run dof_tile-r8 at
# the slow corner, the setup constraint of cfg_wdata[2] grew by 0.06, 0.11, 0.15 and 0.18 ns at an input slew
# of 0.1 to 0.4 ns, and by 0.28 ns at the 0.754 ns that reached it in run boxfish_dof-r8, where 133 of the
# 780 tile input pins saw more than 0.4 ns (up to 1.89 ns).
set input_slew 0.4

# Give an input's setup or hold constraint for one data edge, in ns, as the top times it with derates
# Setup is the late data delay less the early capture clock latency plus the register's setup, and hold the
# early data delay less the late capture latency, negated, plus the register's hold, both from an arrival at
# zero and the worst over the input's register checks; "" where the input reaches no register check.
proc check_value {port check edge} {
    set side [dict get {setup max hold min} $check]
    set sign [dict get {setup 1 hold -1} $check]
    set value ""
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side] {
        if {[$path_end is_output_delay] || [$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
        set margin [expr {1e9 * ($sign * ([$path_end data_arrival_time] - [$path_end target_clk_delay]) + [$path_end margin])}]
        set value [expr {$value eq "" ? $margin : max($value, $margin)}]
    }
    return $value
}

# Write the Liberty view from the timing model and the input checks measured with the derates
# OpenSTA's write_timing_model gives each input one scalar setup and hold constraint, computed without the
# session's derates, while the top times a partition's check arcs underated: the 5% inside the tile (about
# 0.13 ns at the slow corner on an input with a hold delay gate) would be lost. Each check constraint is
# therefore replaced by the same check timed here with the derates, hold at an ideal input edge (the earliest
# data), setup at the stated input slew, which each input then states as its max_transition. The model's
# arcs must match these checks one for one.
proc write_view {} {
    set stem [file rootname $::env(STAGE_OUTPUT)]

    # The model first, in the session as read: after the path searches below it would carry derated delays
    # on its clock-to-output arcs (about 25 ps more at the slow corner), which the top derates again
    write_timing_model -library_name dof_tile_$::env(CORNER) -cell_name dof_tile $stem.model.lib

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
