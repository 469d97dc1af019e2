# Antenna diodes at the tile boundary

# Put a diode beside every tile input pin and every top gate that a tile output drives
# The tile's abstract carries no antenna areas, so the router cannot see the gates behind its inputs
# or the tile's drivers that protect its outputs.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "dof_tile"} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
        if {[$iterm isInputSignal]} {
            set guarded [list $iterm]
        } elseif {[$iterm isOutputSignal]} {
            set guarded {}
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal]} {
                    lappend guarded $load
                }
            }
        } else {
            continue
        }
        foreach pin $guarded {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                set box [[$pin getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            set diode [odb::dbInst_create $block $diode_master "tile_diode_$diodes"]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "antennas: $diodes diodes at the tile boundary"
