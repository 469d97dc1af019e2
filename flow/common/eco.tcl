# Repair on extracted parasitics

set ::clock_tree_built 1
source $::env(FLOW_LEVEL)/session.tcl
set_propagated_clock [all_clocks]
set build [file dirname $::env(STAGE_OUTPUT)]
set report $::env(REPORTS)/11_eco
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_margin 0.05
# Pins listed by each slew, capacitance and fanout check, worst first, of which the violated ones count
# report_check_types -violators left out a pin that its full list gives as violated: in attempt a29 the Q of
# g_layer[2].u_bank.g_slot[0].capture_q[47] at 0.3007 pF against its 0.3 pF limit, which sign-off then failed.
set check_count 5000
set antenna_repairs 6
# Each round routes again and repeats the antenna route, 16 to 20 minutes a route for the top on this machine
# (run boxfish_dof-r24's antenna stage). The second round was the best of run boxfish_dof-r23's five.
set rounds 2
set clock_rounds 3
source $::env(FLOW_COMMON)/eco_clocks.tcl
# A level's own balance of its clock distribution by resizing, if it has one, run in a session of its own
set clock_balance_session $::env(FLOW_LEVEL)/clock_eco_session.tcl
set balance_rounds 2
set clock_cells_resized 0

# Balance the level's clock cells on a database and its extracted wires in a session of its own, apply the sizes
# that it chose here, and read the extracted wires again
proc balance_clock_cells {database spef} {
    global block
    set out [file rootname $spef].balance
    file delete $out
    if {[catch {exec env STAGE_INPUT=$database BALANCE_SPEF=$spef BALANCE_OUT=$out openroad -no_init -no_splash \
            -threads [ord::thread_count] -exit $::clock_balance_session >@ stdout 2>@ stderr} message]} {
        error "eco: the clock balance session failed: $message"
    }
    set stream [open $out]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set resized 0
    foreach line $lines {
        if {$line eq ""} continue
        # Split at the space, since an instance name may hold backslashes that a list would take as escapes
        lassign [split $line " "] name master
        set inst [$block findInst $name]
        set new [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
            error "eco: cannot give $name the master $master"
        }
        incr resized
    }
    load_parasitics $spef
    return $resized
}

# Time one step and print it
proc timed {name body} {
    set start [clock milliseconds]
    uplevel 1 $body
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "eco: round %d %s took %.0f s" $::round $name $seconds]
    dict incr ::step_seconds $name [expr {round($seconds)}]
}

# Extract a database in a session of its own and read its parasitics at every corner
# Extraction strips the router's minimum-area patches out of the wires it reads, so it never runs in the
# session whose database is written. The kit's extraction rules are nominal, and sign-off takes their
# capacitance 1.12 times at the slow corner and 0.88 times at the fast one, so the stage does the same.
# Each adjust_rc scales the extracted values, not the previous adjustment.
proc read_extracted {database spef} {
    set fast [file rootname $spef].fast.spef
    file delete $spef $fast
    set commands "if {\[catch {read_db $database; define_process_corner -ext_model_index 0 X;\
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules;\
        adjust_rc -cc_factor 1.12 -gndc_factor 1.12; write_spef $spef;\
        adjust_rc -cc_factor 0.88 -gndc_factor 0.88; write_spef $fast} message\]} {\
        puts \"Error: \$message\"; exit 1}; exit 0"
    set log [exec openroad -no_init -no_splash -threads [ord::thread_count] << $commands 2>@1]
    set file [open $spef.log w]
    puts $file $log
    close $file
    foreach path [list $spef $fast] {
        if {![file exists $path]} {
            error "eco: extraction wrote no $path, see $spef.log"
        }
    }
    load_parasitics $spef
}

