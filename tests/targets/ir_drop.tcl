# Static IR drop of both levels added up: REPORTS="TOP_REPORT PARTITION_REPORT ..."
# Sign-off gives each level's worst rail as ir_drop_pct in its report.json. We add the top's
# figure to each partition's; as both are the worst rail of their level, the sum bounds every
# rail.
package require json
set failures 0
set drops {}
foreach report $::env(REPORTS) {
    if {![file exists $report]} {
        puts "FAIL: no $report: sign-off has not run on this level"
        incr failures
        continue
    }
    puts "run: $report sha256 [lindex [exec sha256sum $report] 0]"
    set file [open $report]
    set data [json::json2dict [read $file]]
    close $file
    set figure ""
    if {[dict exists $data figures ir_drop_pct]} {
        set figure [dict get $data figures ir_drop_pct]
    } elseif {[dict exists $data checks ir figures ir_drop_pct]} {
        set figure [dict get $data checks ir figures ir_drop_pct]
    }
    if {![string is double -strict $figure]} {
        puts "FAIL: $report has no figure ir_drop_pct"
        incr failures
        continue
    }
    puts [format "%s: ir_drop_pct %.2f%%" [dict get $data name] $figure]
    lappend drops [dict get $data name] $figure
}
if {$failures} {
    exit 1
}

set top_name [lindex $drops 0]
set top_drop [lindex $drops 1]
foreach {name drop} [lrange $drops 2 end] {
    set total [expr {$top_drop + $drop}]
    set passed [expr {$total <= 3.0}]
    if {!$passed} {
        incr failures
    }
    puts [format "ir drop of %s and %s: %.2f%% + %.2f%% = %.2f%%, limit at most 3%%: %s" \
        $top_name $name $top_drop $drop $total [expr {$passed ? "PASS" : "FAIL"}]]
}
if {[llength $drops] < 4} {
    puts "FAIL: no partition report to add to the top's"
    exit 1
}
exit [expr {$failures ? 1 : 0}]
