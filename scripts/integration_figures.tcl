# Top layout figures

# Each figure prints as key | measured | value in the guide (line) | SAME or CHANGED. A figure that cannot be
# measured or found in the guide is an error, and the script exits with 1 at the end.

set name figures
set errors {}
set figures 0
set changed 0

# Stop at once on an input that cannot be used
proc give_up {text} {
    puts "$::name: FAIL $text"
    exit 1
}

# Check the inputs
if {![info exists ::env(FIGURES_DB)] || $::env(FIGURES_DB) eq ""} {
    give_up "FIGURES_DB is not set"
}
set db_path $::env(FIGURES_DB)
set doc_path [expr {[info exists ::env(FIGURES_DOC)] ? $::env(FIGURES_DOC) \
    : [file normalize [file join [file dirname [info script]] .. doc integration.rst]]}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set rule_path $pdk_root/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
foreach path [list $db_path $doc_path $rule_path] {
    if {![file isfile $path] || ![file readable $path]} {
        give_up "missing input $path"
    }
}

# Read the guide into one text of collapsed white space, so that phrases match across line breaks
set stream [open $doc_path]
set doc_lines [split [string trimright [read $stream] \n] \n]
close $stream
set doc_text ""
set line_starts {}
set line_sections {}
set section ""
for {set index 0} {$index < [llength $doc_lines]} {incr index} {
    set line [string trim [regsub -all {\s+} [lindex $doc_lines $index] " "]]
    set next [string trim [lindex $doc_lines [expr {$index + 1}]]]
    if {$line ne "" && [regexp {^(-+|=+)$} $next] && [string length $next] >= [string length $line]} {
        set section $line
    }
    lappend line_starts [string length $doc_text]
    lappend line_sections $section
    # Drop the thousands separators, so that 13,072 reads as 13072
    append doc_text [regsub -all {(\d),(\d\d\d)(?!\d)} $line {\1\2}] " "
}
set consumed {}
puts "$name: guide $doc_path, [llength $doc_lines] lines"

# Find the source line (from 1) of an offset in the collapsed text
proc line_of {offset} {
    set line 0
    foreach start $::line_starts {
        if {$start > $offset} break
        incr line
    }
    return $line
}

# Read the kit's wide-line rule for TopMetal2 (TM2.bR)
set stream [open $rule_path]
set rules [read $stream]
close $stream
foreach {key variable} {TM2_bR tm2_spacing TM2_bR_w tm2_wide TM2_bR_cr tm2_run} {
    if {![regexp "\"$key\"\\s*:\\s*(\[0-9.\]+)" $rules -> $variable]} {
        give_up "no $key in $rule_path"
    }
}
puts "$name: TM2.bR $tm2_spacing um beside lines wider than $tm2_wide um over runs of more than $tm2_run um"

# Read the database
puts "$name: reading $db_path"
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne "boxfish_dof"} {
    give_up "$db_path holds [$block getName], not boxfish_dof"
}
set dbu [$block getDbUnitsPerMicron]

# Convert database units to microns
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Strip the escapes from a name, and the synthesis suffix from a register's name
proc clean {text} {
    return [regsub {\$_\w+$} [string map {\\ {}} $text] ""]
}

# Spell a small count as the guide does
proc word {count} {
    set words {zero one two three four five six seven eight nine ten eleven twelve}
    return [expr {$count >= 0 && $count < [llength $words] && $count == int($count) ? [lindex $words $count] : $count}]
}

# Give the one value of a list, or its range where the values differ
proc one_or_range {values form} {
    set values [lsort -real -unique [lmap value $values {format $form $value}]]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    return "[lindex $values 0] to [lindex $values end]"
}

