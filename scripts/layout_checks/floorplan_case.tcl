# Bad floorplan cases

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set case $::env(CASE)

# Find a port's pin: its centre, layer and size in microns
proc pin_shape {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 90 "no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [[$box getTechLayer] getName] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

# Place a port's pin on the die edge at the given shape
proc move_pin {name shape} {
    lassign $shape x y layer width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}

# Swap two lists of ports, pin for pin
proc swap_pins {first second} {
    set moves {}
    foreach one $first other $second {
        lappend moves $one [pin_shape $other] $other [pin_shape $one]
    }
    foreach {name shape} $moves {
        move_pin $name $shape
    }
    if {[llength $first] > 1} {
        puts "case: [lindex $first 0] and [lindex $second 0] swapped with the rest of their buses, [llength $first] pins each"
    } else {
        puts "case: $first and $second swapped"
    }
}

# List a layer bus in the layer engine's bit order
proc bus {prefix} {
    set names {}
    for {set bit 0} {$bit < 30} {incr bit} { lappend names "${prefix}_data\[$bit\]" }
    return [concat $names [lmap flag {sof eol cfg valid ready} {string cat ${prefix}_$flag}]]
}

# Find an instance or stop
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 91 "no instance $name"
    }
    return $inst
}

switch $case {
    top_buses {
        swap_pins [bus l1] [bus l2]
    }
    top_flags {
        swap_pins l0_valid l0_ready
    }
    top_west_layer {
        move_pin clk_core [lreplace [pin_shape clk_core] 2 2 Metal5]
        puts "case: clk_core on Metal5"
    }
    top_orientation {
        set inst [find_inst {g_layer\[2\].u_bank.g_slot\[0\].u_sram.u_macro}]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "case: [$inst getName] turned to R0"
    }
    top_channel {
        set tile [find_inst u_tile_3]
        lassign [$tile getLocation] x y
        $tile setPlacementStatus PLACED
        $tile setLocation [expr {$x + 20 * $dbu}] $y
        $tile setPlacementStatus FIRM
        puts "case: u_tile_3 moved 20 um east"
    }
    top_crowded {
        # Move the first placed cell into the channel east of tile 0
        set box [[find_inst u_tile_0] getBBox]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} break
        }
        $inst setLocation [expr {[$box xMax] + 20 * $dbu}] [expr {[$box yMin] + 100 * $dbu}]
        puts "case: [$inst getName] moved into the channel"
    }
    top_utilization {
        # Add unplaced copies of the largest logic cell, 2.5% of the core in all
        set core [$block getCoreArea]
        set wanted [expr {0.025 * [$core dx] * double([$core dy])}]
        set largest ""
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {$largest eq "" || [$master getWidth] * [$master getHeight] > [$largest getWidth] * [$largest getHeight]} {
                set largest $master
            }
        }
        set count [expr {int(ceil($wanted / ([$largest getWidth] * double([$largest getHeight]))))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $largest case_extra_$index
        }
        puts "case: $count extra [$largest getName] cells"
    }
    tile_bits {
        swap_pins {col_taps[0]} {col_taps[1]}
    }
    tile_half {
        swap_pins px_valid col_valid
    }
    tile_slice {
        foreach inst [$block getInsts] {
            if {[regexp {^u_gather_} [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} break
        }
        $inst setPlacementStatus PLACED
        puts "case: [$inst getName] unlocked"
    }
    default {
        utl::error FLW 92 "no case $case"
    }
}

write_db $::env(CASE_OUT)
