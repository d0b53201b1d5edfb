# VIEWS
proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# With corners, the slow corner comes first and holds setup, the fast one holds
# hold, and the SRAMs' typical view serves both.
proc read_timing_views {{corners {}}} {
    if {$corners eq ""} {
        foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
        foreach lib [concat $libs $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

set_thread_count $::env(THREADS)