# Read extracted parasitics at every corner, the slow corner's from the SPEF named
proc load_parasitics {spef} {
    # Estimate every net from placement first, so that the nets that repair changes get an estimate, and
    # the extracted values then replace it on every other net.
    estimate_parasitics -placement
    foreach scene [sta::scenes] {
        dict set estimated $scene [clock_root_wire $scene]
    }
    foreach scene [sta::scenes] {
        read_spef -corner $scene [expr {$scene eq "fast" ? "[file rootname $spef].fast.spef" : $spef}]
    }

    # Read the constraints again on the extracted wires, then the wires again
    # The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
    # they are read, as sign-off picks it on its own extraction. Read once at the session's start, before any
    # extracted wires, they counted from another register: on the sign-off parasitics of attempt a28 the hold
    # from l2_data[20] at the fast corner read +0.0015 ns with the budgets of the session's start and -0.0089 ns
    # with the constraints read again, where sign-off found -0.0098 ns. The constraints replace each port's
    # budget when read again. The output loads that they set are timed only once the wires are read after them.
    read_sdc $::env(SDC)
    source $::env(FLOW_COMMON)/test_free.tcl
    if {[info exists ::test_mode_held] && $::test_mode_held} {
        set_case_analysis 0 [get_ports test_mode]
    }
    set_propagated_clock [all_clocks]
    foreach scene [sta::scenes] {
        read_spef -corner $scene [expr {$scene eq "fast" ? "[file rootname $spef].fast.spef" : $spef}]
    }

    # Check that every corner reads the extracted wires
    foreach scene [sta::scenes] {
        set wire [clock_root_wire $scene]
        if {$wire <= 0 || $wire == [dict get $estimated $scene]} {
            error "eco: corner $scene kept no extracted parasitics on clk_core"
        }
    }
}

# Read the wire capacitance of the clock root net at one corner
proc clock_root_wire {scene} {
    sta::redirect_string_begin
    report_net -scene $scene -digits 6 clk_core
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text all wire]} {
        error "eco: no wire capacitance for clk_core at $scene"
    }
    return $wire
}

# Run a body once in each of sign-off's scan modes, scan_en held at 0 (functional) and at 1 (shift)
# Sign-off holds scan_en in both of its modes, so it times no path from scan_en. Left free, as the flow leaves it
# for hold repair, the setup paths from scan_en to the SCE pins of clock gates whose clock comes early were the
# only misses of attempt a23 from its third round on, and its last five rounds were spent on them.
proc in_scan_modes {body} {
    foreach value {0 1} {
        set_case_analysis $value [get_ports scan_en]
        set ::scan_mode $value
        uplevel 1 $body
    }
    unset_case_analysis [get_ports scan_en]
}

# Print the figures that the rounds are judged by
# Setup is the worse of the two scan modes; hold is timed with scan_en free, which covers both, and is the worse
# of the two corners: attempt a24 ended at +0.015 ns hold at the fast corner, and sign-off found -0.112 ns at the
# slow corner on the layer inputs to the skid buffers' spare registers, which a session of these settings on
# sign-off's parasitics reads as well (-0.11 ns).
proc eco_figures {label} {
    set violations 0
    set line {}
    foreach check {max_slew max_capacitance max_fanout} {
        foreach scene {slow fast} {
            set file $::report.$label.$check.$scene.rpt
            report_check_types -$check -max_count $::check_count -scenes $scene > $file
            set stream [open $file]
            set count [regexp -all -line {\(VIOLATED\)} [read $stream]]
            close $stream
            lappend line "$check $count at $scene"
            incr violations $count
        }
    }
    puts "eco: $label: [join $line {, }]"
    set hold {}
    set hold_tns {}
    foreach scene {slow fast} {
        report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $::report.$label.hold.$scene.rpt
        lappend hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        lappend hold_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]
    }
    puts [format "eco: %s: hold %.3f ns at slow_1p08V_125C, %.3f ns at fast_1p32V_m40C" $label {*}$hold]
    set hold [tcl::mathfunc::min {*}$hold]
    set hold_tns [tcl::mathfunc::min {*}$hold_tns]
    set setup {}
    set setup_tns {}
    in_scan_modes {
        report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
            > $::report.$label.setup.scan_en$::scan_mode.rpt
        lappend setup [expr {1e9 * [sta::worst_slack_scene slow max]}]
        lappend setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd slow max]}]
    }
    puts [format "eco: %s: setup %.3f ns with scan_en at 0, %.3f ns with scan_en at 1" $label {*}$setup]
    set figures [dict create violations $violations \
        setup [tcl::mathfunc::min {*}$setup] setup_tns [tcl::mathfunc::min {*}$setup_tns] hold $hold hold_tns $hold_tns]
    puts [format "eco: %s: setup %.3f ns (TNS %.2f ns) at slow_1p08V_125C, hold %.3f ns (TNS %.2f ns), worse corner" \
        $label [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures hold] [dict get $figures hold_tns]]
    return $figures
}

