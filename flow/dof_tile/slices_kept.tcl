# Slice registers kept

# Put every slice register back as the slice script placed it
# The resizer unlocks a register that it tries to resize, and the next legalization could then move it out of
# its slice. Marking the registers dont_touch instead stops the resizer from buffering their nets.
proc keep_slices {} {
    global block
    set file [open $::env(REPORTS)/slices.txt]
    set restored 0
    set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line " "] name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "slices: $name is gone"
        }
        if {[$inst getPlacementStatus] eq "LOCKED" && [$inst getMaster] eq $master} continue
        $inst setPlacementStatus PLACED
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr restored
    }
    close $file
    puts "slices: $restored slice registers put back"
}
