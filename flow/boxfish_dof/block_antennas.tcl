# Antenna diodes at the hard blocks

# Guard every input of a tile or line buffer, and every gate that one of their outputs drives, by a diode beside it
# Neither abstract tells the router the whole antenna: the tile's carries no areas, and a line buffer's own wire
# behind an input takes up to 41% of the ratio. A pin counts as guarded when a diode on its net stands within
# block_diode_reach of it, so a later call adds diodes only where repair moved a pin onto a new net. Clock pins are
# left to the call after the tree, which moves the line buffers onto lines of their own. With count_only set, the
# call returns the number of pins that lack a diode and changes nothing.
set block_diode_reach 30.0
proc guard_block_pins {with_clocks {count_only 0}} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::block_diode_reach * $dbu)}]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

    # List the clock pins of each block master from its timing view
    set clock_pins [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [dict exists $clock_pins [$master getName]]} continue
        set names {}
        foreach port [get_lib_pins -quiet -of_objects [lindex [get_lib_cells -quiet */[$master getName]] 0]] {
            if {[get_property $port is_clock]} {
                lappend names [get_property $port name]
            }
        }
        dict set clock_pins [$master getName] $names
    }

    # Collect the guarded pins of each net
    set guarded [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET CLOCK}} continue
            set clock [expr {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in [dict get $clock_pins [$master getName]]}]
            if {$clock && !$with_clocks} continue
            if {[$iterm isInputSignal]} {
                dict set guarded [$net getName] [$inst getName]/[[$iterm getMTerm] getName] $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {$load eq $iterm || ![$load isInputSignal] || [$load_master getName] eq "sg13g2_antennanp"} continue
                    dict set guarded [$net getName] [[$load getInst] getName]/[[$load getMTerm] getName] $load
                }
            }
        }
    }

    # Pair each pin with the nearest free diode on its net, and add one beside each pin left without
    set missing 0
    set added 0
    dict for {net_name pins} $guarded {
        set net [$block findNet $net_name]
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lassign [[$iterm getInst] getLocation] x y
                lappend diodes [list $x $y]
            }
        }
        dict for {pin_name iterm} $pins {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set nearest -1
            set best $reach
            for {set index 0} {$index < [llength $diodes]} {incr index} {
                lassign [lindex $diodes $index] diode_x diode_y
                set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
                if {$distance <= $best} {
                    set nearest $index
                    set best $distance
                }
            }
            if {$nearest >= 0} {
                set diodes [lreplace $diodes $nearest $nearest]
                continue
            }
            incr missing
            if {$count_only} continue
            while {[$block findInst block_diode_$::block_diode_count] ne "NULL"} {
                incr ::block_diode_count
            }
            set diode [odb::dbInst_create $block $diode_master block_diode_$::block_diode_count]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr added
        }
    }
    if {!$count_only} {
        puts "antennas: $added diodes added beside [dict size $guarded] nets of the tile and line buffer pins"
    }
    return $missing
}
set block_diode_count 0