# Find the greatest common divisor of two integers
proc gcd {a b} {
    set a [expr {abs($a)}]
    set b [expr {abs($b)}]
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# Measure the centre line of a wire segment from its box, taking the extension at each end as half the width
proc segment_length {box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    return [expr {max($dx, $dy) - min($dx, $dy)}]
}

# Drop the trailing zeros of decimal numbers, so that 4.0 and 4.00 compare equal
proc canon {text} {
    set out ""
    while {[regexp -indices {\d+\.\d+} $text span]} {
        lassign $span first last
        append out [string range $text 0 [expr {$first - 1}]] \
            [string trimright [string trimright [string range $text $first $last] 0] .]
        set text [string range $text [expr {$last + 1}] end]
    }
    return $out$text
}

# Measure one figure and compare it with the guide
# The pattern finds the figure in the guide and its groups are the documented values, which are shown through form
# as the measured values are. A pattern without groups states a fact, shown as form itself. The script runs at the
# global level and returns the measured values.
proc figure {key form pattern script} {
    incr ::figures
    set spans [regexp -inline -indices -- $pattern $::doc_text]
    if {![llength $spans]} {
        lappend ::errors $key
        puts "error: $key: not found in the guide (pattern $pattern)"
        return
    }
    lappend ::consumed [lindex $spans 0]
    set groups [lrange $spans 1 end]
    set line [line_of [lindex [expr {[llength $groups] ? $groups : $spans} ] 0 0]]
    if {[catch {uplevel #0 $script} measured]} {
        lappend ::errors $key
        puts "error: $key: not measured: $measured"
        return
    }
    if {[llength $groups]} {
        set captures [lmap span $groups {string range $::doc_text {*}$span}]
        # Take a script's result as one value where the figure has one
        if {[llength $groups] == 1} {
            set measured [list $measured]
        }
        if {[catch {format $form {*}$captures} documented] || [catch {format $form {*}$measured} measured]} {
            lappend ::errors $key
            puts "error: $key: values do not fit $form"
            return
        }
    } else {
        set documented $form
    }
    set flag [expr {[canon $measured] eq [canon $documented] ? "SAME" : "CHANGED"}]
    if {$flag eq "CHANGED"} { incr ::changed }
    puts "$key | $measured | $documented (line $line) | $flag"
}

# Collect the pins
puts "$name: collecting pins"
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set pins {}
set supply_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
    set pin [clean [$bterm getName]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $pin $boxes
        continue
    }
    # Find the edge of a single rectangle that touches the outline
    set edge ""
    if {[llength $boxes] == 1} {
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        set edge [expr {$y0 == $die_y0 ? "south" : $x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : $y1 == $die_y1 ? "north" : ""}]
    }
    if {$edge eq ""} {
        lappend other_pins $pin
        continue
    }
    dict set pins $pin [list edge $edge layer $layer box [list $x0 $y0 $x1 $y1] \
        x [expr {($x0 + $x1) / 2}] y [expr {($y0 + $y1) / 2}] direction [$bterm getIoType] net [$bterm getNet]]
}
puts "$name: [dict size $pins] signal pins, [dict size $supply_pins] supply pins, [llength $other_pins] other pins"

# List the pins of one edge, sorted along it
proc edge_pins {edge} {
    set axis [expr {$edge in {south north} ? "x" : "y"}]
    set found {}
    dict for {pin data} $::pins {
        if {[dict get $data edge] eq $edge} { lappend found [list [dict get $data $axis] $pin] }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Write an order of pins as the guide does: a run of bus bits as its first bit to its last
proc order_text {names} {
    set parts {}
    set run {}
    foreach pin [concat $names {{}}] {
        if {[llength $run] && [regexp {^(.*)\[(\d+)\]$} [lindex $run end] -> bus last] \
                && [regexp {^(.*)\[(\d+)\]$} $pin -> next bit] && $next eq $bus && $bit == $last + 1} {
            lappend run $pin
            continue
        }
        if {[llength $run] > 1} {
            regexp {\[\d+\]$} [lindex $run end] tail
            lappend parts "``[lindex $run 0]`` to ``$tail``"
        } elseif {[llength $run]} {
            lappend parts "``[lindex $run 0]``"
        }
        set run [expr {$pin eq "" ? {} : [list $pin]}]
    }
    return [join $parts ", "]
}

# Collect the routed wires
# The wires of the nets behind signal pins are the port wires, kept shape by shape. Every other shape counts towards
# the distances from the edges, kept with the nearest shape to each edge.
puts "$name: collecting wires"
set port_nets {}
dict for {pin data} $pins {
    if {[dict get $data net] ne "NULL"} { dict set port_nets [[dict get $data net] getId] $pin }
}
array set nearest {west {} east {} south {} north {}}
array set distance [list west [$die dx] east [$die dx] south [$die dy] north [$die dy]]

# Keep a shape's distance from each edge where it is the nearest so far
proc near_edges {x0 y0 x1 y1 what} {
    foreach {edge gap} [list west [expr {$x0 - $::die_x0}] east [expr {$::die_x1 - $x1}] \
            south [expr {$y0 - $::die_y0}] north [expr {$::die_y1 - $y1}]] {
        if {$gap < $::distance($edge)} {
            set ::distance($edge) $gap
            set ::nearest($edge) $what
        }
    }
}

set port_shapes {}
set signal_layers {}
set occupied {}
set wire_count 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wire_count
    set port [dict exists $port_nets [$net getId]]
    set net_name [clean [$net getName]]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set via [$shape isVia]
            set layer [expr {$via ? "" : [[$shape getTechLayer] getName]}]
            if {!$via} {
                dict set signal_layers $layer 1
                dict set occupied $layer 1
            }
            if {$port} {
                lappend port_shapes [list [dict get $port_nets [$net getId]] $layer {*}$rect]
            } else {
                near_edges {*}$rect "[expr {$via ? {via} : $layer}] of $net_name"
            }
        }
    }
}
puts "$name: $wire_count routed nets, [llength $port_shapes] port wire shapes"

# Collect the supply wires, the straps by layer and direction
puts "$name: collecting supply wires"
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                near_edges {*}$rect "supply via of [$net getName]"
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            dict set occupied $layer 1
            dict lappend straps $layer [list [$net getName] {*}$rect]
            near_edges {*}$rect "$layer of [$net getName]"
        }
    }
}
dict for {layer shapes} $straps {
    puts "$name: [llength $shapes] supply shapes on $layer"
}

