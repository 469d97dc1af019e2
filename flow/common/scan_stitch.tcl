# Scan chain stitching

# Chains of the level
# CHAINS is the number of chains, SCAN_SPLIT the axis that divides the core among them (x or y).
# Each chain then snakes across its share in stripes at right angles to the split, in an even number
# of stripes, so that it starts and ends on the same side as its scan ports.
set chains $::env(SCAN_CHAINS)
set split $::env(SCAN_SPLIT)
set stripe_pitch [ord::microns_to_dbu $::env(SCAN_STRIPE_PITCH)]

# Find the scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
puts "scan: $count scan flops for $chains chains"

# Divide the flops among the chains by position
set along [expr {$split eq "x" ? 1 : 2}]
set across [expr {$split eq "x" ? 2 : 1}]
set flops [lsort -integer -index $along $flops]
set share [expr {int(ceil(double($count) / $chains))}]

# Order each share in stripes
proc stripe_order {members along across pitch} {
    set low [lindex [lsort -integer -index $along $members] 0 $along]
    set high [lindex [lsort -integer -index $along $members] end $along]
    set stripes [expr {max(2, int(ceil(double($high - $low + 1) / $pitch)))}]
    if {$stripes % 2} { incr stripes }
    set width [expr {double($high - $low + 1) / $stripes}]
    set keyed {}
    foreach member $members {
        set stripe [expr {min($stripes - 1, int(([lindex $member $along] - $low) / $width))}]
        set position [lindex $member $across]
        if {$stripe % 2} { set position [expr {-$position}] }
        lappend keyed [list $stripe $position $member]
    }
    # lsort is a merge sort, so the second sort keeps the order within each stripe
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# End no chain on the first stage of a synchronizer
# The crossing check takes a chain that ends there as a second path into the synchronizer.
proc synchronizer_first {inst} {
    return [string match *reset_sync*stage_1* [$inst getName]]
}

# Registers whose value is known in functional mode after reset
# Where SCAN_KNOWN_END is 1, each chain ends on such a register, because in functional mode scan_out follows the
# register that ends the chain, and the level's reset check requires every output to be known after reset. Unknown
# values start at the outputs of macros and at registers without a reset or set, and pass through every cell,
# registers and clock gates included. A scan flop with a reset whose output they never reach is known.
proc known_registers {block} {
    set work {}
    array set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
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
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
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
        if {$net ne "NULL" && ![info exists unknown([$net getId])]} {
            dict set known [$inst getName] 1
        }
    }
    return $known
}
set known_end [expr {[info exists ::env(SCAN_KNOWN_END)] && $::env(SCAN_KNOWN_END)}]
if {$known_end} {
    set known [known_registers $block]
    puts "scan: [dict size $known] of $count scan flops are known after reset"
}

# Connect the chains
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/scan_chains.txt w]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    if {![llength $members]} {
        error "scan: chain $chain has no flops"
    }
    set order [lmap member [stripe_order $members $along $across $stripe_pitch] {lindex $member 0}]
    if {[synchronizer_first [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # Move the known register nearest the end of the chain to its end
    if {$known_end} {
        set index [llength $order]
        while {[incr index -1] >= 0} {
            set name [[lindex $order $index] getName]
            if {[dict exists $known $name] && ![synchronizer_first [lindex $order $index]]} break
        }
        if {$index < 0} {
            error "scan: chain $chain has no register that is known after reset to end on"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Scan input port to the first flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $in_net
    }
    [[lindex $order 0] findITerm SCD] connect $in_net

    # Each flop to the next
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [[lindex $order [expr {$index - 1}]] findITerm Q]
        set net [$previous getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${chain}_$index"]
            $previous connect $net
        }
        [[lindex $order $index] findITerm SCD] connect $net
    }

    # Last flop to the scan output port through a buffer, in place of the tie cell of the RTL
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            $iterm disconnect
            odb::dbInst_destroy $driver
        }
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect [[$last findITerm Q] getNet]
    [$buffer findITerm X] connect $out_net
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain [llength $order] [[lindex $order 0] getName] [$last getName]"
    puts "scan: chain $chain of [llength $order] flops from [[lindex $order 0] getName] to [$last getName]"
}
close $report

# Buffer the scan inputs at their ports
for {set chain 0} {$chain < $chains} {incr chain} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets "scan_in\[$chain\]"] -buffer_name scan_in_${chain}_buffer
}
