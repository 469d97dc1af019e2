# Top detailed placement

source flow/boxfish_dof/liberty.tcl
read_db $::env(BUILD)/7_global_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_COMMON)/test_free.tcl
# Hold test_mode again at the top, where it selects the reset synchronizer bypass: no sign-off mode times that path at speed.
set_case_analysis 0 [get_ports test_mode]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set block [ord::get_db_block]
# Hold every net to the kit's fanout limit of 8, which the resizer does not take from the Liberty's default
set_max_fanout 8 [current_design]

# Stitch the top's own scan chains on the global placement
# The tiles' chains pass from their scan ports straight to the tile pins.
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Move each enable register beside its clock gate
# The placer puts a register that only feeds a gate next to the logic that drives it, which leaves the long
# wire on the enable, where the gate's early clock takes part of the cycle.
set moved 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [[$gate findITerm GATE] getNet]
    set driver [$enable getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads 0
    foreach iterm [$enable getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            incr loads
        }
    }
    if {$loads != 1} continue
    set register [$driver getInst]
    set master [$register getMaster]
    if {![$master isSequential] || [$master isBlock] || [$register getPlacementStatus] ne "PLACED"} continue
    lassign [$gate getLocation] x y
    $register setLocation $x $y
    incr moved
}
puts "placement: $moved enable registers moved beside their clock gates"

detailed_placement

# Add the diodes at the hard blocks ahead of repair, so that their loads count in the fanout limit
source $::env(FLOW_LEVEL)/block_antennas.tcl
guard_block_pins 0
detailed_placement
estimate_parasitics -placement

# Repair the nets that legalization stretched, then legalize the repairs
# Repair setup to a margin of 0.3 ns, because the reset tree reaches the far banks with 0.12 ns to spare and the clock tree and routing will take more.
repair_design
repair_timing -setup -setup_margin 0.3 -verbose
guard_block_pins 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area
puts [format "placement: worst setup slack %.3f ns at the slow corner" [expr {[sta::worst_slack_cmd max] * 1e9}]]

# Join the supply pins of the cells added here
global_connect

write_db $::env(BUILD)/8_detail_place.odb