# Count the nets over the antenna ratio
proc antenna_nets {report} {
    check_antennas -report_file $report
    set file [open $report]
    set text [read $file]
    close $file
    return [regexp -all -line {^\s*Net:} $text]
}

# Count the violations in a router report
proc route_violations {report} {
    if {![file exists $report]} {
        error "eco: $report was not written"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Free the nets that reach a macro pin across a gcell line
# An incremental detailed route splits the wire at the window edge. The window that holds only the wire's
# end finds no access point of the pin inside itself and stops with DRT-1231, so these nets are routed
# again from their guides.
proc free_macro_edge_nets {} {
    global block
    set grid [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set freed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            # Check the span from the macro edge to the pin centre
            set spans {}
            if {[$box yMin] == [$outline yMin]} {lappend spans $lines_y [$box yMin] [expr {$y - 1}]}
            if {[$box yMax] == [$outline yMax]} {lappend spans $lines_y [expr {$y + 1}] [$box yMax]}
            if {[$box xMin] == [$outline xMin]} {lappend spans $lines_x [$box xMin] [expr {$x - 1}]}
            if {[$box xMax] == [$outline xMax]} {lappend spans $lines_x [expr {$x + 1}] [$box xMax]}
            foreach {lines low high} $spans {
                set index [lsearch -sorted -integer -bisect $lines $high]
                if {$index >= 0 && [lindex $lines $index] >= $low} {
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                    break
                }
            }
        }
    }
    return $freed
}

# Record each signal net's pins with their cells' masters and places
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend entries [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# Route what changed, with the fill in, and report the router's violations
proc route_changes {name} {
    filler_placement $::fill_cells
    global_connect
    puts "eco: round $::round frees [free_macro_edge_nets] nets at macro pins on gcell lines"
    file delete $::report.drc.rpt
    timed $name {
        detailed_route -output_drc $::report.drc.rpt -droute_end_iter 64 -verbose 1
    }
    return [route_violations $::report.drc.rpt]
}

# Take the clock trunk's non-default rule off its nets for the whole stage
# With the rule on, the first round's incremental global route of the designed top tree gave up the rule on a
# trunk line (GRT-0273) and then stopped on a repair buffer's net (GRT-0183, heap underflow during 3D maze
# routing). The trunk is routed under the rule before this stage and held out of repair, so its wires keep the
# room they were laid with, except where this stage's router lays a piece again at the default rule.
set ruled_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled_nets
    }
}
puts "eco: $ruled_nets nets routed under a non-default rule are routed at the default rule from here on"