# Collect the instances and the layers of their masters
puts "$name: collecting instances"
set master_layers {}
set tiles {}
set srams {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    near_edges [$box xMin] [$box yMin] [$box xMax] [$box yMax] "instance [clean [$inst getName]]"
    if {[$master isBlock]} {
        set entry [list [clean [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$master getName] eq "dof_tile"} { lappend tiles $entry } else { lappend srams $entry }
    } else {
        incr cells
    }
    if {[dict exists $master_layers [$master getName]]} continue
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
    }
    dict set master_layers [$master getName] [dict keys $layers]
}
dict for {master layers} $master_layers {
    foreach layer $layers {
        if {[[$tech findLayer $layer] getType] eq "ROUTING"} { dict set occupied $layer 1 }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    near_edges [$box xMin] [$box yMin] [$box xMax] [$box yMax] "obstruction"
    dict set occupied [[$box getTechLayer] getName] 1
}
puts "$name: $cells cells, [llength $tiles] tiles, [llength $srams] other macros"

# Bound every shape, as the abstract's obstruction does
set extent [list [expr {$die_x0 + $distance(west)}] [expr {$die_y0 + $distance(south)}] \
    [expr {$die_x1 - $distance(east)}] [expr {$die_y1 - $distance(north)}]]
foreach pin [concat [dict values $supply_pins] [lmap data [dict values $pins] {list [list [dict get $data layer] {*}[dict get $data box]]}]] {
    foreach box $pin {
        lassign $box layer x0 y0 x1 y1
        dict set occupied $layer 1
        set extent [list [expr {min([lindex $extent 0], $x0)}] [expr {min([lindex $extent 1], $y0)}] \
            [expr {max([lindex $extent 2], $x1)}] [expr {max([lindex $extent 3], $y1)}]]
    }
}
foreach shape $port_shapes {
    lassign $shape pin layer x0 y0 x1 y1
    set extent [list [expr {min([lindex $extent 0], $x0)}] [expr {min([lindex $extent 1], $y0)}] \
        [expr {max([lindex $extent 2], $x1)}] [expr {max([lindex $extent 3], $y1)}]]
}

# Report the keep-out strips, the bands along the edges that hold no shape but pins and port wires
foreach edge {west east south north} {
    puts "note: nearest other shape to the $edge edge [format %.3f [um $distance($edge)]] um, $nearest($edge)"
}
set strip_shapes {}
foreach shape $port_shapes {
    lassign $shape pin layer x0 y0 x1 y1
    foreach {edge inside} [list west [expr {$x0 < $die_x0 + $distance(west)}] east [expr {$x1 > $die_x1 - $distance(east)}] \
            south [expr {$y0 < $die_y0 + $distance(south)}] north [expr {$y1 > $die_y1 - $distance(north)}]] {
        if {$inside} { dict lappend strip_shapes $edge $shape }
    }
}
foreach edge {west east south north} {
    set shapes [expr {[dict exists $strip_shapes $edge] ? [dict get $strip_shapes $edge] : {}}]
    set nets [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set layers [lsort -unique [lmap shape $shapes {expr {[lindex $shape 1] eq "" ? "via" : [lindex $shape 1]}}]]
    puts "note: $edge strip of [format %.2f [um $distance($edge)]] um holds [llength [edge_pins $edge]] pins and\
 [llength $shapes] port wire shapes of [llength $nets] port nets ([join $layers {, }])"
}

# Find the longest port wire that runs along the edge in a strip
proc along_edge {edge} {
    set best {}
    set insets {}
    if {![dict exists $::strip_shapes $edge]} {
        error "no port wire in the $edge strip"
    }
    foreach shape [dict get $::strip_shapes $edge] {
        lassign $shape pin layer x0 y0 x1 y1
        if {$layer eq ""} continue
        set along [expr {$edge in {west east} ? ($y1 - $y0 > $x1 - $x0) : ($x1 - $x0 > $y1 - $y0)}]
        if {!$along} continue
        set inset [dict get [list west [expr {($x0 + $x1) / 2.0 - $::die_x0}] east [expr {$::die_x1 - ($x0 + $x1) / 2.0}] \
            south [expr {($y0 + $y1) / 2.0 - $::die_y0}] north [expr {$::die_y1 - ($y0 + $y1) / 2.0}]] $edge]
        lappend insets [um $inset]
        set length [segment_length [list $x0 $y0 $x1 $y1]]
        if {![llength $best] || $length > [lindex $best 0]} {
            set best [list $length $pin $layer [um $inset] $x0 $y0 $x1 $y1]
        }
    }
    if {![llength $best]} {
        error "no port wire runs along the $edge edge"
    }
    return [list {*}$best $insets]
}
set west_wire [along_edge west]
set south_wire [along_edge south]
foreach {edge wire} [list west $west_wire south $south_wire] {
    puts "note: longest port wire along the $edge edge: [lindex $wire 2] of [lindex $wire 1],\
 [format %.2f [um [lindex $wire 0]]] um, centre line [format %.2f [lindex $wire 3]] um inside"
}

# Tell the direction in which a port wire runs from its pin
proc run_from_pin {wire} {
    lassign $wire length pin layer inset x0 y0 x1 y1
    set pin_y [dict get $::pins $pin y]
    set pin_x [dict get $::pins $pin x]
    if {$y1 - $y0 > $x1 - $x0} {
        return [expr {($y0 + $y1) / 2 < $pin_y ? "south" : "north"}]
    }
    return [expr {($x0 + $x1) / 2 < $pin_x ? "west" : "east"}]
}

# Collect the rows and tracks
puts "$name: collecting rows and tracks"
set row_ys {}
set row_x0 {}
set row_x1 {}
set sites {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict set sites [$site getName] [list [$site getWidth] [$site getHeight]]
    dict set row_ys $y 1
    lappend row_x0 $x
    lappend row_x1 [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
}
set track_x 0
set track_y 0
set track_pitch {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
        error "no tracks on $layer"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    foreach x $xs { set track_x [gcd $track_x $x] }
    foreach y $ys { set track_y [gcd $track_y $y] }
    dict set track_pitch $layer [list [expr {[lindex $xs 1] - [lindex $xs 0]}] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
}

# List the supply straps of a layer, horizontal on TopMetal2 and upright on TopMetal1, south to north or west to east
proc straps_of {layer net} {
    set found {}
    foreach shape [dict get $::straps $layer] {
        lassign $shape owner x0 y0 x1 y1
        if {$net ne "" && $owner ne $net} continue
        if {$layer eq "TopMetal2" ? ($x1 - $x0 > $y1 - $y0) : ($y1 - $y0 > $x1 - $x0)} {
            lappend found [list $owner $x0 $y0 $x1 $y1]
        }
    }
    set axis [expr {$layer eq "TopMetal2" ? 2 : 1}]
    return [lsort -integer -index $axis $found]
}

# Measure the distances between the centres of neighbouring straps
proc strap_pitches {shapes axis} {
    set pitches {}
    foreach a [lrange $shapes 0 end-1] b [lrange $shapes 1 end] {
        set low [expr {$axis eq "y" ? [lindex $a 2] + [lindex $a 4] : [lindex $a 1] + [lindex $a 3]}]
        set high [expr {$axis eq "y" ? [lindex $b 2] + [lindex $b 4] : [lindex $b 1] + [lindex $b 3]}]
        lappend pitches [um [expr {($high - $low) / 2.0}]]
    }
    return $pitches
}

# Measure the widths of straps across their run
proc strap_widths {shapes axis} {
    return [lmap shape $shapes {um [expr {$axis eq "y" ? [lindex $shape 4] - [lindex $shape 2] : [lindex $shape 3] - [lindex $shape 1]}]}]
}

# Find the closest TopMetal2 lines that run side by side for more than the rule's length, and the widest line
set tm2_shapes [lmap shape [dict get $straps TopMetal2] {lrange $shape 1 end}]
foreach shape $port_shapes {
    if {[lindex $shape 1] eq "TopMetal2"} { lappend tm2_shapes [lrange $shape 2 end] }
}
set tm2_closest ""
set tm2_widest 0
set run_dbu [expr {round($tm2_run * $dbu)}]
foreach a $tm2_shapes {
    lassign $a ax0 ay0 ax1 ay1
    set tm2_widest [expr {max($tm2_widest, min($ax1 - $ax0, $ay1 - $ay0))}]
    foreach b $tm2_shapes {
        lassign $b bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > $run_dbu && $by0 >= $ay1} {
            set gap [expr {$by0 - $ay1}]
        } elseif {$overlap_y > $run_dbu && $bx0 >= $ax1} {
            set gap [expr {$bx0 - $ax1}]
        } else {
            continue
        }
        if {$tm2_closest eq "" || $gap < $tm2_closest} { set tm2_closest $gap }
    }
}

# Trace the scan chains from each scan output back to its scan input
# Buffers and delay cells pass a chain on, a tile ends it inside the tile.
puts "$name: tracing the scan chains"

# Find the driver of a net, a pin name or an instance terminal
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [clean [$bterm getName]]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    return {}
}

# Find the single input of a buffer or delay cell, or nothing for any other cell
proc passes_on {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *inv* [$master getName]]} { return {} }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} { return {} }
    return [lindex $inputs 0]
}

