# Line buffer clocks and balancing of the top's tree

source $::env(FLOW_LEVEL)/clock_balance.tcl

# Latest rising clock arrival at a pin
proc clock_arrival {pin} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene slow [get_pins $pin]} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "clocks: $message $text"
    }
    if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        error "clocks: no clock arrival at $pin"
    }
    return $arrival
}

# First register that a line buffer output drives
proc capture_register {macro} {
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                return [$load getInst]
            }
        }
    }
    error "clocks: [$macro getName] drives no capture register"
}

# Take the line buffers off the clock net
# The tree builder would put them on a macro tree of their own, clocked well before their capture registers.
proc before_tree {} {
    global block
    set ::line_buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
        [$inst findITerm A_CLK] disconnect
        lappend ::line_buffers $inst
    }
    puts "clocks: [llength $::line_buffers] line buffer clock pins taken off the net"
}

# Add one clock buffer in front of a line buffer's clock pin
proc add_clock_buffer {macro source_net} {
    global block
    set pin [$macro findITerm A_CLK]
    set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]_clock_[incr ::clock_stages($macro)]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Clock each line buffer from the branch that feeds its capture gate
# The macro is clocked at most 0.7 ns ahead of its capture registers, and buffers are added in front of it
# one at a time while it runs earlier. The early clock covers the macro's hold time on A_DIN and A_ADDR (up to
# 1.05 ns at the slow corner), which at zero skew took 1,505 hold buffers into the bank channels and
# overflowed their global route, and it adds to the read path from A_DOUT.
proc after_tree {} {
    global block

    # Hold test_mode again after the constraints are read anew, as the session does
    set_case_analysis 0 [get_ports test_mode]

    # Route the tree at the default width and spacing
    # With the builder's wide rule on its 1,300 nets the first global route overflowed near the banks.
    set wide 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr wide
        }
    }
    puts "clocks: default rule on $wide clock nets"

    # Balance the gated branches against the free ones and the tiles
    # The builder balances the gates as sinks of one tree and the registers below them as other trees, and
    # left the top's registers 1.8 ns apart.
    balance_clock

    set clock_nets {}
    foreach macro $::line_buffers {
        set capture [capture_register $macro]

        # Walk up the tree to the capture gate
        set net [[$capture findITerm CLK] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "clocks: no clock gate above [$capture getName]"
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                set net [[$inst findITerm CLK] getNet]
                break
            }
            set net [[$inst findITerm A] getNet]
        }
        dict set clock_nets $macro [add_clock_buffer $macro $net]
    }

    # Add buffers while a macro runs more than 0.7 ns early
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set early 0
        set differences {}
        foreach macro $::line_buffers {
            set macro_arrival [clock_arrival [$macro getName]/A_CLK]
            set capture_arrival [clock_arrival [[capture_register $macro] getName]/CLK]
            set difference [expr {$capture_arrival - $macro_arrival}]
            lappend differences $difference
            if {$difference > 0.7} {
                dict set clock_nets $macro [add_clock_buffer $macro [dict get $clock_nets $macro]]
                incr early
            }
        }
        set differences [lsort -real $differences]
        puts [format "clocks: round %d, capture registers %.3f to %.3f ns after their line buffer, %d buffers added" \
            $round [lindex $differences 0] [lindex $differences end] $early]
        if {!$early} break
    }

    # Repair slew and load again with the tree in place
    # Without it, placement's repair was the last before routing, and the long bank and spine nets left
    # their drivers far over the limits.
    estimate_parasitics -placement
    repair_design_free
}
