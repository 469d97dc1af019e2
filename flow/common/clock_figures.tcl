# Clock tree figures

# Write skew and insertion delay at both corners
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 3 > $report.skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 3 > $report.latency_$corner.rpt
}
puts "clocks: skew and latency written to $report.skew_*.rpt and $report.latency_*.rpt"
