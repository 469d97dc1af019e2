# Floorplan and scan check

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    puts "check_floorplan: FAIL missing input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {CHECK_DB}}]"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set failed {}
set items 0

proc verdict {label ok text} {
    global failed items
    incr items
    puts "[expr {$ok ? {pass} : {FAIL}}]: $text"
    if {!$ok} { lappend failed $label }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Strict overlap of two boxes given as {xMin yMin xMax yMax}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Layer of a tile or line buffer macro: the first number in its name, as the macro script reads it
proc layer_of {inst} {
    if {![regexp {^\D*(\d+)} [$inst getName] -> layer]} {
        return -1
    }
    return $layer
}

# Targets of each level
# The top's core is set by its tiles and line buffer banks, whose 20 macros fill 53.8% of it. Its own cells filled
# 3.5% at detailed placement in run boxfish_dof-p9 (546,702 um2), for the top's 21,060 logic cells. Scaled to the
# requirements' estimate of 15,000 logic cells and to the locked limit of 30,000, they give 56.3% and 58.8%.
set targets {
    dof_tile {
        aspect 1.5 utilization {57.0 59.0} routing {Metal2 Metal4} supply_pins Metal5
        grid {Metal1 Metal4 Metal5} pin_layers {south Metal4} west {} halves 1
        south_order {} bus_width 0 tile {} channel 0 orientations {} slices 1
    }
    boxfish_dof {
        aspect 2.5 utilization {56.3 58.8} routing {Metal2 Metal5} supply_pins TopMetal2
        grid {Metal1 Metal5 TopMetal1 TopMetal2} pin_layers {south Metal4 west Metal3}
        west {clk_core rst_n scan_* test_mode} halves 0
        south_order {l0 {sof eol cfg valid ready} l1 {sof eol cfg valid ready} l2 {sof eol cfg valid ready}
            l3 {sof eol cfg valid ready} o {sof eol err valid}}
        bus_width 30 tile {dof_tile 4} channel 60.0
        orientations {dof_tile R0 RM_IHPSG13_1P_1024x64_c2_bm_bist {MX R0 MX R0}} slices 0
    }
}
if {![dict exists $targets $design]} {
    puts "check_floorplan: FAIL no targets for $design"
    exit 1
}
set target [dict get $targets $design]
puts "check: $design from $::env(CHECK_DB)"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect / [dict get $target aspect] - 1.0) < 0.01}] \
    [format "outline %.2f x %.2f um, aspect %.3f against %.3f" [microns [$die dx]] [microns [$die dy]] $aspect [dict get $target aspect]]

# Utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [dict get $target utilization] low high
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% within %.1f%% to %.1f%% (macros %.1f%%, cells %.1f%%, %.0f um2)" $utilization $low $high \
        [expr {100.0 * $macro_area / $core_area}] [expr {100.0 * $cell_area / $core_area}] $cell_area]

# Keep-outs
# Soft blockages only steer the placer, so cells inside them are allowed.
set hard 0
set intruders 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    incr hard
    set box [corners [$blockage getBBox]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [corners [$inst getBBox]] $box]} {
            incr intruders
        }
    }
}
verdict keep-outs [expr {$intruders == 0}] "$hard placement keep-outs, $intruders cells inside them"

# Pins
set half [expr {[$die xMin] + [$die dx] / 2}]
set misplaced {}
set buses {}
set disordered {}
set south {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        lappend misplaced "$name has [llength $pins] pins, not one shape"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : "other"}]
    set wanted south
    foreach pattern [dict get $target west] {
        if {[string match $pattern $name]} { set wanted west }
    }
    set layers [dict get $target pin_layers]
    if {$side ne $wanted || ![dict exists $layers $side] || $layer ne [dict get $layers $side]} {
        lappend misplaced "$name on the $side edge in $layer"
    }
    if {$side eq "south"} {
        lappend south [list $x $name]
    }

    # Keep the tile's inputs west of the middle and its outputs east of it
    if {[dict get $target halves] && $wanted eq "south"} {
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input != ($x < $half)} {
            lappend misplaced "$name in the wrong half"
        }
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit [expr {$side eq "west" ? [$box yMin] : $x}]]
    }
}
verdict pin-sides [expr {![llength $misplaced]}] \
    "pin sides and layers against [dict get $target pin_layers], [llength $misplaced] misplaced [lrange $misplaced 0 2]"
