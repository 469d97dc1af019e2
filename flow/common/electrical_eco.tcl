# Electrical repair on the routed and extracted database: drivers for the slew and load misses that the repair
# stage leaves, and larger buffers on the setup paths with little slack, routed again in passes

set ::clock_tree_built 1
source $::env(FLOW_LEVEL)/session.tcl
set_propagated_clock [all_clocks]
set build [file dirname $::env(STAGE_OUTPUT)]
set report $::env(REPORTS)/11_electrical
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set check_count 5000
set antenna_repairs 6
set passes 3
set stage_start [clock seconds]

# A slew or load within this share of its limit is repaired as a miss
# The routes of a pass lengthen some nets beside the ones it changes. A trial of this repair on the repaired
# database of run boxfish_dof-r25 mended its nine pins, and its routes put five pins of two untouched nets from
# under the limit to up to 2.58 ns against 2.507 ns. A line buffer input also meets a tighter limit at the
# typical corner, which the stage does not load: A_DIN[31] of g_layer[2].u_bank.g_slot[3] allows 0.5952 ns at the
# slow corner and 0.476 ns at the typical one.
set limit_margin 0.1

# Setup paths of the functional mode with less slack than this get larger buffers where a weak one drives a slow edge
# The project's flat timing with the tile netlists counts the ports' budgets from other registers than the tile
# views give: in run r26 it found -0.069 ns from the input l0_data[9] to u_decoder.g_layer[0].take_q[4], where
# this stage's measure and sign-off found +0.007 ns, and the path's last sg13g2_buf_2 (place16599) drove 0.136 pF
# at a 0.44 ns slew.
set setup_margin 0.1
set upsize_slew 0.25
set upsize_masters {sg13g2_buf_2 sg13g2_buf_4}

# Loads within this distance of a group's first load share its buffer, in database units
set group_reach 150000

# Hold at the loads of a new buffer
# A new buffer speeds the edge that its loads see. In the first run of this stage (r27), the buffer beside
# g_layer[1].u_bank.wdata_q[7] brought A_DIN[7] of g_layer[1].u_bank.g_slot[3] to -0.009 ns of hold at the slow
# corner, where the SRAM's data inputs need about 1.04 ns of hold after its clock. A buffer whose loads have less
# hold slack than hold_guard before the change is fed through a sg13g2_dlygate4sd1_1 beside it, where every load
# has setup_room of setup slack for the cell's delay (about 0.1 ns at the fast corner and 0.4 ns at the slow
# one). Each pass also repairs the hold misses of the previous pass's extracted wires first, to hold_margin.
set hold_guard 0.2
set setup_room 1.0
set hold_margin 0.05

# Time one step and print it
proc timed {name body} {
    set start [clock milliseconds]
    uplevel 1 $body
    puts [format "electrical: pass %d %s took %.0f s" $::pass $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Extract a database in a session of its own and read its parasitics at every corner
# Extraction strips the router's minimum-area patches out of the wires it reads, so it never runs in the
# session whose database is written. Sign-off takes the kit's nominal capacitance 1.12 times at the slow
# corner and 0.88 times at the fast one, and each adjust_rc scales the extracted values.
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
            error "electrical: extraction wrote no $path, see $spef.log"
        }
    }
    load_parasitics $spef
}

# Read extracted parasitics at every corner, the slow corner's from the SPEF named
# The nets changed here are estimated from placement first and then take their extracted values. The
# constraints are read again once the extracted wires are in, because the port budgets count from the register
# nearest the mean clock arrival that they pick when read, as sign-off picks it on its own extraction, and the
# output loads that they set are timed only once the wires are read after them.
proc load_parasitics {spef} {
    estimate_parasitics -placement
    foreach scene [sta::scenes] {
        dict set estimated $scene [clock_root_wire $scene]
    }
    foreach scene [sta::scenes] {
        read_spef -corner $scene [expr {$scene eq "fast" ? "[file rootname $spef].fast.spef" : $spef}]
    }
    read_sdc $::env(SDC)
    source $::env(FLOW_COMMON)/test_free.tcl
    if {[info exists ::test_mode_held] && $::test_mode_held} {
        set_case_analysis 0 [get_ports test_mode]
    }
    set_propagated_clock [all_clocks]
    foreach scene [sta::scenes] {
        read_spef -corner $scene [expr {$scene eq "fast" ? "[file rootname $spef].fast.spef" : $spef}]
    }
    foreach scene [sta::scenes] {
        set wire [clock_root_wire $scene]
        if {$wire <= 0 || $wire == [dict get $estimated $scene]} {
            error "electrical: corner $scene kept no extracted parasitics on clk_core"
        }
    }
}

