# dof_tile slice placement

source $::env(FLOW_COMMON)/open.tcl

# Stage of every register vector of the gather and normalize datapath
set stages {
    g1 {full_weighted_sum_q full_weighted_carry_q full_fraction_sum_q full_fraction_carry_q
        edge_weighted_sum edge_weighted_carry edge_fraction_left edge_fraction_right
        edge_left_q edge_right_q full_late_q edge_late_q vertical_select_q fraction_g1 vertical_fraction_g1}
    g2 {weighted_sum_q weighted_carry_q fraction_sum_q fraction_carry_q vertical_fraction_g2}
    g3 {sum_q}
    n1 {product_sum_q product_carry_q exponent_n1}
    n2 {scaled_q}
}

# Centre of each stage as a share of the core width, west to east
set centres {g1 0.50 g2 0.63 g3 0.73 n1 0.83 n2 0.93}

# Channel bands, south to north
set channels {y c k}

# Find the registers by name
set registers {}
set span 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_(gather|normalize)_([yck])\.} $name]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    # A one-bit register (the late edge taps at odd R) takes bit 0 of its slice.
    if {![regexp {^u_(?:gather|normalize)_([yck])\.(?:\S+\.)?(\w+)\\\[(\d+)\\\]} $name -> channel vector bit]
        && ![regexp {^u_(?:gather|normalize)_([yck])\.(?:\S+\.)?(\w+)\$} $name -> channel vector]} {
        error "slices: $name is a datapath register whose name gives no bit"
    }
    if {![regexp {\\\[} $name]} { set bit 0 }
    set stage ""
    dict for {candidate vectors} $stages {
        if {$vector in $vectors} { set stage $candidate }
    }
    if {$stage eq ""} {
        error "slices: $name belongs to no stage"
    }
    dict lappend registers $stage [list $channel $vector $bit $inst]
    set span [expr {max($span, $bit + 1)}]
}
puts "slices: [llength [concat {*}[dict values $registers]]] registers in [dict size $registers] stages, $span bits at most"

# Rows of the bands, one a bit, stacked in the middle of the core
# A bit every other row spread the quotient broadcast over the whole height and cost 0.23 ns at placement.
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set rows [expr {[$core dy] / $row_height}]
set first_row [expr {($rows - [llength $channels] * $span) / 2}]
set orient {}
foreach row [$block getRows] {
    dict set orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Columns of each stage, one for each vector, side by side
set flop_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
set site [ord::microns_to_dbu 0.48]
set placed 0
file mkdir $::env(REPORTS)
set slice_file [open $::env(REPORTS)/slices.txt w]
set previous_east [$core xMin]
foreach stage [dict keys $centres] {
    if {![dict exists $registers $stage]} continue
    set members [dict get $registers $stage]
    set present [lsort -unique [lmap member $members {lindex $member 1}]]
    set vectors {}
    foreach vector [dict get $stages $stage] {
        if {$vector in $present} { lappend vectors $vector }
    }
    set centre [expr {[$core xMin] + round([dict get $centres $stage] * [$core dx])}]
    # Keep each stage clear of the one west of it, since the first stage widens at odd R
    set west [expr {max($centre - [llength $vectors] * $flop_width / 2, $previous_east + $flop_width)}]
    set previous_east [expr {$west + [llength $vectors] * $flop_width}]
    foreach member $members {
        lassign $member channel vector bit inst
        set band [lsearch $channels $channel]
        set row [expr {$first_row + $band * $span + $bit}]
        set x [expr {$west + [lsearch $vectors $vector] * $flop_width}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
        set y [expr {[$core yMin] + $row * $row_height}]
        $inst setOrient [dict get $orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        puts $slice_file "[$inst getName] $x $y [$inst getOrient]"
        incr placed
    }
}
close $slice_file
puts "slices: $placed registers placed and locked in bands of $span rows from row $first_row"

write_db $::env(STAGE_OUTPUT)
