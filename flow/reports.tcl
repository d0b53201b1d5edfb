# Clock arrival at every register and SRAM clock pin, midway between early
# and late, for each clock and corner. The SDC has sourced the arrival
# helpers of the sign-off kit.
proc report_clock_arrivals {file} {
    set report [open $file w]
    dict for {clock pins} [::clock_arrival::latencies {}] {
        set corners [dict keys [lindex [dict values $pins] 0]]
        foreach corner $corners {
            set arrivals {}
            dict for {pin times} $pins {
                lappend arrivals [list [expr {[dict get $times $corner] * 1e12}] [sta::get_full_name $pin]]
            }
            set arrivals [lsort -real -index 0 $arrivals]
            set total 0.0
            foreach arrival $arrivals {
                set total [expr {$total + [lindex $arrival 0]}]
            }
            puts $report [format "%-8s %-5s pins %5d  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
                $clock $corner [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] \
                [expr {$total / [llength $arrivals]}] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
            foreach arrival [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
                puts $report [format "    %6.1f  %s" {*}$arrival]
            }
            foreach arrival $arrivals {
                if {[string match */sram/* [lindex $arrival 1]]} {
                    puts $report [format "    %6.1f  %s" {*}$arrival]
                }
            }
        }
    }
    close $report
}