# Read the wire capacitance of the clock root net at one corner
proc clock_root_wire {scene} {
    sta::redirect_string_begin
    report_net -scene $scene -digits 6 clk_core
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text all wire]} {
        error "electrical: no wire capacitance for clk_core at $scene"
    }
    return $wire
}

# Run a body once in each of sign-off's scan modes, scan_en held at 0 (functional) and at 1 (shift)
proc in_scan_modes {body} {
    foreach value {0 1} {
        set_case_analysis $value [get_ports scan_en]
        set ::scan_mode $value
        uplevel 1 $body
    }
    unset_case_analysis [get_ports scan_en]
}

# List the slew and load misses of both scan modes and corners, and the pins within the margin of their limits,
# and time setup and hold
# The full list of each check is read, since report_check_types -violators can leave out a pin that the full
# list gives as violated. A pin counts once per check and corner, whichever mode lists it. Fanout is reported and
# not repaired: the session's fanout limit counts the antenna diodes, which sign-off's does not (run r26's
# repaired top: 16 outputs over 8 here, none at sign-off).
proc electrical_figures {label} {
    set misses [dict create]
    set near [dict create]
    set line {}
    set violations 0
    foreach check {max_slew max_capacitance max_fanout} {
        foreach scene {slow fast} {
            set listed [dict create]
            set close [dict create]
            in_scan_modes {
                set file $::report.$label.$check.$scene.scan_en$::scan_mode.rpt
                report_check_types -$check -max_count $::check_count -scenes $scene -digits 3 > $file
                set stream [open $file]
                set rows 0
                foreach text [split [read $stream] "\n"] {
                    # The fanout list leaves the slack out where it is -1
                    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)(?:\s+(\S+))?\s+\((MET|VIOLATED)\)$} $text -> name limit value slack status]} {
                        continue
                    }
                    incr rows
                    if {$status eq "VIOLATED"} {
                        dict set listed $name [string trim $text]
                    } elseif {$check ne "max_fanout" && $slack < $::limit_margin * $limit} {
                        dict set close $name [string trim $text]
                    }
                }
                close $stream
                if {!$rows} {
                    error "electrical: $file lists no checked pin"
                }
            }
            dict for {name text} $listed {
                puts "electrical: $label: $check at $scene: $text"
                if {$check ne "max_fanout"} {
                    dict lappend misses $name $check
                }
            }
            dict for {name text} $close {
                if {![dict exists $listed $name]} {
                    dict lappend near $name $check
                }
            }
            lappend line "$check [dict size $listed] at $scene"
            if {$check ne "max_fanout"} {
                incr violations [dict size $listed]
            }
        }
    }
    puts "electrical: $label: [join $line {, }]; [dict size $near] more pins within [expr {round(100 * $::limit_margin)}]% of a slew or load limit"

    set hold {}
    foreach scene {slow fast} {
        report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $::report.$label.hold.$scene.rpt
        lappend hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    }
    set setup {}
    in_scan_modes {
        report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
            > $::report.$label.setup.scan_en$::scan_mode.rpt
        lappend setup [expr {1e9 * [sta::worst_slack_scene slow max]}]
    }
    set figures [dict create violations $violations misses $misses near $near \
        setup [tcl::mathfunc::min {*}$setup] hold [tcl::mathfunc::min {*}$hold]]
    puts [format "electrical: %s: %d slew and load misses, setup %.3f ns at slow_1p08V_125C in the worse scan mode, hold %.3f ns at the worse corner" \
        $label $violations [dict get $figures setup] [dict get $figures hold]]
    return $figures
}

