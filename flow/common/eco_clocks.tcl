# Clock repair on extracted wires

set clock_window 0.3
set clock_reach 300000
set clock_fanout 8
# Judge the registers' clock slew at the slow corner against the typical corner's limit of 0.15 ns
set clock_sink_slew 0.15

proc clock_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Give the latest rising arrival or slew of one pin, which is the slow corner's
proc clock_pin_value {iterm property} {
    set value [get_property [get_pins [clock_pin_name $iterm]] $property]
    if {![string is double -strict $value] || abs($value) > 1e3} {
        error "eco: no clock $property at [clock_pin_name $iterm]"
    }
    return $value
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]}]
}

# Give the clock net that drives a cell's clock input
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend sinks $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            return {}
        } else {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output eq "NULL"} {
                return {}
            }

            # Skip the tree builder's dummy loads, whose outputs are left open
            if {[$output getNet] eq "NULL"} continue
            set below [clock_sinks_below [$output getNet]]
            if {![llength $below]} {
                return {}
            }
            lappend sinks {*}$below
        }
    }
    return $sinks
}

# Feed each late branch from an earlier net above it
# The tree was balanced on placement estimates, and the routed clock wires leave whole branches up to
# 0.6 ns later than the mean register arrival. A late branch is a buffer or a clock gate whose registers
# arrive on average more than clock_window after the mean, none of them before it. Its input moves up the
# buffers above it to the first net that brings its average within half the window of the mean, without
# taking any register more than the window early. The net must be driven by a buffer within clock_reach
# beyond the present wire and keep a fanout of 8, because a clock gate's own output is weak. Early branches
# are left alone.
proc feed_late_branches {} {
    global block
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [$inst findITerm CLK] ne "NULL"} {
            lappend arrivals [clock_pin_value [$inst findITerm CLK] arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Find the late branch heads, clock gates ahead of their leaves
    set heads {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [$inst findITerm X]
        } else {
            continue
        }
        set input [clock_input $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        set sinks [clock_sinks_below [$output getNet]]
        if {![llength $sinks]} continue
        set values {}
        foreach iterm $sinks {
            lappend values [clock_pin_value $iterm arrival_max_rise]
        }
        set earliest [tcl::mathfunc::min {*}$values]
        set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$average - $mean <= $::clock_window || $earliest <= $mean} continue
        lappend heads [list $inst $input $earliest $average [clock_pin_value $input arrival_max_rise]]
    }

    # Move the highest late heads first, so that a late branch moves whole, and skip every head below one moved
    set moved 0
    set touched [dict create]
    foreach entry [lsort -real -increasing -index 4 $heads] {
        lassign $entry inst input earliest average here
        if {[dict exists $touched [$inst getName]]} continue
        set net [$input getNet]
        lassign [$inst getLocation] x y
        set reach $::clock_reach
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set reach [expr {$reach + abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        set best ""
        set walk $net
        while {[$walk getFirstOutput] ne "NULL"} {
            set above [[$walk getFirstOutput] getInst]
            set master [[$above getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
            set walk [[clock_input $above] getNet]
            if {$walk eq "NULL" || [$walk getSigType] ne "CLOCK"} break
            set loads 0
            foreach iterm [$walk getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            set driver [$walk getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $reach || $loads >= $::clock_fanout} continue
            set gain [expr {$here - [clock_pin_value [clock_input $above] arrival_max_rise]}]
            if {$earliest - $gain < $mean - $::clock_window} break
            set best $walk
            set best_gain $gain
            if {$average - $gain <= $mean + $::clock_window / 2} break
        }
        if {$best eq ""} {
            puts [format "eco: late clock branch %s (%.3f ns, earliest %.3f ns) has no earlier net within reach" \
                [$inst getName] $average $earliest]
            continue
        }

        mark_clock_cells_below $inst touched
        $input disconnect
        $input connect $best
        incr moved
        puts [format "eco: late clock branch %s (%.3f ns, earliest %.3f ns, mean %.3f ns) moves to %s, about %.3f ns earlier" \
            [$inst getName] $average $earliest $mean [$best getName] $best_gain]
    }
    remove_unloaded_clock_cells
    return $moved
}

# Delay each early branch by a chain of cells at its input
# The tree was balanced on placement estimates, and the routed wires leave some gated branches up to 0.7 ns
# before the mean register arrival, which the sign-off's port skew limit of 0.5 ns does not allow. An early
# branch is a buffer or a clock gate whose registers arrive on average more than clock_window before the mean,
# none of them after it. The highest such head gets a chain of delay cells ahead of its clock input, long
# enough to bring its average to the mean without taking any register more than half the window late; the
# chain is built as the tree stage's balancing chains are (a delay gate of about 0.62 ns at the slow corner,
# buffers of about 0.13 ns, a buffer of 0.15 ns driving the head). A branch that needs less than the last
# buffer is left alone. Only levels that set eco_delay_early use it.
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_buf_2 0.13 sg13g2_buf_4 0.15}
proc delay_early_branches {} {
    global block
    lassign $::clock_delay_cells coarse_cell coarse fine_cell fine end_cell end
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [$inst findITerm CLK] ne "NULL"} {
            lappend arrivals [clock_pin_value [$inst findITerm CLK] arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set heads {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [$inst findITerm X]
        } else {
            continue
        }
        set input [clock_input $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        set sinks [clock_sinks_below [$output getNet]]
        if {![llength $sinks]} continue
        set values {}
        foreach iterm $sinks {
            lappend values [clock_pin_value $iterm arrival_max_rise]
        }
        set latest [tcl::mathfunc::max {*}$values]
        set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$mean - $average <= $::clock_window || $latest >= $mean} continue
        lappend heads [list $inst $input $latest $average [clock_pin_value $input arrival_max_rise]]
    }

    # Delay the highest early heads first, and skip every head below one delayed
    set delayed 0
    set touched [dict create]
    foreach entry [lsort -real -increasing -index 4 $heads] {
        lassign $entry inst input latest average here
        if {[dict exists $touched [$inst getName]]} continue
        set need [expr {min($mean - $average, $mean + $::clock_window / 2 - $latest)}]
        if {$need < $end} continue
        set coarse_count [expr {int(($need - $end) / $coarse)}]
        set fine_count [expr {int(($need - $end - $coarse_count * $coarse) / $fine)}]
        set cells [concat [list $end_cell] [lrepeat $fine_count $fine_cell] [lrepeat $coarse_count $coarse_cell]]
        mark_clock_cells_below $inst touched

        # Build the chain from the head back to the net, each cell placed at the head
        set net [$input getNet]
        lassign [$inst getLocation] x y
        set iterm $input
        foreach cell $cells {
            set name clock_delay_[incr ::clock_delay_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            set output [odb::dbNet_create $block ${name}_clock]
            $output setSigType CLOCK
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set iterm [$buffer findITerm A]
            # Hold the chain out of later repair, as the rest of the tree
            lappend ::held $buffer $output
        }
        incr delayed
        puts [format "eco: early clock branch %s (%.3f ns, latest %.3f ns, mean %.3f ns) gets %d delay cells, about %.3f ns" \
            [$inst getName] $average $latest $mean [llength $cells] \
            [expr {$end + $fine_count * $fine + $coarse_count * $coarse}]]
    }
    return $delayed
}
set clock_delay_count 0

# Mark every clock cell below one
proc mark_clock_cells_below {inst name} {
    upvar $name marks
    dict set marks [$inst getName] 1
    foreach pin {X GCLK} {
        set output [$inst findITerm $pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && ![is_register [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
                mark_clock_cells_below [$iterm getInst] marks
            }
        }
    }
}

# Remove the clock buffers and pads that drive nothing after branches moved
proc remove_unloaded_clock_cells {} {
    global block
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            incr ::clock_cells_removed
        }
    }
}
set clock_cells_removed 0

# Buffer the far sinks of each clock net whose registers see a slow clock edge
proc drive_clock_sinks {} {
    global block
    set driven 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set slow 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]
                && [clock_pin_value $iterm slew_max_rise] > $::clock_sink_slew} {
                set slow 1
            }
        }
        if {!$slow} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= 100000} continue
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] first_x first_y members
                if {abs($x - $first_x) + abs($y - $first_y) <= 100000} {
                    lset groups $index 2 [concat $members [list [list $iterm $x $y]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $iterm $x $y]]]
            }
        }
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            set loads {}
            foreach member [lindex $group 2] {
                lassign $member iterm x y
                lappend loads $iterm
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $loads]}]
            set y [expr {$sum_y / [llength $loads]}]
            set name clock_drive_[incr ::clock_drive_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
            set output [odb::dbNet_create $block ${name}_clock]
            $output setSigType CLOCK
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $buffer setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
            $buffer setPlacementStatus PLACED
            puts "eco: clock net [$net getName] gets $name for [llength $loads] sinks"
            incr driven
        }
    }
    return $driven
}
set clock_drive_count 0
