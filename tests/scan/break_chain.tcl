# A stitched database with one chain broken: BREAK=skip reconnects one SI to
# bypass the flop before it, BREAK=short drives scan_out from the flop before
# the last. Either leaves chain CHAIN one flop shorter than reported.
read_db $::env(DB)
set block [ord::get_db_block]
set chain $::env(CHAIN)

# chain order, from scan_in along QN to SI
set order {}
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq "NULL"} {
        break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
}
if {[llength $order] < 4} {
    error "chain $chain has [llength $order] flops"
}

switch $::env(BREAK) {
    skip {
        set middle [expr {[llength $order] / 2}]
        set bypassed [lindex $order $middle]
        set si [[lindex $order [expr {$middle + 1}]] findITerm SI]
        $si disconnect
        $si connect [[[lindex $order [expr {$middle - 1}]] findITerm QN] getNet]
        puts "chain $chain: [$bypassed getName] bypassed"
    }
    short {
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set buffer NULL
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[[lindex $order end-1] findITerm QN] getNet]
        puts "chain $chain: scan_out taken from [[lindex $order end-1] getName]"
    }
    default {
        error "BREAK must be skip or short"
    }
}

write_db $::env(OUTPUT)