# Follow a chain back from its scan output to a scan input or a tile
proc trace_chain {chain} {
    set out [$::block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        error "no scan_out\[$chain\]"
    }
    set net [$out getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set driver [driver_of $net]
        if {![llength $driver]} {
            error "scan_out\[$chain\] traced to an undriven net [$net getName]"
        }
        lassign $driver kind what
        if {$kind eq "port"} {
            return [list start $what flops $flops tile ""]
        }
        set inst [$what getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [list start "" flops $flops tile [clean [$inst getName]]]
        }
        if {[string match sg13g2_sdf* [$master getName]]} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[set input [passes_on $inst]] ne ""} {
            set net [$input getNet]
        } else {
            error "scan_out\[$chain\] traced to [clean [$inst getName]] ([$master getName])"
        }
        if {$net eq "NULL"} {
            error "scan_out\[$chain\] traced to an open input"
        }
    }
    error "scan_out\[$chain\] does not end"
}

# Find the tile that a scan input reaches through buffers
proc tile_of_input {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step < 1000} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { return [clean [$inst getName]] }
            if {[passes_on $inst] ne ""} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    if {[catch {trace_chain $chain} traced]} {
        lappend errors "scan chain $chain"
        puts "error: scan chain $chain: $traced"
        continue
    }
    set flops [dict get $traced flops]
    set ys [lmap inst $flops {expr {[[$inst getBBox] yMin] + [[$inst getBBox] yMax]}}]
    dict set traced y [expr {[llength $ys] ? [um [expr {([tcl::mathop::+ {*}$ys]) / 2.0 / [llength $ys]}]] : 0}]
    dict set traced last [expr {[llength $flops] ? [lindex $flops 0] : ""}]
    # Check that the chain starts at its own scan input
    if {[dict get $traced tile] ne ""} {
        set joined [expr {[tile_of_input $chain] eq [dict get $traced tile]}]
        set text "[dict get $traced tile] from scan_in\[$chain\]"
    } else {
        set joined [expr {[dict get $traced start] eq "scan_in\[$chain\]"}]
        set text "[llength $flops] top flops from [dict get $traced start], last [clean [[lindex $flops 0] getName]]"
    }
    if {!$joined} {
        lappend errors "scan chain $chain"
        puts "error: scan chain $chain: scan_out\[$chain\] does not lead back to scan_in\[$chain\] ($text)"
        continue
    }
    dict set chains $chain $traced
    puts "note: scan chain $chain: $text"
}

# Find the registers known after reset in functional mode, as the scan stitch does
# Unknown values start at macro outputs and at registers without a reset or set, and pass through every cell but
# the scan data and enable pins of the scan flops, since scan_en is held at 0 in the functional mode.
puts "$name: finding the registers known after reset"
set work {}
array set unknown {}
set top_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} { incr top_flops }
    set source [$master isBlock]
    if {!$source && [$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
        set source [expr {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"}]
    }
    if {!$source} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![info exists unknown([$net getId])]} {
            set unknown([$net getId]) 1
            lappend work $net
        }
    }
}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lreplace $work end end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} continue
        if {[string match sg13g2_sdf* [$master getName]] && [[$iterm getMTerm] getName] in {SCD SCE}} continue
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && ![info exists unknown([$next getId])]} {
                set unknown([$next getId]) 1
                lappend work $next
            }
        }
    }
}
set known {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && ![info exists unknown([$net getId])]} { dict set known [$inst getName] 1 }
}
puts "note: [dict size $known] of $top_flops top scan flops are known after reset"

# Measure the routed wire of a port net
proc port_length {pin} {
    set total 0
    foreach shape $::port_shapes {
        if {[lindex $shape 0] eq $pin && [lindex $shape 1] ne ""} {
            set total [expr {$total + [segment_length [lrange $shape 2 end]]}]
        }
    }
    return [um $total]
}

# Round to the nearest 10 um, as the guide's "about" figures are
proc about {value} {
    return [expr {round($value / 10.0) * 10}]
}

