# ============================================================================
# trace_chains.tcl  Scan chains traced through a placed or routed block
# ============================================================================
#
# Run: CHAIN_ODB=FILE [CHAIN_REPORT=FILE] openroad -no_splash -exit scripts/trace_chains.tcl

read_db $::env(CHAIN_ODB)

set block [ord::get_db_block]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

# ============================================================================
# Net walks through buffers and inverters
# ============================================================================

source [file join [file dirname [info script]] scan_walk.tcl]

proc forward {net} {
    set targets {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend targets [list flop $inst $inverted]
                }
                continue
            }
            set step [passes $inst]
            if {$step < 0} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ $step}]]
                }
            }
        }
    }
    return $targets
}

# ============================================================================
# Chains
# ============================================================================

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set seen    [dict create]
set traced  {}
set chain   0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net       [$scan_in getNet]
    set order     {}
    set inverted  0
    set end       ""
    while {$net ne "NULL"} {
        set targets [forward $net]
        if {[llength $targets] != 1} {
            fail "chain $chain: [llength $targets] scan loads after [llength $order] flops"
            break
        }
        lassign [lindex $targets 0] kind target step
        set inverted [expr {$inverted ^ $step}]
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $seen [$target getName]]} {
            fail "chain $chain: [$target getName] is already on chain [dict get $seen [$target getName]]"
            break
        }
        dict set seen [$target getName] $chain
        lappend order [$target getName]
        if {![from_port [[$target findITerm SE] getNet] scan_en]} {
            fail "chain $chain: SE of [$target getName] is not driven by scan_en"
        }
        set inverted [expr {$inverted ^ 1}]
        set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    puts [format "chain %-3d %5d flops  %s to %s  output %s" $chain [llength $order] \
        "scan_in\[$chain\]" $end [expr {$inverted ? "inverted" : "true"}]]
    lappend traced $order
    incr chain
}

if {[dict size $seen] != $scan_flops} {
    fail "[dict size $seen] of $scan_flops scan flops are on a chain"
}
set lengths {}
foreach order $traced {
    lappend lengths [llength $order]
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one flop"
}

# ============================================================================
# Report of the stitch
# ============================================================================

# The listed order must match the traced one, flop for flop.
if {[info exists ::env(CHAIN_REPORT)]} {
    set listed  {}
    set current -1
    set file    [open $::env(CHAIN_REPORT)]
    while {[gets $file line] >= 0} {
        if {[regexp {^# chain ([0-9]+) } $line -> current]} {
            lappend listed {}
            continue
        }
        if {$current >= 0 && [regexp {^  (\S+) } $line -> name]} {
            lset listed $current [concat [lindex $listed $current] [list $name]]
        }
    }
    close $file
    if {$listed ne $traced} {
        fail "the order in $::env(CHAIN_REPORT) differs from the traced chains"
    } else {
        puts "chain report matches the traced order"
    }
}

puts "$chain chains, [dict size $seen] of $scan_flops scan flops, $failures failures"
if {$failures > 0} {
    exit 1
}