# Count the placed cells without the fill
proc logic_cells {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Drive each net that the extracted wires put over its slew or load limit
# The resizer models a net by its Steiner tree, which runs straight over a macro, so it sees no need to buffer
# a net whose route runs round one, and drivers such as sg13g2_o21ai_1 have no larger size. A net gets a
# sg13g2_buf_8 beside a weaker driver, and each group of loads more than 300 um from the driver gets one of
# its own: the write data and addresses of a bank's lower macro pair run 1.3 mm round the upper pair, and a
# line buffer's inputs allow 0.38 ns of slew at the fast corner.
set driven_count 0
proc add_driver {net loads x y} {
    global block
    # Take the next name that the database does not hold yet, since a database repaired before holds some
    while {[$block findInst drive_[incr ::driven_count]] ne "NULL" || [$block findNet drive_${::driven_count}_out] ne "NULL"} {}
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] drive_$::driven_count]
    set output [odb::dbNet_create $block drive_${::driven_count}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Name the nets of the failing setup paths that carry a load more than 300 um from their driver
# The resizer times a net that it has touched on its own estimate from placement. In run boxfish_dof-r15 it
# left the 700 um net from _32339_ (sg13g2_nor3_2) to u_decoder.g_layer[0].take_q[3] at 0.19 pF and a
# 1.86 ns slew through four rounds, reading it about 0.04 ns better than its extracted wire, and the round
# ended 0.19 ns short each time. Such nets are listed on the extracted wires, before any repair.
proc far_setup_nets {} {
    set names {}
    in_scan_modes {
        foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
            foreach point [lrange [get_property $path_end points] 1 end] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                set dbnet [sta::sta_to_db_net $net]
                if {[$dbnet getName] in $names || [$dbnet getSigType] ne "SIGNAL" || [llength [$dbnet getBTerms]]} continue
                set driver [$dbnet getFirstOutput]
                if {$driver eq "NULL"} continue
                lassign [$driver getAvgXY] found driver_x driver_y
                foreach iterm [$dbnet getITerms] {
                    if {![$iterm isInputSignal]} continue
                    lassign [$iterm getAvgXY] found x y
                    if {abs($x - $driver_x) + abs($y - $driver_y) > 300000} {
                        lappend names [$dbnet getName]
                        break
                    }
                }
            }
        }
    }
    return $names
}

# Give the data pins of the hold misses on the extracted wires, with the net that each is on
# The resizer times the nets that it touches on its placement estimate. In run boxfish_dof-r15 it read the port
# net of l2_data[20] at 0.12 pF against 0.05 pF extracted and left that input's register 0.03 ns short of its
# margin; in a development run of the repaired join ten registers of g_layer[3].u_skid behind their input ports
# stayed at -0.023 ns through three rounds. Such endpoints are listed on the extracted wires, before any repair.
proc hold_endpoints {} {
    set endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $::hold_margin] {
        set pin [get_property $path_end endpoint]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set endpoints [get_full_name $pin] [get_full_name $net]
    }
    return $endpoints
}

# Put a delay cell ahead of each listed endpoint that the resizer left on its net, where setup has room
# The cell adds about 0.1 ns at the fast corner and 0.4 ns at the slow one, so an endpoint needs 1 ns of setup
# slack.
proc delay_hold_endpoints {endpoints} {
    set added 0
    dict for {name net_name} $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] ne $net_name} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < 1.0} continue
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $pin \
            -buffer_name hold_delay_[incr ::hold_delay_count] -net_name hold_delay_${::hold_delay_count}_net
        incr added
    }
    return $added
}