puts "$name: comparing with the guide"
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# Outline and placement
figure "macros: tiles" "%s" {contains the (\w+) hardened tiles ``dof_tile``} {word [llength $tiles]}
figure "macros: line-buffer SRAMs" "%d" {and the (\d+) line-buffer SRAM macros} {llength $srams}
figure "outline" "%.2f x %.2f um, %.2f mm2" {outline ([\d.]+) x ([\d.]+) um \(([\d.]+) mm2\)} {
    list $die_w $die_h [expr {$die_w * $die_h / 1e6}]
}
figure "outline aspect" "%s" {mm2\), a (\d+:\d+) rectangle} {
    set ratio [expr {$die_w / $die_h}]
    set aspect [format %.3f:1 $ratio]
    for {set q 1} {$q <= 10} {incr q} {
        set p [expr {round($ratio * $q)}]
        if {abs($ratio - double($p) / $q) < 0.001 * $ratio} { set aspect $p:$q; break }
    }
    set aspect
}
figure "core" "(%.2f, %.2f) to (%.2f, %.2f) um" {core \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\) um} {
    list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]
}
figure "layer bus edge" "%s" {layer buses on the (\w+) edge} {
    lsort -unique [lmap pin [dict keys $pins] {expr {[string match {l[0-9]_*} $pin] ? [dict get $pins $pin edge] : [continue]}}]
}
figure "placement grid over the outline" "%s x %s um, %s sites by %s rows" \
        {placement grid\s+([\d.]+) x ([\d.]+) um, ([\d,]+) sites by (\d+) rows over the outline} {
    if {[dict size $sites] != 1} { error "rows of [dict size $sites] sites" }
    lassign [lindex [dict values $sites] 0] site_w site_h
    list [format %.2f [um $site_w]] [format %.2f [um $site_h]] [expr {round([$die dx] / double($site_w))}] \
        [expr {round([$die dy] / double($site_h))}]
}
figure "core rows" "%s rows of %s sites" {core rows\s+(\d+) rows of ([\d,]+) sites} {
    lassign [lindex [dict values $sites] 0] site_w site_h
    list [dict size $row_ys] \
        [expr {([tcl::mathfunc::max {*}$row_x1] - [tcl::mathfunc::min {*}$row_x0]) / $site_w}]
}
figure "placement site" "%.2f x %.2f um" {on your placement grid \(([\d.]+) x ([\d.]+) um\)} {
    lassign [lindex [dict values $sites] 0] site_w site_h
    list [um $site_w] [um $site_h]
}
figure "track grid, Metal1 to Metal5" "multiples of %.2f um in x and %.2f um in y" \
        {tracks on Metal1 to Metal5 lie on multiples of ([\d.]+) um in x and ([\d.]+) um in y} {
    list [um $track_x] [um $track_y]
}
foreach {edge pattern} {
    west {keep at least ([\d.]+) um from the west and east edges}
    east {keep at least ([\d.]+) um from the west and east edges}
    south {from the west and east edges and ([\d.]+) um from the south and north edges}
    north {from the west and east edges and ([\d.]+) um from the south and north edges}
} {
    figure "clearance from the $edge edge" "%.2f um" $pattern [list um $distance($edge)]
}
figure "west strip: longest port wire" "%s wire of %s runs %s from its pin" \
        {The (\w+) wire of ``([^`]+)`` runs [\d.]+ um (\w+) from its pin} {
    list [lindex $west_wire 2] [lindex $west_wire 1] [run_from_pin $west_wire]
}
figure "west strip: its length" "%.0f um" {``[^`]+`` runs ([\d.]+) um \w+ from its pin} {um [lindex $west_wire 0]}
figure "west strip: its centre line from the edge" "%.2f um" {from its pin, ([\d.]+) um inside the west edge} {
    lindex $west_wire 3
}
figure "south strip: longest port wire along the edge" "%.0f um" {south pins run for up to ([\d.]+) um along the south edge} {
    um [lindex $south_wire 0]
}
figure "south strip: centre lines from the edge" "%s um" {along the south edge, ([\d.]+(?: to [\d.]+)?) um inside it\s+\(centre lines\)} {
    one_or_range [lindex $south_wire end] %.2f
}
figure "abstract: layers covered" "%s to %s" {blocks every layer from (\w+) to (\w+) from the origin} {
    set levels [lsort -integer [lmap layer [dict keys $occupied] {
        expr {[[$tech findLayer $layer] getType] eq "ROUTING" ? [[$tech findLayer $layer] getRoutingLevel] : [continue]}}]]
    set names [lmap level $levels {[$tech findRoutingLayer $level] getName}]
    if {[lindex $levels end] - [lindex $levels 0] + 1 != [llength $levels]} {
        error "occupied layers [join $names {, }] leave a gap"
    }
    list [lindex $names 0] [lindex $names end]
}
figure "abstract: lower left" "%s" {from the (origin) to \(} {
    expr {[lindex $extent 0] == $die_x0 && [lindex $extent 1] == $die_y0 ? "origin" : [format "(%.2f, %.2f)" [um [lindex $extent 0]] [um [lindex $extent 1]]]}
}
figure "abstract: upper right" "(%.2f, %.2f) um" {from the origin to \(([\d.]+), ([\d.]+)\) um} {
    list [um [lindex $extent 2]] [um [lindex $extent 3]]
}
figure "abstract: empty strip on the east edge" "%.2f um" {leaves an empty strip ([\d.]+) um wide along the east edge} {
    um [expr {$die_x1 - [lindex $extent 2]}]
}
figure "abstract: empty strip on the north edge" "%.2f um" {along the east edge and ([\d.]+) um wide along the north edge} {
    um [expr {$die_y1 - [lindex $extent 3]}]
}
figure "signal wire layers" "%s to %s" {Its signals use (\w+) to (\w+), its cell rails} {
    set levels [lsort -integer [lmap layer [dict keys $signal_layers] {[$tech findLayer $layer] getRoutingLevel}]]
    list [[$tech findRoutingLayer [lindex $levels 0]] getName] [[$tech findRoutingLayer [lindex $levels end]] getName]
}
figure "cell rail layer" "%s" {its cell rails (\w+), and its power grid} {
    # Take the layers of the supply shapes that span a row from end to end
    set found {}
    dict for {layer shapes} $straps {
        foreach shape $shapes {
            lassign $shape net x0 y0 x1 y1
            if {$y1 - $y0 < [lindex [dict values $sites] 0 1] / 4 && $x1 - $x0 > 10 * [lindex [dict values $sites] 0 0]} {
                dict set found $layer 1
            }
        }
    }
    join [dict keys $found] ", "
}
figure "power grid layers over the whole core" "%s and %s" {its power grid (\w+) and (\w+) over the whole core} {
    # Take the layers whose straps span the whole core in one direction
    set found {}
    dict for {layer shapes} $straps {
        foreach shape $shapes {
            lassign $shape net x0 y0 x1 y1
            if {($x0 <= [$core xMin] && $x1 >= [$core xMax] && $y1 - $y0 > 1000) || ($y0 <= [$core yMin] && $y1 >= [$core yMax])} {
                dict set found $layer 1
            }
        }
    }
    lsort [dict keys $found]
}

# Pins
figure "pins on the south edge" "%d" {The (\d+) layer and output pins are on the south edge} {llength [edge_pins south]}
figure "pins on the west edge" "%d" {the (\d+) clock, reset and test pins on the west edge} {llength [edge_pins west]}
figure "signal pins" "%d" {holds these (\d+) signal pins and the \w+ supply pins} {dict size $pins}
figure "supply pins" "%s" {signal pins and the (\w+) supply pins} {word [dict size $supply_pins]}
figure "pins on the east and north edges and others" "no others" {supply pins, and no others} {
    set count [expr {[llength [edge_pins east]] + [llength [edge_pins north]] + [llength $other_pins]}]
    expr {$count ? "$count others" : "no others"}
}
figure "signal pins of one rectangle on the outline" "every signal pin" {Every signal pin is a single rectangle that touches the outline} {
    expr {[llength $other_pins] ? "[llength $other_pins] pins not" : "every signal pin"}
}
foreach {edge row axis} {south {south (\w+) ([\d.]+) um ([\d.]+) x ([\d.]+) um (\d+) inputs, (\d+) outputs} x
        west {west (\w+) ([\d.]+) um ([\d.]+) x ([\d.]+) um (\d+) inputs, (\d+) outputs} y} {
    figure "$edge pins" "%s, pitch %.2f um, %.2f x %.2f um, %d inputs, %d outputs" $row [string map [list EDGE $edge AXIS $axis] {
        set names [edge_pins EDGE]
        set layers [lsort -unique [lmap pin $names {dict get $pins $pin layer}]]
        # Take the pitch between neighbours of one bus or one group
        set pitches {}
        foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
            regexp {^[a-z]+\d*} $a group_a
            regexp {^[a-z]+\d*} $b group_b
            if {$group_a eq $group_b} { lappend pitches [um [expr {[dict get $pins $b AXIS] - [dict get $pins $a AXIS]}]] }
        }
        set pitch [one_or_range $pitches %.2f]
        set sizes [lsort -unique [lmap pin $names {
            lassign [dict get $pins $pin box] x0 y0 x1 y1
            format "%.2f %.2f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]
        }]]
        if {[llength $layers] != 1 || [llength $sizes] != 1 || [string match *to* $pitch]} {
            error "layers $layers, pitches $pitch, sizes $sizes"
        }
        set inputs [llength [lmap pin $names {expr {[dict get $pins $pin direction] eq "INPUT" ? 1 : [continue]}}]]
        list $layers $pitch {*}[lindex $sizes 0] $inputs [expr {[llength $names] - $inputs}]
    }]
}
figure "pin pitches in routing tracks" "%s" {Both pitches are (\w+) routing tracks} {
    set south_pitch [expr {[dict get $pins {l0_data[1]} x] - [dict get $pins {l0_data[0]} x]}]
    set west_pitch [expr {[dict get $pins rst_n y] - [dict get $pins clk_core y]}]
    set south_tracks [expr {double($south_pitch) / [lindex [dict get $track_pitch Metal4] 0]}]
    set west_tracks [expr {double($west_pitch) / [lindex [dict get $track_pitch Metal3] 1]}]
    if {$south_tracks != $west_tracks} { error "south $south_tracks and west $west_tracks tracks" }
    word [expr {int($south_tracks)}]
}
figure "buses under their strips" "every layer bus under its strip, output bus in the east region" \
        {Each layer bus lies under the strip that carries it north into the block, and the output bus lies in the east region} {
    # A strip runs from its tile's west edge to its bank's west edge, and the east region lies east of the last tile
    set astray {}
    foreach tile $tiles {
        lassign $tile tile_name tile_x0
        regexp {(\d+)$} $tile_name -> layer
        set bank [lmap sram $srams {expr {[string match "g_layer\\\[$layer\\\]*" [lindex $sram 0]] ? [lindex $sram 1] : [continue]}}]
        if {![llength $bank]} { error "no bank under $tile_name" }
        set bank_x0 [tcl::mathfunc::min {*}$bank]
        foreach pin [edge_pins south] {
            if {[string match "l${layer}_*" $pin] && ([dict get $pins $pin x] < $tile_x0 || [dict get $pins $pin x] > $bank_x0)} {
                lappend astray $pin
            }
        }
    }
    set last_tile [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 3}]]
    foreach pin [edge_pins south] {
        if {[string match o_* $pin] && [dict get $pins $pin x] < $last_tile} { lappend astray $pin }
    }
    expr {[llength $astray] ? "[llength $astray] pins outside their strip or region" \
        : "every layer bus under its strip, output bus in the east region"}
}
set order_items {(?:``[^`]*``(?:,| to) ?)*``[^`]*``}
set layer0_order ""
foreach {bus prefix label} {0 l0 {layer 0} 1 l1 {layer 1} 2 l2 {layer 2} 3 l3 {layer 3} o o output} {
    set head [expr {$bus eq "o" ? "output" : "layer $bus"}]
    set names [lmap pin [edge_pins south] {expr {[string match ${prefix}_* $pin] ? $pin : [continue]}}]
    figure "bus $label: pins" "%d" "$head (\\d+) \[\\d.\]+ to" [list llength $names]
    figure "bus $label: x" "%.2f to %.2f um" "$head \\d+ (\[\\d.\]+) to (\[\\d.\]+) " \
        [list list [um [dict get $pins [lindex $names 0] x]] [um [dict get $pins [lindex $names end] x]]]
    set text [order_text $names]
    if {$bus eq "0"} {
        set layer0_order $text
    } elseif {$bus ne "o" && [string map [list ${prefix}_ l0_] $text] eq $layer0_order} {
        set text "as layer 0"
    }
    figure "bus $label: order west to east" "%s" "$head \\d+ \[\\d.\]+ to \[\\d.\]+ (as layer 0|$order_items)" [list set text $text]
}
figure "west pins: centre y" "%.2f to %.2f um" {centred on the spine, from y = ([\d.]+) to ([\d.]+) um} {
    set names [edge_pins west]
    list [um [dict get $pins [lindex $names 0] y]] [um [dict get $pins [lindex $names end] y]]
}
figure "west pins: on the spine" "centred" {The west pins are (centred) on the spine} {
    # The spine runs from the top of the line-buffer banks to the foot of the tiles
    set names [edge_pins west]
    set spine_low [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 4}]]
    set spine_high [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 2}]]
    set offset [expr {([dict get $pins [lindex $names 0] y] + [dict get $pins [lindex $names end] y] - $spine_low - $spine_high) / 2.0}]
    puts "note: spine [format %.2f [um $spine_low]] to [format %.2f [um $spine_high]] um, west pins [format %+.2f [um $offset]] um off its centre"
    # Allow half a Metal3 track, to which the first pin is snapped
    expr {abs($offset) <= [lindex [dict get $track_pitch Metal3] 1] / 2 ? "centred" : [format "%+.2f um off centre" [um $offset]]}
}
figure "west pins: order south to north" "%s" "from south to north: ($order_items)" {order_text [edge_pins west]}

