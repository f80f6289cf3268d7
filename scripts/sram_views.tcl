# SRAM Liberty without power, for the sign-off's drop analysis

if {$argc != 2} {
    puts stderr "usage: tclsh [info script] SOURCE.lib VIEW.lib"
    exit 2
}
lassign $argv source_file view_file
set script [file join [file tail [file dirname [info script]]] [file tail [info script]]]
set name [file rootname [file tail $view_file]]
set power_groups {internal_power leakage_power}

proc fail {message} {
    global name view_file
    file delete -force $view_file.new
    puts stderr "sram view $name: FAIL, $message"
    exit 1
}

# Braces of a line, outside strings and comments
proc brace_balance {line} {
    regsub -all {"[^"]*"} $line {} line
    regsub -all {/\*.*?\*/} $line {} line
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    return [list $opens $closes]
}

# Liberty parser for the check. Each group is returned as its path (each
# level "kind(args)#n", n counting equal headers among siblings), the kinds
# along the path, its own attributes and its whole text.
namespace eval liberty {
    variable text
    variable position
    variable length
    variable groups
}

proc liberty::parse {source} {
    variable text $source
    variable position 0
    variable length [string length $source]
    variable groups {}
    body {} {} 0
    return $groups
}

proc liberty::error_at {message} {
    variable text
    variable position
    set line [expr {[regexp -all \n [string range $text 0 [expr {$position - 1}]]] + 1}]
    error "line $line: $message"
}

# Spaces, line continuations and comments
proc liberty::skip_blank {} {
    variable text
    variable position
    variable length
    while {$position < $length} {
        set char [string index $text $position]
        if {[string is space $char]} {
            incr position
        } elseif {$char eq "\\" && [regexp -start [expr {$position + 1}] {\A[ \t]*\r?\n} $text match]} {
            incr position [expr {1 + [string length $match]}]
        } elseif {[string range $text $position [expr {$position + 1}]] eq "/*"} {
            set end [string first "*/" $text [expr {$position + 2}]]
            if {$end < 0} {
                error_at "unterminated comment"
            }
            set position [expr {$end + 2}]
        } else {
            return
        }
    }
}

# Text up to the first of the given characters outside strings
proc liberty::scan_to {stops} {
    variable text
    variable position
    variable length
    set start $position
    while {$position < $length} {
        set char [string index $text $position]
        if {$char eq "\""} {
            set end [string first "\"" $text [expr {$position + 1}]]
            if {$end < 0} {
                error_at "unterminated string"
            }
            set position [expr {$end + 1}]
            continue
        }
        if {[string first $char $stops] >= 0} {
            return [string range $text $start [expr {$position - 1}]]
        }
        incr position
    }
    error_at "end of file while looking for [join [split $stops {}] { or }]"
}

proc liberty::body {path kinds depth} {
    variable text
    variable position
    variable length
    variable groups
    set own {}
    set seen [dict create]
    while 1 {
        skip_blank
        if {$position >= $length} {
            if {$depth > 0} {
                error_at "end of file inside [lindex $path end]"
            }
            return $own
        }
        set start $position
        if {[string index $text $position] eq "\}"} {
            if {$depth == 0} {
                error_at "unmatched closing brace"
            }
            incr position
            return $own
        }
        if {![regexp -start $position {\A[A-Za-z_][A-Za-z0-9_.]*} $text kind]} {
            error_at "unexpected '[string index $text $position]'"
        }
        incr position [string length $kind]
        skip_blank
        set char [string index $text $position]

        # simple attribute
        if {$char eq ":"} {
            incr position
            set value [string trim [scan_to ";\n\}"]]
            if {[string index $text $position] eq ";"} {
                incr position
            }
            lappend own "$kind : $value"
            continue
        }
        if {$char ne "("} {
            error_at "unexpected '$char' after $kind"
        }

        # complex attribute or group
        incr position
        set arguments [string trim [scan_to ")"]]
        incr position
        skip_blank
        set header "$kind\($arguments\)"
        if {[string index $text $position] ne "\{"} {
            if {[string index $text $position] eq ";"} {
                incr position
            }
            lappend own $header
            continue
        }
        incr position
        dict incr seen $header
        set level "$header#[dict get $seen $header]"
        set group_own [body [concat $path [list $level]] [concat $kinds [list $kind]] [expr {$depth + 1}]]
        lappend groups [list [concat $path [list $level]] [concat $kinds [list $kind]] $group_own \
            [string range $text $start [expr {$position - 1}]]]
    }
}