foreach {bus bits} $buses {
    set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$positions ne [lsort -integer $positions]} {
        lappend disordered $bus
    }
}
verdict bit-order [expr {![llength $disordered]}] "[dict size $buses] buses in bit order, [llength $disordered] out of order $disordered"

# Order of the buses along the south edge, west to east
# Each bus runs data bit 0 up, then its flags, valid and ready.
set order [dict get $target south_order]
if {[llength $order]} {
    set expected {}
    foreach {prefix flags} $order {
        for {set bit 0} {$bit < [dict get $target bus_width]} {incr bit} {
            lappend expected "${prefix}_data\[$bit\]"
        }
        foreach flag $flags {
            lappend expected "${prefix}_$flag"
        }
    }
    set found [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
    set first -1
    for {set index 0} {$index < max([llength $found], [llength $expected])} {incr index} {
        if {[lindex $found $index] ne [lindex $expected $index]} {
            set first $index
            break
        }
    }
    set text "south edge order [join [dict keys $order] {, }] west to east, [llength $found] pins against [llength $expected]"
    if {$first >= 0} {
        append text ", pin $first from the west is [lindex $found $first] where [lindex $expected $first] belongs"
    }
    verdict south-order [expr {$first < 0}] $text
}

# Tiles and line buffer macros
set tile_master [lindex [dict get $target tile] 0]
set tile_insts {}
set sram_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tile_insts $inst
    } else {
        lappend sram_insts $inst
    }
}

# Tiles in one row, west to east by layer, with plain channels between them
if {[llength [dict get $target tile]]} {
    set tile_count [lindex [dict get $target tile] 1]
    set limit [expr {round([dict get $target channel] * $dbu)}]
    set row [lmap entry [lsort -integer -index 0 [lmap inst $tile_insts {list [[$inst getBBox] xMin] $inst}]] {lindex $entry 1}]
    set tile_layers [lmap inst $row {layer_of $inst}]
    set wanted_layers {}
    for {set layer 0} {$layer < $tile_count} {incr layer} { lappend wanted_layers $layer }
    set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
    set widths {}
    set too_wide 0
    set crowded 0
    foreach west_tile [lrange $row 0 end-1] east_tile [lrange $row 1 end] {
        set west_box [$west_tile getBBox]
        set east_box [$east_tile getBBox]
        set width [expr {[$east_box xMin] - [$west_box xMax]}]
        lappend widths [format %.2f [microns $width]]
        if {$width <= 0 || $width > $limit} {
            incr too_wide
            continue
        }
        set channel [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
            [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [overlaps [corners [$inst getBBox]] $channel]} {
                incr crowded
            }
        }
    }
    verdict channels [expr {$tile_layers eq $wanted_layers && [llength $bottoms] == 1 && !$too_wide && !$crowded}] \
        "[llength $row] tiles of $tile_count, layers $tile_layers west to east in [llength $bottoms] row,\
 channels $widths um of at most [dict get $target channel] um, $crowded cells in them"
}

