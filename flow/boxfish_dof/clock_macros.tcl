# Clock distribution of the top

source $::env(FLOW_LEVEL)/clock_balance.tcl

# Take the line buffer macros off the clock net
# They are clocked early by lines of their own, built with the trunk.
proc before_tree {} {
    global block
    set ::line_buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
        [$inst findITerm A_CLK] disconnect
        lappend ::line_buffers $inst
    }
    puts "clocks: [llength $::line_buffers] line buffer clock pins taken off the net"
    clone_gates

    # Legalize the moved gates and enable registers before the tree is built
    # Two enable registers moved to one point left both clock pins unconnected after the builder's latency
    # balancing (CTS-0179), because the builder takes sinks that share a location as one.
    detailed_placement
}

# Split the loads of each clock gate into compact groups, each behind a copy of the gate placed at its centre
# A gate's registers lie where their logic is: in attempt a24 the registers of one gate spread over up to
# 1,150 um, their local trees routed 0.3 to 0.57 ns later than the tree stage's estimate while the compact taps
# came within 0.04 ns, and no line can correct a lag that differs between the gates of one tap. A copy has the
# gate's own enable, test enable and clock, so that the function is the same. Taken in order of position, each
# load joins the first group whose centre lies within half of clone_span of it in both directions, or starts a
# group. Halving at the median instead (attempt a27) left groups of fewer than 16 registers up to 400 um wide,
# and those came up to 1.2 ns later than estimated.
set clone_span 200.0
proc load_groups {loads} {
    set half [um [expr {$::clone_span / 2}]]
    set groups {}
    foreach load [lsort -integer -index 1 [lsort -integer -index 2 $loads]] {
        lassign $load iterm x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] sum_x sum_y members
            set count [llength $members]
            if {abs($x - $sum_x / $count) <= $half && abs($y - $sum_y / $count) <= $half} {
                lset groups $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [concat $members [list $load]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $load]]
        }
    }
    return [lmap group $groups {lindex $group 2}]
}
proc clone_gates {} {
    global block
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates $inst
        }
    }
    set split 0
    set copies 0
    set ::gates_moved 0
    set ::enables_moved 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        set groups [load_groups $loads]
        # The gate keeps the group nearest to it and moves to its centre, with an enable register that feeds
        # it alone: in attempt a28 the gates left where placement put them clocked their compact groups up to
        # 0.3 ns after the rest of their tap, 0.5 ns later than estimated.
        lassign [$gate getLocation] gate_x gate_y
        set nearest 0
        set best ""
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [group_centre [lindex $groups $index]] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        lassign [group_centre [lindex $groups $nearest]] x y
        set enable [enable_register $gate]
        move_cell $gate $x $y
        if {$enable ne ""} {
            move_cell $enable $x $y
            incr ::enables_moved
        }
        incr ::gates_moved
        if {[llength $groups] < 2} continue
        incr split
        set count 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            if {$index == $nearest} continue
            set group [lindex $groups $index]
            lassign [group_centre $group] x y
            set name "[$gate getName]_clone_[incr count]"
            set copy [new_cell sg13g2_slgcp_1 $name $x $y]
            foreach pin {GATE SCE CLK} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set net [new_clock_net "[$output getName]_clone_$count"]
            [$copy findITerm GCLK] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            incr copies
        }
    }
    puts "clocks: $split clock gates split, $copies copies added, $::gates_moved gates and $::enables_moved enable registers moved to their loads"
}

# Give the register that drives a gate's enable and nothing else, or ""
proc enable_register {gate} {
    set enable [[$gate findITerm GATE] getNet]
    if {$enable eq "NULL" || [$enable getFirstOutput] eq "NULL"} {
        return ""
    }
    set loads 0
    foreach iterm [$enable getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            incr loads
        }
    }
    set register [[$enable getFirstOutput] getInst]
    set master [$register getMaster]
    if {$loads != 1 || ![$master isSequential] || [$master isBlock] || [$register getPlacementStatus] ne "PLACED"} {
        return ""
    }
    return $register
}

