# Hand-off sessions' timing views

# Read the level's Liberty at the named corners
proc read_level_liberty {corners} {
    if {[info procs ::read_chip_liberty] ne ""} {
        read_chip_liberty $corners
    } else {
        read_libraries $::macros $corners
    }
}

# Read the sign-off parasitics that the hand-off holds for each corner
# The files are named by the cell corner, as sign-off names its corners.
proc read_level_parasitics {corners} {
    foreach corner $corners {
        set spef $::env(HANDOFF_DIR)/${::top}_[lindex $::corner_views($corner) 0].spef
        if {![file exists $spef]} {
            error "missing parasitics $spef"
        }
        read_spef -corner $corner $spef
    }
}