# List the weak buffers that drive a slow edge on the functional setup paths with less than setup_margin of slack
proc slow_buffers {} {
    set names [dict create]
    set_case_analysis 0 [get_ports scan_en]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $::setup_margin] {
        foreach point [lrange [get_property $path_end points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq "" || [get_property $inst ref_name] ni $::upsize_masters} continue
            set slew [get_property $pin slew_max]
            if {$slew > $::upsize_slew} {
                dict set names [get_full_name $inst] [format "%.3f ns slew, path slack %.3f ns to %s" $slew \
                    [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    return $names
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
        error "electrical: $report was not written"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Free the nets that reach a macro pin across a gcell line
# An incremental detailed route splits the wire at the window edge, and the window that holds only the wire's
# end finds no access point of the pin and stops with DRT-1231, so these nets are routed again from their guides.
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
    puts "electrical: pass $::pass $name frees [free_macro_edge_nets] nets at macro pins on gcell lines"
    file delete $::report.drc.rpt
    timed $name {
        detailed_route -output_drc $::report.drc.rpt -droute_end_iter 64 -verbose 1
    }
    return [route_violations $::report.drc.rpt]
}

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

# Put a sg13g2_buf_8 at a place, fed from a net, and move the loads given onto its output, which it returns
# Where the loads are short of hold and have room in setup, a sg13g2_dlygate4sd1_1 beside the buffer feeds it.
set buffer_count 0
set delay_count 0
proc add_driver {net loads x y} {
    global block
    while {[$block findInst electrical_[incr ::buffer_count]] ne "NULL"
        || [$block findNet electrical_${::buffer_count}_out] ne "NULL"} {}
    set name electrical_$::buffer_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_out]
    set delayed [loads_delayed $loads]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    set x [expr {$x - $x % 480}]
    set y [expr {$y - $y % 3780}]
    if {$delayed} {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] ${name}_delay]
        set middle [odb::dbNet_create $block ${name}_in]
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $middle
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net $middle
        incr ::delay_count
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Tell whether loads need a delay cell ahead of a new buffer, from the slacks read before any change
# A load without a slack (a diode, or a pin that no path reaches) asks for nothing and allows anything.
proc loads_delayed {loads} {
    set short 0
    foreach iterm $loads {
        if {![dict exists $::load_slacks $iterm]} continue
        lassign [dict get $::load_slacks $iterm] setup hold
        if {$hold ne "" && $hold < $::hold_guard} {
            set short 1
        }
        if {$setup ne "" && $setup < $::setup_room} {
            return 0
        }
    }
    return $short
}

# Read the setup and hold slack of every load of the nets to repair, in ns, on the extracted wires
proc read_load_slacks {repairs} {
    global block
    set slacks [dict create]
    dict for {net_name repair} $repairs {
        foreach iterm [net_loads [$block findNet $net_name]] {
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            set values {}
            foreach property {slack_max slack_min} {
                set value [get_property $pin $property]
                lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
            }
            dict set slacks $iterm $values
        }
    }
    return $slacks
}

# Give the data pins of the hold misses, to the margin, with the net that each is on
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
proc delay_hold_endpoints {endpoints} {
    set added 0
    dict for {name net_name} $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] ne $net_name} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $::setup_room} continue
        while {[$::block findInst electrical_hold_[incr ::hold_count]] ne "NULL"} {}
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $pin \
            -buffer_name electrical_hold_$::hold_count -net_name electrical_hold_${::hold_count}_net
        incr added
    }
    return $added
}
set hold_count 0