proc drive_long_nets {{far_nets {}}} {
    global block
    set names [dict create]
    foreach {check scene} {max_slew slow max_capacitance slow max_slew fast max_capacitance fast} {
        sta::redirect_string_begin
        report_check_types -$check -max_count $::check_count -scenes $scene
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set names [get_full_name $net] $net
            }
        }
    }
    foreach name $far_nets {
        if {![dict exists $names $name]} {
            dict set names $name ""
        }
    }
    set driven 0
    dict for {name net} $names {
        if {$net eq ""} {
            set dbnet [$block findNet $name]
            if {$dbnet eq "NULL"} continue
        } else {
            set dbnet [sta::sta_to_db_net $net]
        }
        if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial] || [$dbnet isDoNotTouch]} continue
        set driver [$dbnet getFirstOutput]
        if {$driver eq "NULL" || [llength [$dbnet getBTerms]]} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} continue
        lassign [$driver getAvgXY] found driver_x driver_y

        # Group the loads, each within 150 um of the group's first load
        set groups {}
        foreach iterm [$dbnet getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] first_x first_y members
                if {abs($x - $first_x) + abs($y - $first_y) <= 150000} {
                    lset groups $index [list $first_x $first_y [concat $members [list [list $iterm $x $y]]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $iterm $x $y]]]
            }
        }

        # Buffer each far group at its centre, nearest groups first, each fed from the nearest buffer placed
        # A net that crosses the die (the test mode select runs 4.5 mm) would otherwise leave every far buffer
        # on one wire from the driver.
        set centres {}
        foreach group $groups {
            lassign $group first_x first_y members
            set sum_x 0
            set sum_y 0
            set loads {}
            foreach member $members {
                lassign $member iterm x y
                lappend loads $iterm
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $loads]}]
            set y [expr {$sum_y / [llength $loads]}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            # A group of buffer inputs alone gains nothing from one more buffer at its centre, which only lengthens
            # the path: a far buffer that an earlier round placed is such a group of one in every later round, and
            # in run boxfish_dof-r23 five rounds had strung five sg13g2_buf_8 in series on the path from
            # u_join.g_layer[1].u_skid.head_valid to u_join.too_low[1].
            set buffers_only 1
            foreach iterm $loads {
                if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set buffers_only 0
                    break
                }
            }
            if {$distance > 300000 && !$buffers_only} {
                lappend centres [list $distance $x $y $loads]
            }
        }
        set sources [list [list $dbnet $driver_x $driver_y]]
        foreach centre [lsort -integer -index 0 $centres] {
            lassign $centre distance x y loads
            set source ""
            foreach entry $sources {
                lassign $entry source_net source_x source_y
                set gap [expr {abs($x - $source_x) + abs($y - $source_y)}]
                if {$source eq "" || $gap < $nearest} {
                    set source $source_net
                    set nearest $gap
                }
            }
            lappend sources [list [add_driver $source $loads $x $y] $x $y]
            incr driven
        }

        # Buffer a weak driver beside it
        if {[lsearch {sg13g2_buf_8 sg13g2_buf_16} [$master getName]] < 0} {
            set loads {}
            foreach iterm [$dbnet getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            add_driver $dbnet $loads $driver_x $driver_y
            incr driven
        }
    }
    return $driven
}