# Supplies
figure "supply pin layer" "%s" {The supply pins are the top grid's (\w+) straps} {
    lsort -unique [lmap box [concat {*}[dict values $supply_pins]] {lindex $box 0}]
}
figure "TopMetal2 straps: x" "%.2f to %.2f um" {across the core, from x = ([\d.]+) to ([\d.]+) um} {
    set shapes [straps_of TopMetal2 ""]
    list [um [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]] [um [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]]
}
figure "TopMetal2 straps: alternation" "VSS and VDD alternate" {um, and (VSS and VDD alternate) [\d.]+ um apart} {
    set nets [lmap shape [straps_of TopMetal2 ""] {lindex $shape 0}]
    set alternate 1
    foreach a [lrange $nets 0 end-1] b [lrange $nets 1 end] {
        if {$a eq $b} { set alternate 0 }
    }
    expr {$alternate ? "VSS and VDD alternate" : "VSS and VDD do not alternate"}
}
figure "TopMetal2 straps: interleave" "%s um" {VSS and VDD alternate ([\d.]+) um apart} {
    one_or_range [strap_pitches [straps_of TopMetal2 ""] y] %.2f
}
foreach net {VSS VDD} {
    set row "$net (\\d+) (\[\\d.\]+) um (\[\\d.\]+) to (\[\\d.\]+) (\[\\d.\]+) to (\[\\d.\]+)"
    figure "$net TopMetal2 straps" "%d straps, %s um wide, first %.2f to %.2f um, last %.2f to %.2f um" $row [list apply {{net} {
        set shapes [straps_of TopMetal2 $net]
        set widths [one_or_range [strap_widths $shapes y] %.2f]
        if {[string match *to* $widths]} { set widths [format %.2f [lindex [lsort -real [strap_widths $shapes y]] end]] }
        list [llength $shapes] $widths [um [lindex $shapes 0 2]] [um [lindex $shapes 0 4]] [um [lindex $shapes end 2]] [um [lindex $shapes end 4]]
    }} $net]
}
figure "TopMetal2 straps: pitch of one net" "%s um" {The straps of one net are ([\d.]+) um apart} {
    one_or_range [concat [strap_pitches [straps_of TopMetal2 VSS] y] [strap_pitches [straps_of TopMetal2 VDD] y]] %.2f
}
figure "TopMetal1 straps: width" "%s um" {TopMetal1 straps ([\d.]+) um wide} {
    one_or_range [strap_widths [straps_of TopMetal1 ""] x] %.2f
}
figure "TopMetal1 straps: pitch of one net" "the same pitch" {wide at (the same) pitch} {
    set tm1 [one_or_range [concat [strap_pitches [straps_of TopMetal1 VSS] x] [strap_pitches [straps_of TopMetal1 VDD] x]] %.2f]
    set tm2 [one_or_range [concat [strap_pitches [straps_of TopMetal2 VSS] y] [strap_pitches [straps_of TopMetal2 VDD] y]] %.2f]
    expr {$tm1 eq $tm2 ? "the same pitch" : "$tm1 um against $tm2 um"}
}
figure "TopMetal1 straps: direction" "running %s to %s" {at the same pitch, running (\w+) to (\w+)} {
    set upright [llength [straps_of TopMetal1 ""]]
    set all [llength [dict get $straps TopMetal1]]
    if {$upright != 0 && $upright != $all} { error "$upright of $all TopMetal1 shapes upright" }
    expr {$upright ? {north south} : {west east}}
}
figure "TM2.bR, from the kit's rule deck" "%.2f um beside lines wider than %.2f um over more than %.2f um" \
        {The kit's rule TM2.bR keeps ([\d.]+) um between TopMetal2 lines where one of them is wider than ([\d.]+) um and they run side by side for more than ([\d.]+) um} {
    list $tm2_spacing $tm2_wide $tm2_run
}
figure "TM2.bR spacing beside a block strap" "%.2f um" {beside a block strap must keep the ([\d.]+) um} {set tm2_spacing}
figure "your strap at the interleave, widest" "%.0f um" {at the [\d.]+ um interleave can be up to ([\d.]+) um wide} {
    # Take equally wide neighbours at the interleave, kept TM2.bR apart
    expr {[one_or_range [strap_pitches [straps_of TopMetal2 ""] y] %.2f] - $tm2_spacing}
}
figure "TopMetal2 sheet resistance" "%.4f ohm per square" {at the kit's ([\d.]+) ohm per square} {
    [$tech findLayer TopMetal2] getResistance
}
figure "TopMetal2 strap resistance, end to end" "%.1f ohm" {A strap is ([\d.]+) ohm from end to end} {
    set shape [lindex [straps_of TopMetal2 VDD] 0]
    lassign $shape net x0 y0 x1 y1
    expr {double($x1 - $x0) / ($y1 - $y0) * [[$tech findLayer TopMetal2] getResistance]}
}
figure "VDD straps for the strap estimate" "%d" {spread evenly over the (\d+) VDD straps} {llength [straps_of TopMetal2 VDD]}
figure "TopMetal2: widest line" "no line wider than %.2f um" {The block has no TopMetal2 line wider than ([\d.]+) um} {
    # Give the kit's wide-line width where every line keeps under it, and the widest line otherwise
    puts "note: widest TopMetal2 line [format %.2f [um $tm2_widest]] um"
    expr {[um $tm2_widest] > $tm2_wide ? [um $tm2_widest] : $tm2_wide}
}
figure "TopMetal2: closest parallel lines" "%.2f um" {its closest parallel lines are ([\d.]+) um apart} {
    if {$tm2_closest eq ""} { error "no TopMetal2 lines run side by side for more than $tm2_run um" }
    um $tm2_closest
}
figure "TopMetal2 straps: south edge to the outermost" "%.2f um" {The outermost straps lie ([\d.]+) um inside the south edge} {
    um [expr {[lindex [straps_of TopMetal2 ""] 0 2] - $die_y0}]
}
figure "TopMetal2 straps: north edge to the outermost" "%.2f um" {inside the south edge and ([\d.]+) um inside the north edge} {
    um [expr {$die_y1 - [lindex [straps_of TopMetal2 ""] end 4]}]
}

