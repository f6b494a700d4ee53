# Scan chain stitching by location

set block [ord::get_db_block]

# Find the free chain ports. Every scan_in bit that drives nothing starts a
# chain, and the scan_out bit of the same index ends it.
set chain_bits {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend chain_bits $bit
    }
}
set chain_bits [lsort -integer $chain_bits]
if {[llength $chain_bits] == 0} {
    utl::error FLW 911 "scan stitch: no free scan_in bit"
}

# Follow a clock pin back to the port that drives it
proc clock_root {iterm} {
    for {set level 0} {$level < 16} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set iterm {}
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq {}} {
            return [$inst getName]
        }
    }
    return none
}

# Collect the placed scan flops of each clock
set dbu [$block getDefUnits]
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Share the chains out by the number of flops of each clock, at least one each
set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} [lmap {root flops} $domains {list $root $flops}]]
set total 0
foreach domain $order {
    incr total [llength [lindex $domain 1]]
}
if {[llength $order] > [llength $chain_bits]} {
    utl::error FLW 912 "scan stitch: [llength $order] clocks but [llength $chain_bits] chains"
}
set counts {}
set left [llength $chain_bits]
foreach domain $order {
    set share [expr {max(1, round([llength $chain_bits] * double([llength [lindex $domain 1]]) / $total))}]
    set share [expr {min($share, $left - ([llength $order] - [llength $counts] - 1))}]
    lappend counts $share
    incr left -$share
}
lset counts end [expr {[lindex $counts end] + $left}]

# Make a net on a pin that has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Free a scan_out port from the constant that drives it
proc free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        set net "NULL"
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            break
        }
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
            set net [$input getNet]
        }
        odb::dbInst_destroy $inst
    }
}

# Build and stitch the chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tinstance\tclock"
set next_bit 0
foreach domain $order share $counts {
    lassign $domain root flops

    # Cut the flops into two columns a chain by x, then run up one column and
    # down the next, so that each chain starts and ends near the south edge
    # and the chains differ in length by one flop at most
    set flops [lsort -real -index 1 $flops]
    set columns [expr {2 * $share}]
    set chains {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $flops] / $columns}]
        set last [expr {($column + 1) * [llength $flops] / $columns - 1}]
        set members [lsort -real -index 2 [lrange $flops $first $last]]
        if {$column % 2} {
            set members [lreverse $members]
        }
        if {$column % 2 == 0} {
            set chain $members
        } else {
            lappend chains [concat $chain $members]
        }
    }

    foreach chain $chains {
        set bit [lindex $chain_bits $next_bit]

        # Keep a synchronizer's first stage off both ends of the chain, by
        # swapping it with its inner neighbour, because a chain that starts
        # or ends there fails the crossing check
        foreach end {0 end} inner {1 end-1} {
            if {[llength $chain] > 2 && [regexp {sync[^./]*[./]meta} [[lindex $chain $end 0] getName]]} {
                set outer [lindex $chain $end]
                lset chain $end [lindex $chain $inner]
                lset chain $inner $outer
            }
        }
        incr next_bit

        # Start at scan_in
        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$bit\]"]
            $scan_in connect $net
        }

        # Run through the flops, each SI from the QN before it
        set position 0
        foreach flop $chain {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [pin_net [$inst findITerm QN] "scan_chain_${bit}_$position"]
            puts $report "$bit\t$position\t[$inst getName]\t$root"
            incr position
        }

        # End at scan_out
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        free_output $scan_out
        $scan_out connect $net
        puts "scan stitch: chain $bit on $root, $position flops"
    }
}
close $report
