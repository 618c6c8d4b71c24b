# ============================================================================
# scan_walk.tcl  Net walks through buffers and inverters
# ============================================================================

# Repair may buffer a scan net, so every walk passes buffers and inverters and
# counts the inversions. Any other cell ends the walk.
proc passes {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
        return 0
    }
    if {[regexp {^INV} $name]} {
        return 1
    }
    return -1
}

proc from_port {net port} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [passes $driver] != 0} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