# Give the centre of a list of pins
proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Give the input pins on a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Group the loads of a net, each within group_reach of its group's first load
proc load_groups {loads} {
    set groups {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first_x first_y members
            if {abs($x - $first_x) + abs($y - $first_y) <= $::group_reach} {
                lset groups $index [list $first_x $first_y [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    return $groups
}

# Tell whether every load in a list is a buffer input or a diode
# Such a group gains nothing from one more buffer at its centre, which only lengthens the path.
proc buffers_only {loads} {
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp"} {
            return 0
        }
    }
    return 1
}

# Drive one net anew for its misses
# A weak driver over its own slew or load limit gets a sg13g2_buf_8 beside it that takes every load. Where the
# driver misses, each group of loads but the one nearest to it then gets a buffer at its centre, fed from the net:
# the capture registers of the line buffers drive their write data round the macro pairs, up to 0.66 pF
# (g_layer[3].u_bank.g_slot[0].capture_q[20] in run r26), past what one buffer at the driver holds within the
# SRAM inputs' limit. Where only loads miss, each group that holds one gets a buffer. The resizer does neither:
# it models a net by a Steiner tree that runs straight over a macro, where the route runs round it.
proc drive_net {net missing driver_misses} {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set master [[$driver getInst] getMaster]
    set weak [expr {![$master isBlock] && [$master getName] ni {sg13g2_buf_8 sg13g2_buf_16}}]
    set added 0
    if {$driver_misses && $weak} {
        set net [add_driver $net [net_loads $net] $driver_x $driver_y]
        incr added
    }
    set groups [load_groups [net_loads $net]]
    set nearest ""
    foreach group $groups {
        lassign [centre [lindex $group 2]] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    foreach group $groups {
        set members [lindex $group 2]
        if {[buffers_only $members]} continue
        lassign [centre $members] x y
        if {$driver_misses} {
            set due [expr {[llength $groups] > 1 && abs($x - $driver_x) + abs($y - $driver_y) > $nearest}]
        } else {
            set due 0
            foreach iterm $missing {
                if {$iterm in $members} {
                    set due 1
                }
            }
        }
        if {$due} {
            add_driver $net $members $x $y
            incr added
        }
    }
    return $added
}

# Sort the pins of a figure's misses and near misses by net
# Clock nets, nets held from change and nets at the die's ports stay as they are: the clock tree is designed and
# balanced before routing, and a port net's wire is budgeted by the constraints.
proc repairs_of {figures} {
    global block
    set repairs [dict create]
    set pins [dict merge [dict get $figures near] [dict get $figures misses]]
    dict for {name checks} $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            puts "electrical: $name ([join [lsort -unique $checks] {, }]) is a port of the die, left to its budget"
            continue
        }
        if {$pin eq ""} {
            error "electrical: the listed pin $name is not in the netlist"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
            || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"
            || [[[[$net getFirstOutput] getInst] getMaster] isBlock]} {
            puts "electrical: $name ([join [lsort -unique $checks] {, }]) is left as it is, on a clock, held, port or block-driven net"
            continue
        }
        set net_name [$net getName]
        if {![dict exists $repairs $net_name]} {
            dict set repairs $net_name [dict create loads {} driver 0]
        }
        if {[$iterm isInputSignal]} {
            dict with repairs $net_name {lappend loads $iterm}
        } else {
            dict set repairs $net_name driver 1
        }
    }
    return $repairs
}

# Judge the input on its extracted wires
set pass 0
set cells_before [logic_cells]
set spef $build/11_electrical.pass0.spef
timed extraction {
    read_extracted $::env(STAGE_INPUT) $spef
}
set figures [electrical_figures pass0]
set results [dict create 0 [dict create database $::env(STAGE_INPUT) figures $figures routing 0 \
    antenna [antenna_nets $report.pass0.antenna.rpt]]]

# A pass after the first runs only where the last one left a slew or load miss, or setup or hold unmet: the near
# misses and slow buffers that every pass finds again are worth a route of their own only in the first
for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1 && [dict get $figures violations] == 0 && [dict get $figures setup] >= 0 && [dict get $figures hold] >= 0} {
        puts "electrical: pass [expr {$pass - 1}] leaves no slew or load miss and meets setup and hold, no further pass"
        break
    }
    set repairs [repairs_of $figures]
    set upsizes [slow_buffers]
    if {![dict size $repairs] && ![dict size $upsizes] && [dict get $figures hold] >= $hold_margin} {
        puts "electrical: pass $pass finds nothing to repair"
        break
    }

    # Open the routing for an incremental change
    remove_fillers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {![info exists global_route_flags]} {
        set global_route_flags {}
    }
    global_route -start_incremental
    set pins_before [net_pins]

    set unguarded [expr {[llength [info procs guard_block_pins]] ? [guard_block_pins 1 1] : 0}]
    set placed_before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed_before $inst
        }
    }

    # Repair the hold misses of the previous pass's extracted wires first
    # The parasitics are read again, because taking the fill out leaves the estimates stale and stops the resizer.
    load_parasitics $spef
    if {[dict get $figures hold] < $hold_margin} {
        set hold_pins [hold_endpoints]
        timed repair_hold {
            repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
        }
        puts "electrical: pass $pass: [dict size $hold_pins] endpoints under $hold_margin ns of hold,\
            [delay_hold_endpoints $hold_pins] delay cells ahead of those the resizer left"
    }
    set load_slacks [read_load_slacks $repairs]

    # Drive each net anew
    set buffers 0
    dict for {net_name repair} $repairs {
        set net [$block findNet $net_name]
        set fanout [llength [net_loads $net]]
        set added [drive_net $net [dict get $repair loads] [dict get $repair driver]]
        puts "electrical: pass $pass: $net_name gets $added sg13g2_buf_8 for [llength [dict get $repair loads]] listed loads,\
            fanout $fanout, [expr {[dict get $repair driver] ? "driver listed" : "driver within"}] its slew and load limits"
        incr buffers $added
    }

    # Give the weak buffers of the slow setup paths the largest size, left free to move in legalization
    set resized {}
    set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
    dict for {name text} $upsizes {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || ![$inst swapMaster $buffer_8]} {
            puts "electrical: pass $pass: $name ($text) cannot be resized"
            continue
        }
        puts "electrical: pass $pass: $name to sg13g2_buf_8 ($text)"
        lappend resized $inst
    }
    puts "electrical: pass $pass adds $buffers buffers on [dict size $repairs] nets, $delay_count delay cells ahead of them so far, and resizes [llength $resized] buffers"

    # Guard the hard blocks' pins moved onto new nets, where the new drivers leave more pins without a diode than
    # there were
    # The call adds a diode at every pin without one in reach. On the repaired database of run boxfish_dof-r25 it
    # found 38 such pins before any change here, and two diodes that it added on one net put
    # g_layer[1].u_bank.g_slot[3].u_sram.u_macro/A_DIN[2] at 0.64 ns against its 0.595 ns limit.
    if {[llength [info procs guard_block_pins]]} {
        set missing [guard_block_pins 1 1]
        puts "electrical: pass $pass: $unguarded hard-block pins without a diode before the new drivers, $missing after"
        if {$missing > $unguarded} {
            guard_block_pins 1
        }
    }

    # Legalize only the new and resized cells
    foreach inst $placed_before {
        if {$inst ni $resized} {
            $inst setPlacementStatus LOCKED
        }
    }
    timed detailed_placement {
        detailed_placement
    }
    foreach inst $placed_before {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Drop the wires of every net whose pins changed or moved
    set changed 0
    dict for {name entries} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "electrical: pass $pass: [expr {[logic_cells] - $cells_before}] cells added so far, $changed changed nets unrouted"
    timed global_route {
        global_route -end_incremental {*}$global_route_flags -congestion_report_file $report.pass$pass.congestion.rpt
    }

    # Route, then repair the antennas that the new wires break
    # Each route frees the nets at the macro pins again and can leave a few new nets over the ratio elsewhere, so
    # the repair repeats.
    set violations [route_changes detailed_route]
    set violating [antenna_nets $report.pass$pass.antenna.rpt]
    for {set repair 1} {$violating && $repair <= $antenna_repairs} {incr repair} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
        set violations [route_changes antenna_route]
        set violating [antenna_nets $report.pass$pass.antenna$repair.rpt]
    }
    puts "electrical: pass $pass leaves $violations routing violations and $violating nets over the antenna ratio"

    # Judge the pass on its own extracted wires
    set database $build/11_electrical.pass$pass.odb
    write_db $database
    set spef $build/11_electrical.pass$pass.spef
    timed extraction {
        read_extracted $database $spef
    }
    set previous $figures
    set figures [electrical_figures pass$pass]
    dict set results $pass [dict create database $database figures $figures routing $violations antenna $violating]
    if {[dict get $figures violations] >= [dict get $previous violations] && ![llength $resized]
        && [dict get $figures hold] >= [dict get $previous hold]} {
        puts "electrical: pass $pass leaves no fewer misses, no further pass"
        break
    }
}

