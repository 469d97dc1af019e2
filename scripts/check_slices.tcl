# Slice registers after routing

source [file join [file dirname [info script]] layout_checks verdict.tcl]
set name slices
open_report $::env(SLICES_REPORT)

# Turn an error in any step into a failed verdict
if {[catch {
    # Check both inputs first
    foreach path [list $::env(SLICES_DB) $::env(SLICES_LIST)] {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }

    # Read the list written by the slice placement
    set listed {}
    set number 0
    set stream [open $::env(SLICES_LIST)]
    while {[gets $stream line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+) (-?\d+) (-?\d+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90)$} $line -> instance x y orient]} {
            close $stream
            error "unparsed line $number of $::env(SLICES_LIST): $line"
        }
        if {[dict exists $listed $instance]} {
            close $stream
            error "$instance listed twice"
        }
        dict set listed $instance [list $x $y $orient]
    }
    close $stream
    note "$name: [dict size $listed] registers listed in $::env(SLICES_LIST)"

    # Read the final database
    read_db $::env(SLICES_DB)
    set block [ord::get_db_block]
    note "$name: [$block getName] from $::env(SLICES_DB)"

    # Compare each register with its entry
    set problems {}
    dict for {instance place} $listed {
        lassign $place x y orient
        set inst [$block findInst $instance]
        # Accept a list written with the brackets of the bus unescaped
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
        }
        if {$inst eq "NULL"} {
            lappend problems "$instance missing"
            continue
        }
        lassign [$inst getLocation] actual_x actual_y
        if {$actual_x != $x || $actual_y != $y} {
            lappend problems "$instance moved from ($x, $y) to ($actual_x, $actual_y)"
        }
        if {[$inst getOrient] ne $orient} {
            lappend problems "$instance turned from $orient to [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            lappend problems "$instance is [$inst getPlacementStatus]"
        }
    }

    # Find datapath registers that the list leaves out
    set pattern $::env(SLICES_PATTERN)
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        incr found
        if {![dict exists $listed [$inst getName]] && ![dict exists $listed [string map {\\[ [ \\] ]} [$inst getName]]]} {
            lappend problems "[$inst getName] not listed"
        }
    }
    set expected $::env(SLICES_COUNT)
    note "$name: $found datapath registers in the database, $expected expected"
    if {[dict size $listed] != $expected} {
        lappend problems "[dict size $listed] registers listed against $expected"
    }
    if {$found != $expected} {
        lappend problems "$found datapath registers against $expected"
    }
} message]} {
    finish "FAIL $message"
}

# Report every problem
foreach problem $problems {
    note "problem: $problem"
}
if {[llength $problems]} {
    set count [llength $problems]
    finish "FAIL $count [expr {$count == 1 ? "problem" : "problems"}], first [lindex $problems 0]"
}
finish PASS
