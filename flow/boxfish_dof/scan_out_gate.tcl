# Scan outputs held low in functional mode
# The stitch ends each of the top's chains on whichever register the placement puts last, and in functional mode
# that register can hold a value loaded from a line buffer word not written since power-up, which the four-state
# reset check sees as unknown. An AND with test_mode in place of each output buffer keeps scan_out low while
# test_mode is low and passes the chain while it is high, whatever register ends the chain.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_and2_2]
# The port buffer that global placement put on test_mode drives the gates, as it drives every other load
set test_net NULL
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    if {[string match test_mode_buffer* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set test_net [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$test_net eq "NULL"} {
    error "scan: no test_mode port buffer to gate the scan outputs with"
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set buffer [$block findInst scan_out_${chain}_buffer]
    if {$buffer eq "NULL"} {
        error "scan: chain $chain has no output buffer to gate"
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] x y
    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master scan_out_${chain}_gate]
    [$gate findITerm A] connect $in_net
    [$gate findITerm B] connect $test_net
    [$gate findITerm X] connect $out_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain leaves through scan_out_${chain}_gate, low unless test_mode is high"
}