# Keep the clock nets and the tree's buffers out of repair
# The resizer skips clock nets when it buffers, but it can still resize the tree's buffers. The clock gates
# are left free, because the resizer stops with RSZ-3006 when it cannot buffer ahead of a held gate's enable.
set held {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {![$net isDoNotTouch]} {
        lappend held $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} continue
        set inputs 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        if {$inputs == 1} {
            lappend held $inst
            lappend clock_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
}
puts "eco: [llength $held] clock nets and clock cells held out of repair"

# Hold or release the clock network
# The hold is released before antenna repair, which must connect diodes to clock nets too.
proc hold_clocks {value} {
    foreach object $::held {
        $object setDoNotTouch $value
    }
}

# Judge the input on its extracted wires
set round 0
set hold_delay_count 0
set step_seconds [dict create]
set cells_before [logic_cells]
set spef $build/11_eco.round0.spef
timed extraction {
    read_extracted $::env(STAGE_INPUT) $spef
}
set before [eco_figures before]
set figures $before
set database $::env(STAGE_INPUT)
set round_results [dict create]

# Repair, legalize and route again, while a round leaves violations and gains
for {set round 1} {$round <= $rounds} {incr round} {
    set balance_due [expr {$round == 1 && [file exists $clock_balance_session]}]
    set guard_due [expr {$round == 1 && [llength [info procs guard_block_pins]] && [guard_block_pins 1 1] > 0}]
    if {[dict get $figures violations] == 0 && [dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
        && !$balance_due && !$guard_due} break
    set cells_start [logic_cells]

    # Repair on the extracted wires, with the nets it changes estimated from placement
    remove_fillers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {![info exists global_route_flags]} {
        set global_route_flags {}
    }
    global_route -start_incremental

    # Read the parasitics again, because taking the fill out leaves the estimates stale and stops the resizer
    load_parasitics $spef
    set far_nets [far_setup_nets]
    set hold_pins [hold_endpoints]
    set pins_before [net_pins]
    hold_clocks 1
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Bring the level's clock lines to their due times on the extracted wires, in the first rounds, by resizing
    # their cells, ahead of the timing repair that works on the clock they give
    if {$round <= $balance_rounds && [file exists $clock_balance_session]} {
        hold_clocks 0
        timed clock_balance {
            incr clock_cells_resized [balance_clock_cells $database $spef]
        }
        hold_clocks 1
    }
    timed repair_design {
        repair_design_free
    }

    # Keep every buffer in setup repair
    # Removing one merges two routed nets in the incremental global route, which stops with GRT-0703.
    timed repair_setup {
        in_scan_modes {
            repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffer_removal
        }
    }
    timed repair_hold {
        repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
    }
    timed hold_delays {
        puts "eco: round $round adds [delay_hold_endpoints $hold_pins] delay cells ahead of hold misses of the extracted wires"
    }
    hold_clocks 0

    # Drive the nets that repair left over their limits, after every resizer step, which would stop with
    # EST-0104 on nets that the database gained outside it
    timed drive_long_nets {
        puts "eco: round $round lists [llength $far_nets] nets of failing setup paths with far loads"
        puts "eco: round $round adds [drive_long_nets $far_nets] buffers beside weak drivers and far loads"
    }

    # Feed late clock branches from earlier nets, buffer far clock sinks and, where the level asks, delay early
    # branches, in the first three rounds only, so that a later round repairs the paths they move
    # A level whose tree is balanced before routing turns these edits off with eco_clock_edits.
    # A moved branch loads the net it joins and delays that net's own sinks, so the next round looks again.
    set clock_edits 0
    if {$round <= $clock_rounds && (![info exists ::eco_clock_edits] || $::eco_clock_edits)} {
        timed clocks {
            set clock_edits [expr {[feed_late_branches] + [drive_clock_sinks]}]
            if {[info exists ::eco_delay_early] && $::eco_delay_early} {
                incr clock_edits [delay_early_branches]
            }
        }
        puts "eco: round $round changes $clock_edits clock branches and removes $clock_cells_removed clock cells in all"
    }

    if {[llength [info procs keep_slices]]} {
        keep_slices
    }

    # Guard the hard blocks' pins that repair moved onto new nets
    if {[llength [info procs guard_block_pins]]} {
        guard_block_pins 1
    }

    # Legalize only the new and resized cells
    # A fixed cell that repair sized up, such as a capture register at its line buffer's pins, may move by a
    # few sites so that it does not overlap its neighbours, and is fixed again where it lands.
    set unlocked {}
    set refixed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set resized [expr {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]}]
        if {[$inst getPlacementStatus] in {FIXED FIRM} && $resized && ![[$inst getMaster] isBlock]} {
            lappend refixed $inst [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && !$resized} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    timed detailed_placement {
        detailed_placement
    }
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    foreach {inst status} $refixed {
        $inst setPlacementStatus $status
    }
    puts "eco: round $round legalized [expr {[llength $refixed] / 2}] resized fixed cells"
    check_placement -verbose

    # Drop the wires of every net whose pins changed or moved
    set changed 0
    dict for {name entries} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    puts "eco: round $round added [expr {[logic_cells] - $cells_start}] cells and unrouted $changed changed nets"
    timed global_route {
        global_route -end_incremental {*}$global_route_flags -congestion_report_file $report.round$round.congestion.rpt
    }

    # Route, then repair the antennas that the new wires break
    # Each route frees the nets at the macro pins again, and about half of such routes leave one to three new
    # nets over the ratio elsewhere, so the repair repeats up to six times.
    set violations [route_changes detailed_route]
    set violating [antenna_nets $report.round$round.antenna.rpt]
    for {set repair 1} {$violating && $repair <= $antenna_repairs} {incr repair} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
        set violations [route_changes antenna_route]
        set violating [antenna_nets $report.round$round.antenna$repair.rpt]
    }
    puts "eco: round $round leaves $violations routing violations and $violating nets over the antenna ratio"

    # Judge the round on its own extracted wires
    set database $build/11_eco.round$round.odb
    set spef $build/11_eco.round$round.spef
    write_db $database
    timed extraction {
        read_extracted $database $spef
    }
    set previous $figures
    set figures [eco_figures round$round]
    dict set round_results $round [dict create database $database figures $figures routing $violations antenna $violating]
    set gained [expr {[dict get $figures violations] < [dict get $previous violations]
        || [dict get $figures setup] > [dict get $previous setup] + 0.01
        || [dict get $figures hold] > [dict get $previous hold] + 0.01 || $clock_edits > 0}]
    # Go on after a round that gained nothing while it leaves violations of its own making
    # The antenna diodes of a round's routes load their nets anew: round 3 of attempt a30 left a fanout of 11
    # (three diodes among them) and a 412 um net at a 2.67 ns slew, which no round had seen before.
    if {!$gained && ([dict get $figures violations] == 0 || $changed == 0)} {
        puts "eco: round $round gained nothing, no further round"
        break
    }
}

# Check that the clock tree came through unchanged
set moved 0
foreach entry $clock_cells {
    lassign $entry name master location
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        incr moved
    }
}
puts "eco: $clock_cells_resized clock cells resized to balance the level's clock distribution"
puts "eco: $moved of [llength $clock_cells] clock cells changed, $clock_cells_removed of them removed with the late branches they delayed; $clock_delay_count delay cells ahead of early branches"