# Test
figure "scan chains" "%d" {The block has full scan with (\d+) chains} {dict size $chains}
# Count the flops of some chains, as one number where they agree
proc chain_flops {chains_wanted} {
    set counts [lmap chain $chains_wanted {llength [dict get $::chains $chain flops]}]
    return [expr {[llength [lsort -unique $counts]] == 1 ? [lindex $counts 0] : [join $counts /]}]
}
figure "scan chains 0, 1, 2: flops" "%s" {0, 1, 2 (\d+) top, bands from south to north} {chain_flops {0 1 2}}
figure "scan chain 3: flops" "%s" {3 (\d+) top, northmost band} {chain_flops 3}
figure "scan chains 0 to 3: bands" "bands from south to north" {(bands from south to north) boxfish} {
    set ys [lmap chain {0 1 2 3} {dict get $chains $chain y}]
    expr {$ys eq [lsort -real $ys] ? "bands from south to north" : "bands in the order $ys"}
}
foreach {a b} {4 5 6 7 8 9 10 11} {
    figure "scan chains $a and $b: tile" "%s" "$a and $b \\d+ ``(\[^`\]+)``" [list apply {{a b} {
        set owners [lsort -unique [list [dict get $::chains $a tile] [dict get $::chains $b tile]]]
        expr {[llength $owners] == 1 && $owners ne "" ? $owners : [join $owners /]}
    }} $a $b]
}
foreach chain {0 1 2 3} {
    figure "scan chain $chain: last register" "%s" \
        [string cat {the chains end on } [string repeat {``[^`]+``(?:,| and) } $chain] {``([^`]+)``}] \
        [list clean [[dict get $chains $chain last] getName]]
}
figure "top chains ending on a known register" "every top chain" {(?:Each chain of the top ends on a register with a reset that no unknown value can reach)} {
    set ends [lmap chain {0 1 2 3} {expr {[dict exists $known [[dict get $chains $chain last] getName]] ? 1 : [continue]}}]
    expr {[llength $ends] == 4 ? "every top chain" : "[llength $ends] of 4 top chains"}
}
figure "top scan flops known after reset" "%d" {and (\d+) of the top's \d+ scan flops are such registers} {dict size $known}
figure "top scan flops" "%d" {of the top's (\d+) scan flops are such registers} {set top_flops}

# Views
figure "longest routed layer input net" "%d um" {from a pin to its first cell is up to about (\d+) um long} {
    # Count the whole net, antenna diodes included, since the driver outside sees all of it
    about [tcl::mathfunc::max {*}[lmap pin [dict keys $pins] {
        expr {[string match {l[0-9]_*} $pin] && [dict get $pins $pin direction] eq "INPUT" ? [port_length $pin] : [continue]}}]]
}
figure "wires behind scan_in[6] and scan_in[7]" "%s um" {The wires behind ``scan_in\[6\]`` and ``scan_in\[7\]`` are about (\d+(?: and \d+)?) um long} {
    set lengths [lsort -unique [list [about [port_length {scan_in[6]}]] [about [port_length {scan_in[7]}]]]]
    join $lengths " and "
}

# List the guide's numbers that no figure here covers
puts "$name: numbers of the guide not measured here"
set open_lines {}
set position 0
while {[regexp -indices -start $position -- {-?\d[\d.]*\d%?|\d%?} $doc_text span]} {
    lassign $span first last
    set position [expr {$last + 1}]
    set before [string index $doc_text [expr {$first - 1}]]
    set after [string index $doc_text [expr {$last + 1}]]
    # Skip names, identifiers in literals and commits
    if {[regexp {[\w.\[]} $before] || [regexp {\w} $after]} continue
    if {[regexp -all {``} [string range $doc_text 0 $first]] % 2} continue
    if {[regexp {commit $} [string range $doc_text [expr {$first - 7}] [expr {$first - 1}]]]} continue
    set covered 0
    foreach match $consumed {
        if {$first >= [lindex $match 0] && $last <= [lindex $match 1]} { set covered 1; break }
    }
    if {$covered} continue
    set line [line_of $first]
    dict lappend open_lines $line [string range $doc_text $first $last]
}
dict for {line numbers} $open_lines {
    puts "not measured here: line $line ([lindex $line_sections [expr {$line - 1}]]): [join $numbers {, }]"
}

if {[llength $errors]} {
    puts "$name: FAIL [llength $errors] of $figures figures not measured or not found: [join $errors {, }]"
    exit 1
}
puts "$name: done, $figures figures, $changed changed, [dict size $open_lines] lines of the guide not measured here"
