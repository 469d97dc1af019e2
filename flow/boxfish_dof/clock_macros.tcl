# Line buffer clocks

# Latest rising clock arrival at a pin
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival [get_pins $pin]
    set text [sta::redirect_string_end]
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

# Clock each line buffer from the branch that feeds its capture gate
# A buffer stands in for the gate's own delay, so the macro and its capture registers are clocked together.
proc after_tree {} {
    global block
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set differences {}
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
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_slgcp_1"} {
                set net [[$inst findITerm CLK] getNet]
                break
            }
            set net [[$inst findITerm A] getNet]
        }

        # Hang the macro on that branch behind its own buffer
        set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]_clock
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set clock_net [odb::dbNet_create $block $name]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $clock_net
        [$macro findITerm A_CLK] connect $clock_net
        lassign [[$macro findITerm A_CLK] getAvgXY] found x y
        $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement

    # Report the balance
    foreach macro $::line_buffers {
        set capture [capture_register $macro]
        set macro_arrival [clock_arrival [$macro getName]/A_CLK]
        set capture_arrival [clock_arrival [$capture getName]/CLK]
        lappend differences [expr {$capture_arrival - $macro_arrival}]
        puts [format "clocks: %s clocked at %.3f ns, its capture registers at %.3f ns" \
            [$macro getName] $macro_arrival $capture_arrival]
    }
    set differences [lsort -real $differences]
    puts [format "clocks: capture registers %.3f to %.3f ns after their line buffer" [lindex $differences 0] [lindex $differences end]]
}