# Keep the best routed round: the one with no routing violation and no net over the antenna ratio whose worse
# of setup and hold slack is best, then with the fewest slew, load and fanout violations, the later on a tie
# Rounds do not gain steadily: in run boxfish_dof-r23 they ended at -0.123, -0.047, -0.282, -0.046 and -0.249 ns
# setup, and the stage kept the last one.
set kept ""
dict for {number result} $round_results {
    if {[dict get $result routing] || [dict get $result antenna]} continue
    set result_figures [dict get $result figures]
    set worst [tcl::mathfunc::min [dict get $result_figures setup] [dict get $result_figures hold]]
    set count [dict get $result_figures violations]
    if {$kept eq "" || $worst > $kept_worst || ($worst == $kept_worst && $count <= $kept_count)} {
        set kept $number
        set kept_worst $worst
        set kept_count $count
    }
}
if {$kept ne "" && $kept != [lindex [dict keys $round_results] end]} {
    set figures [dict get $round_results $kept figures]
    puts "eco: round $kept is kept, the best routed round of [dict size $round_results]"
} elseif {$kept ne ""} {
    puts "eco: round $kept is kept, the last and best routed round"
    set kept ""
} elseif {[dict size $round_results]} {
    puts "eco: no round routed without violations, the last round is kept"
}

# Summarize against the input
puts [format "eco: before: %d violations, setup %.3f ns, hold %.3f ns; after: %d violations, setup %.3f ns, hold %.3f ns" \
    [dict get $before violations] [dict get $before setup] [dict get $before hold] \
    [dict get $figures violations] [dict get $figures setup] [dict get $figures hold]]
puts "eco: [expr {[logic_cells] - $cells_before}] cells added in all, up to the last round"
dict for {name seconds} $step_seconds {
    puts "eco: $name took $seconds s in all"
}

if {$kept ne ""} {
    file copy -force [dict get $round_results $kept database] $::env(STAGE_OUTPUT)
} else {
    write_db $::env(STAGE_OUTPUT)
}
foreach scratch [glob -nocomplain $build/11_eco.round*.odb] {
    file delete $scratch
}