# Line buffer banks under their tiles, and each layer bus under its strip
# The strip runs from the tile's west edge to its bank, and the output bus lies east of the last tile.
if {[llength [dict get $target tile]]} {
    set banks {}
    foreach inst $sram_insts {
        dict lappend banks [layer_of $inst] $inst
    }
    set astray {}
    set strips {}
    foreach inst $tile_insts {
        set layer [layer_of $inst]
        set tile_box [$inst getBBox]
        set stack [expr {[dict exists $banks $layer] ? [dict get $banks $layer] : {}}]
        set lefts [lsort -unique [lmap macro $stack {[$macro getBBox] xMin}]]
        if {[llength $stack] != 4 || [llength $lefts] != 1} {
            lappend astray "bank $layer of [llength $stack] macros in [llength $lefts] stacks"
            continue
        }
        foreach macro $stack {
            set box [$macro getBBox]
            if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax] || [$box yMax] > [$tile_box yMin]} {
                lappend astray "[$macro getName] outside column $layer"
            }
        }
        dict set strips l$layer [list [$tile_box xMin] $lefts]
    }
    set last_tile [expr {[llength $tile_insts] ? [tcl::mathfunc::max {*}[lmap inst $tile_insts {[$inst getBBox] xMax}]] : [$die xMax]}]
    foreach pin $south {
        lassign $pin x name
        if {![regexp {^([a-z]+\d*)_} $name -> prefix]} continue
        if {[dict exists $strips $prefix]} {
            lassign [dict get $strips $prefix] west_edge east_edge
            if {$x < $west_edge || $x > $east_edge} {
                lappend astray "$name at [format %.2f [microns $x]] um outside its strip"
            }
        } elseif {[string match {l[0-9]*} $prefix] || $x <= $last_tile} {
            lappend astray "$name at [format %.2f [microns $x]] um outside its region"
        }
    }
    verdict columns [expr {![llength $astray]}] \
        "[dict size $banks] banks under their tiles, layer buses under their strips, output bus east of the tiles,\
 [llength $astray] out of place [lrange $astray 0 2]"
}

# Macro orientation
# A bank's macros run south to north in the listed orientations, so that each pair faces its pin channel.
set wrong {}
set macros 0
set orientations [dict get $target orientations]
set stacks {}
foreach inst [concat $tile_insts $sram_insts] {
    incr macros
    set master [[$inst getMaster] getName]
    if {![dict exists $orientations $master]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    } elseif {[llength [dict get $orientations $master]] == 1} {
        if {[$inst getOrient] ne [dict get $orientations $master]} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    } else {
        dict lappend stacks [list $master [[$inst getBBox] xMin]] [list [[$inst getBBox] yMin] $inst]
    }
}
foreach {key stack} $stacks {
    set wanted [dict get $orientations [lindex $key 0]]
    set found [lmap entry [lsort -integer -index 0 $stack] {[lindex $entry 1] getOrient}]
    if {$found ne $wanted} {
        lappend wrong "stack at [format %.2f [microns [lindex $key 1]]] um $found"
    }
}
verdict orientation [expr {![llength $wrong]}] "$macros macros, [llength $wrong] in a wrong orientation [lrange $wrong 0 2]"

# Routing layers
set tech [ord::get_db_tech]
lassign [dict get $target routing] bottom top
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
verdict routing [expr {[$block getMinRoutingLayer] == $low && [$block getMaxRoutingLayer] == $high}] \
    "signal layers set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer] against $bottom to $top"
set grid_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set grid_layers [[$wire getTechLayer] getName] 1 }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
verdict grid [expr {[lsort [dict keys $grid_layers]] eq [lsort [dict get $target grid]]}] \
    "grid on [lsort [dict keys $grid_layers]] against [lsort [dict get $target grid]]"
verdict supply-pins [expr {[dict keys $supply_pin_layers] eq [dict get $target supply_pins]}] \
    "supply pins on [dict keys $supply_pin_layers] against [dict get $target supply_pins]"

# Scan
set flops 0
set plain {}
set unjoined {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
        if {[[$inst findITerm SCE] getNet] eq "NULL"} { lappend unjoined [$inst getName] }
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
verdict scan [expr {$flops > 0 && ![llength $plain] && ![llength $unjoined]}] \
    "$flops scan flops, [llength $plain] plain flops, [llength $unjoined] without a scan enable"
set stitched 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
}
puts "note: $stitched of $flops scan data pins stitched, the chains are not judged here"

# Slices
# Every register of the gather and normalize units must be locked in place.
if {[dict get $target slices]} {
    set locked 0
    set loose {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_(gather|normalize)_} [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            incr locked
        } else {
            lappend loose [$inst getName]
        }
    }
    verdict slices [expr {$locked > 0 && ![llength $loose]}] "$locked datapath registers locked in their slices, [llength $loose] loose [lrange $loose 0 2]"
}

if {[llength $failed]} {
    puts "check_floorplan: FAIL $design, [llength $failed] of $items items: [join $failed {, }]"
    exit 1
}
puts "check_floorplan: PASS $design, $items items"