proc timing_groups {groups} {
    set found {}
    foreach group $groups {
        if {[lindex $group 1 end] eq "timing"} {
            lappend found $group
        }
    }
    return $found
}

# Source
if {[catch {open $source_file r} channel]} {
    fail "cannot read $source_file"
}
fconfigure $channel -translation binary
set source [read $channel]
close $channel

# Power removal. The sign-off adds the specification's power to whatever
# power an SRAM's Liberty states, so we drop the internal_power and
# leakage_power groups and cell_leakage_power. The power_lut_template groups
# stay, unused, since no reader minds that. A removed group runs from its
# header line to the line where its braces close, so anything that shares
# those lines goes with it, and the check below catches that.
set removed [dict create internal_power 0 leakage_power 0 cell_leakage_power 0]
set kept {}
set skipping 0
foreach line [split $source \n] {
    if {!$skipping} {
        if {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line -> kind]} {
            dict incr removed $kind
            set skipping 1
            set depth 0
            set opened 0
        } elseif {[regexp {^\s*cell_leakage_power\s*:} $line]} {
            dict incr removed cell_leakage_power
            continue
        } else {
            lappend kept $line
            continue
        }
    }
    lassign [brace_balance $line] opens closes
    incr depth [expr {$opens - $closes}]
    if {$opens > 0} {
        set opened 1
    }
    if {$opened && $depth <= 0} {
        set skipping 0
    }
}
if {$skipping} {
    fail "a power group in $source_file never closes"
}
set view "[join [list \
    "/* Generated by $script from $source_file." \
    "   Removed: [dict get $removed internal_power] internal_power groups, [dict get $removed leakage_power] leakage_power groups," \
    "   [dict get $removed cell_leakage_power] cell_leakage_power attribute. Every other line is the source's. */"] \n]\n[join $kept \n]"

# Check against the source. Every group outside the power groups must be in
# the view with the same path and attributes, and every timing group of the
# source, wherever it stands, must be in the view with the same text.
if {[catch {liberty::parse $source} source_groups]} {
    fail "source $source_file does not parse: $source_groups"
}
if {[catch {liberty::parse $view} view_groups]} {
    fail "view does not parse: $view_groups"
}

foreach group $view_groups {
    lassign $group path kinds own
    foreach kind $power_groups {
        if {$kind in $kinds} {
            fail "power group [join $path /] left in the view"
        }
    }
    if {[lsearch -glob $own "cell_leakage_power :*"] >= 0} {
        fail "cell_leakage_power left in [join $path /]"
    }
}

set source_timing [timing_groups $source_groups]
set view_timing [timing_groups $view_groups]
if {[llength $source_timing] != [llength $view_timing]} {
    fail "[llength $source_timing] timing groups in the source, [llength $view_timing] in the view"
}
foreach expected $source_timing actual $view_timing {
    if {[lindex $expected 0] ne [lindex $actual 0]} {
        fail "timing group [join [lindex $expected 0] /] is not in the view"
    }
    if {[lindex $expected 3] ne [lindex $actual 3]} {
        fail "timing group [join [lindex $expected 0] /] differs from the source"
    }
}

set expected_groups {}
foreach group $source_groups {
    lassign $group path kinds own text
    set power 0
    foreach kind $power_groups {
        if {$kind in $kinds} {
            set power 1
        }
    }
    if {!$power} {
        lappend expected_groups [list $path [lsearch -all -inline -not -glob $own "cell_leakage_power :*"]]
    }
}
if {[llength $expected_groups] != [llength $view_groups]} {
    fail "[llength $expected_groups] groups besides power in the source, [llength $view_groups] in the view"
}
set pins 0
foreach expected $expected_groups actual $view_groups {
    lassign $expected path own
    if {$path ne [lindex $actual 0]} {
        fail "group [join $path /] is not in the view"
    }
    if {$own ne [lindex $actual 2]} {
        fail "attributes of [join $path /] differ from the source"
    }
    if {[lindex $actual 1 end] in {pin bus bundle}} {
        incr pins
    }
}

# View
file mkdir [file dirname $view_file]
set channel [open $view_file.new w]
fconfigure $channel -translation binary
puts -nonewline $channel $view
close $channel
file rename -force $view_file.new $view_file

puts "sram view $name: [llength $view_timing] timing groups and $pins pins as in the source,\
    [dict get $removed internal_power] internal_power, [dict get $removed leakage_power] leakage_power\
    and [dict get $removed cell_leakage_power] cell_leakage_power removed"