# Move a placed cell to a point on the site grid, as new_cell places one
proc move_cell {inst x y} {
    set site [um 0.48]
    set row [um 3.78]
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row))}]
    $inst setLocation [expr {$x - ($x - [$core xMin]) % $site}] [expr {$y - ($y - [$core yMin]) % $row}]
}
proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Build the root, the trunk lines and the taps, let the tree builder make each tap's local tree, then tune the lines
proc build_tree {} {
    global block
    find_floorplan
    set ::lines {}
    set ::line_pins {}
    set insertion [tile_insertion]

    # Sort the sinks of clk_core by region and band, the tiles apart
    set port_net [$block findNet clk_core]
    set bands {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        set region [region_of $x]
        dict lappend bands $region,[band_of $region $x $y] $iterm
    }
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }

    # Drive the root from the pin, and a fan buffer for the taps from the root
    # The tile lines start at the root, because the farthest tile's line sets the latency of the whole tree.
    set root [new_cell $::line_cell clock_root $::root_x $::root_y]
    [$root findITerm A] connect $port_net
    set trunk [new_clock_net clock_root_clock]
    [$root findITerm X] connect $trunk
    set fan [new_cell $::line_cell clock_fan $::root_x $::root_y]
    [$fan findITerm A] connect $trunk
    set fan_net [new_clock_net clock_fan_clock]
    [$fan findITerm X] connect $fan_net

    # Build one line to each column's strip, and from there one to each band's tap: along the spine to the spine's
    # tap and to the side of the bank, down the strip to the strip's tap, and down the strip and into each channel
    # to the channel's tap
    # The lines to the line buffer macros start at the strip too, so that the macros and their capture registers
    # share the clock path up to that point. The east region's tap has a line of its own.
    set row 0
    set tap_nets {}
    foreach key [lsort [dict keys $bands]] {
        lassign [split $key ,] region band
        set sinks [dict get $bands $key]
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set tap_x [expr {$sum_x / [llength $sinks]}]
        set tap_y [expr {$sum_y / [llength $sinks]}]
        set source $fan_net
        set from_x $::root_x
        if {$region < 4} {
            if {![info exists column($region)]} {
                set column($region) [new_clock_net clock_column_$region]
                build_line clock_column_line_$region $fan_net $::root_x 0 [strip_x $region] $row $column($region)
                incr row
            }
            set source $column($region)
            set from_x [strip_x $region]
        }
        switch $band {
            spine {
                set to_x $tap_x
                set tail {}
            }
            side {
                set to_x $tap_x
                set tail [drop_points $tap_x $::spine_low $tap_y $tap_x]
            }
            default {
                set to_x [strip_x $region]
                set tail [drop_points $to_x $::spine_low $tap_y $tap_x]
            }
        }
        set tap [new_clock_net clock_tap_${region}_$band]
        foreach iterm $sinks {
            $iterm connect $tap
        }
        build_line clock_tap_line_${region}_$band $source $from_x 0 $to_x $row $tap $tail
        lappend tap_nets $tap
        incr row
        puts [format "clocks: tap %s at (%.1f, %.1f) um with %d sinks" [$tap getName] [dbu_um $tap_x] [dbu_um $tap_y] [llength $sinks]]
    }

    # Build one line to each tile's clock pin, each at its shortest
    foreach tile $::tiles {
        set pin [$tile findITerm clk_core]
        lassign [$pin getAvgXY] found x y
        set name [string map {u_tile clock_tile_line} [$tile getName]]
        set net [new_clock_net ${name}_clock]
        $pin connect $net
        build_line $name $trunk $::root_x 0 $x $row $net
        dict set ::line_pins $name [list "[$tile getName]/clk_core"]
        incr row
    }

    # Build each tap's local tree, with the taps as the clocks, so that the builder balances each tap's gated
    # branches against its free registers
    # With the taps listed in -clk_nets instead, the builder builds no tree behind a clock gate that is not listed
    # too, and with them listed it leaves the gated branches unbalanced against the free registers.
    delete_clock [get_clocks clk_core]
    foreach tap $tap_nets {
        set driver [[$tap getFirstOutput] getInst]
        create_clock -name [$tap getName] -period 10.0 [get_pins [$driver getName]/X]
    }
    clock_tree_synthesis {*}$::clock_tree_buffers \
        -sink_clustering_enable -sink_clustering_size $::clock_sinks_per_buffer -sink_clustering_max_diameter 60 \
        -distance_between_buffers $::tree_buffer_distance -repair_clock_nets {*}$::clock_tree_options
    lift_registers $::clock_tree_buffers
    foreach tap $tap_nets {
        delete_clock [get_clocks [$tap getName]]
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate

    # Drive the registers of the local nets that leave a slow edge in groups
    # The registers of some gates spread over 1.8 mm, and the builder's nets there left 48 register clock pins
    # over the typical corner's 150 ps.
    estimate_parasitics -placement
    puts "clocks: [drive_register_groups] buffers ahead of register groups on slow local nets"
    balance_heads $tap_nets
    estimate_parasitics -placement
    puts "clocks: [level_taps $tap_nets] size steps on the leaf buffers of the local trees"
    foreach tap $tap_nets {
        dict set ::line_pins [string map {clock_tap clock_tap_line} [$tap getName]] [registers_below $tap]
    }

    # Set the mean register arrival from the latest tap, or from the tiles where they are later, with every line
    # at its shortest
    set arrivals [line_arrivals]
    set mean 0.0
    dict for {name arrival} $arrivals {
        puts [format "clocks: %s at its shortest, %.3f ns" $name $arrival]
        if {[string match clock_tile_line* $name]} {
            set arrival [expr {$arrival + $insertion}]
        }
        set mean [expr {max($mean, $arrival)}]
    }
    puts [format "clocks: registers due at %.3f ns, tile pins %.3f ns before, tile insertion %.3f ns" $mean $insertion $insertion]

    # Build one line from each column's strip to each of its line buffer pairs, down the strip and into the channel
    set pairs {}
    foreach macro $::line_buffers {
        set pin [$macro findITerm A_CLK]
        lassign [$pin getAvgXY] found x y
        dict lappend pairs [region_of $x],[expr {$y > $::spine_low / 2}] $pin
    }
    dict for {key pins} $pairs {
        lassign [split $key ,] region pair
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set name clock_sram_line_${region}_$pair
        set net [new_clock_net ${name}_clock]
        set pin_names {}
        foreach pin $pins {
            $pin connect $net
            lappend pin_names "[[$pin getInst] getName]/A_CLK"
        }
        set strip [strip_x $region]
        build_line $name $column($region) $strip 0 $strip $row $net \
            [drop_points $strip $::spine_low [expr {$sum_y / [llength $pins]}] [expr {$sum_x / [llength $pins]}]]
        dict set ::line_pins $name $pin_names
        incr row
    }

    # Tune every line to its due time
    set due [due_times $mean $insertion]
    set arrivals [tune_lines $due]
    dict for {name time} $due {
        set arrival [dict get $arrivals $name]
        set line [dict get $::lines $name]
        puts [format "clocks: %s, %d buffers over %.0f um, due %.3f ns, arrives %.3f ns" $name [llength [dict get $line insts]] \
            [dbu_um [dict get $line length]] [dict get $due $name] $arrival]
    }
}

