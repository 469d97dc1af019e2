# Test pins left free

# Release scan_en and test_mode in the flow's own timing
# The sign-off modes hold them by case analysis. The flow times both at once, so that the shift paths
# between neighbouring scan flops get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair slew, load and fanout with test_mode free
# The resizer skips every net whose driver is constant, so at the top, where test_mode is held, its net across
# the die to the four tiles would keep whatever buffers placement gave it. A level sets repair_slew_margin (percent)
# where sign-off's extraction reads a few percent above the flow's.
proc repair_design_free {} {
    set margin [expr {[info exists ::repair_slew_margin] ? $::repair_slew_margin : 0}]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $margin -cap_margin $margin
    if {[info exists ::test_mode_held] && $::test_mode_held} {
        set_case_analysis 0 [get_ports test_mode]
    }
}
