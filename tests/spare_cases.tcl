# ============================================================================
# spare_cases.tcl : spare exemption of the timing setup check
# ============================================================================

source flow/lib/spares.tcl

# Report, findings expected
set cases {
    tests/cases/check_setup_tied_flop.rpt  1
    tests/cases/check_setup_spare_flop.rpt 0
}

set failed 0
foreach {report expected} $cases {
    if {![file readable $report]} {
        puts "FAIL  missing $report"
        incr failed
        continue
    }
    set findings [setup_findings $report $setup_exempt]
    if {[llength $findings] == $expected} {
        puts [format "PASS  %-42s %d findings %s" $report $expected [lrange $findings 0 0]]
    } else {
        puts [format "FAIL  %-42s %d findings, %d expected %s" $report [llength $findings] $expected $findings]
        incr failed
    }
}
exit [expr {$failed ? 1 : 0}]