# Give each line's due time: the mean register arrival at the taps, the tile's insertion before it at the tile
# pins, and the lead before it at the line buffers
proc due_times {mean insertion} {
    set due {}
    foreach name [dict keys $::line_pins] {
        if {[string match clock_tile_line* $name]} {
            dict set due $name [expr {$mean - $insertion}]
        } elseif {[string match clock_sram_line* $name]} {
            dict set due $name [expr {$mean - $::sram_lead}]
        } else {
            dict set due $name $mean
        }
    }
    return $due
}

# Route the trunk under its own rule, then repair slew and load
proc after_tree {} {
    global block

    # Hold test_mode again after the constraints are read anew, as the session does
    set_case_analysis 0 [get_ports test_mode]

    # Route the local trees at the default width and spacing
    # With the builder's wide rule on its 1,300 nets the first global route overflowed near the banks.
    set wide 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr wide
        }
    }
    puts "clocks: default rule on $wide clock nets"

    # Route the root and the lines at twice the spacing on Metal4 and Metal5, at the default width
    # Under a rule of twice the width as well, the repair stage's detailed router left over 100 trunk nets open
    # wherever it ripped up their wide wires (DRT-0206), with the rule on or off in that stage.
    create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2}
    set trunk 0
    foreach net [$block getNets] {
        if {[string match clock_root* [$net getName]] || [string match clock_fan* [$net getName]]
            || [string match clock_*line* [$net getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
    }
    puts "clocks: trunk rule on $trunk nets"

    estimate_parasitics -placement
    repair_design_free

    # Guard the clock pins of the tiles and line buffers, now on their own lines
    # The resizer stops with EST-0104 on cells that the database gained outside it, so the estimate is made again.
    guard_block_pins 1
    estimate_parasitics -placement
}
