# Input slews by driving cell

# The build folder of a routed run, the slow SPEF of its last repair round and a folder for the table
set build $::env(SLEW_BUILD)
set spef $::env(SLEW_SPEF)
set out_dir $::env(SLEW_OUT)
set drivers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Set the environment that the corner's Liberty list and the SDC read
set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/ihp-sg13g2
set ::env(PDK_ROOT) /opt/pdk
set ::env(CORNER) slow
set ::env(TILE_LIB_SLOW) $build/dof_tile/dof_tile_slow.lib
set ::env(TILE_LIB_TYP) $build/dof_tile/dof_tile_typ.lib
set ::env(TILE_LIB_FAST) $build/dof_tile/dof_tile_fast.lib

# Read the routed top, the slow corner's libraries, its parasitics and the SDC
puts "slew: reading $build/boxfish_dof/12_final.odb"
read_db $build/boxfish_dof/12_final.odb
puts "slew: reading the slow corner's Liberty files"
source flow/boxfish_dof/liberty.tcl
puts "slew: reading $spef"
read_spef $spef
puts "slew: reading the functional SDC"
read_sdc flow/sdc/boxfish_dof_func.sdc

# Free the test pins that the functional mode holds by case analysis, so their nets carry a slew
unset_case_analysis [get_ports {scan_en test_mode}]

# Collect every input port except the clock
set ports {}
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name ne "clk_core"} { lappend ports $name }
}
puts "slew: [llength $ports] input ports"

# Return the load pins on the net of a port
proc load_pins {name} {
    set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    return $loads
}
set loads [dict create]
foreach name $ports { dict set loads $name [load_pins $name] }

# Measure the worst rise and fall slew at the load pins of each port for each driving cell
set result [dict create]
foreach cell $drivers {
    puts "slew: driving every input with $cell"
    foreach name $ports { set_driving_cell -lib_cell $cell -pin X [get_ports $name] }
    sta::find_delays
    foreach name $ports {
        set rise 0.0
        set fall 0.0
        set worst_pin ""
        foreach pin [dict get $loads $name] {
            set r [get_property $pin slew_max_rise]
            set f [get_property $pin slew_max_fall]
            if {max($r, $f) > max($rise, $fall)} { set worst_pin [get_full_name $pin] }
            set rise [expr {max($rise, $r)}]
            set fall [expr {max($fall, $f)}]
        }
        dict set result $name $cell [list $rise $fall $worst_pin]
    }
}

# Write one row per port
set file [open $out_dir/input_slew.csv w]
puts $file "port,loads,[join [lmap c $drivers { string cat ${c}_rise,${c}_fall,${c}_worst }] ,],worst_pin_buf_2"
foreach name $ports {
    set row [list $name [llength [dict get $loads $name]]]
    foreach cell $drivers {
        lassign [dict get $result $name $cell] rise fall pin
        lappend row [format %.3f $rise] [format %.3f $fall] [format %.3f [expr {max($rise, $fall)}]]
    }
    lappend row [lindex [dict get $result $name sg13g2_buf_2] 2]
    puts $file [join $row ,]
}
close $file
puts "slew: wrote $out_dir/input_slew.csv"

# Summarize the layer inputs: maximum, median and the worst port for each driving cell
proc median {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    if {$n % 2} { return [lindex $sorted [expr {$n / 2}]] }
    return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}
set layer [lsearch -all -inline -regexp $ports {^l[0-9]+_}]
puts "slew: [llength $layer] layer inputs"
foreach cell $drivers {
    set values {}
    set top_name ""
    set top 0.0
    foreach name $layer {
        lassign [dict get $result $name $cell] rise fall
        set worst [expr {max($rise, $fall)}]
        lappend values $worst
        if {$worst > $top} { set top $worst; set top_name $name }
    }
    puts [format "slew: layer inputs %s max %.3f ns (%s) median %.3f ns" $cell $top $top_name [median $values]]
}

# Report every other input
foreach name [lsearch -all -inline -not -regexp $ports {^l[0-9]+_}] {
    set row [format "slew: %-12s" $name]
    foreach cell $drivers {
        lassign [dict get $result $name $cell] rise fall
        append row [format "  %s %.3f/%.3f" $cell $rise $fall]
    }
    puts $row
}
