# Test pins left free

# Release scan_en and test_mode in the flow's own timing
# The sign-off modes hold them by case analysis. The flow times both at once, so that the shift paths
# between neighbouring scan flops get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