# Keep the best pass, the input included: routed without violations and no net over the antenna ratio, then setup
# and hold met, then the fewest slew and load misses, then the better of the worse slack, the later on a tie
set kept ""
dict for {number result} $results {
    if {[dict get $result routing] || [dict get $result antenna]} continue
    set result_figures [dict get $result figures]
    set worst [tcl::mathfunc::min [dict get $result_figures setup] [dict get $result_figures hold]]
    set key [list [expr {$worst >= 0}] [expr {-[dict get $result_figures violations]}] $worst]
    if {$kept eq "" || [lindex $key 0] > [lindex $kept_key 0]
        || ([lindex $key 0] == [lindex $kept_key 0] && [lindex $key 1] > [lindex $kept_key 1])
        || ([lindex $key 0] == [lindex $kept_key 0] && [lindex $key 1] == [lindex $kept_key 1]
            && [lindex $key 2] >= [lindex $kept_key 2])} {
        set kept $number
        set kept_key $key
    }
}
if {$kept eq ""} {
    error "electrical: no pass, the input included, is routed without violations and antenna misses"
}
set before [dict get $results 0 figures]
set after [dict get $results $kept figures]
puts [format "electrical: pass %d of %d is kept; before: %d misses, setup %.3f ns, hold %.3f ns; kept: %d misses, setup %.3f ns, hold %.3f ns" \
    $kept [expr {[dict size $results] - 1}] [dict get $before violations] [dict get $before setup] [dict get $before hold] \
    [dict get $after violations] [dict get $after setup] [dict get $after hold]]
puts "electrical: [expr {[clock seconds] - $stage_start}] s in all"
file copy -force [dict get $results $kept database] $::env(STAGE_OUTPUT)
foreach scratch [glob -nocomplain $build/11_electrical.pass*.odb] {
    file delete $scratch
}
