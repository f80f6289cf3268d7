# Block synthesis, run by make as yosys -c with BLOCK_SETUP and BLOCK_BUILD
yosys -import

source $::env(BLOCK_SETUP)
set build $::env(BLOCK_BUILD)
set reports [file join $build reports]
file mkdir $reports

# Yosys sizes its thread pool on first use, so the count is pinned before any
# pass runs and the netlist repeats from run to run.
set ::env(YOSYS_MAX_THREADS) $threads

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# kit cells and SRAMs as black boxes
read_liberty -lib {*}$slow_libs {*}$macro_libs

# RTL. Arrays stay flops: every memory of the design is an SRAM macro behind
# its wrapper.
read_slang --top $top -G LANES=$lanes --threads $threads --no-implicit-memories {*}$files
hierarchy -check -top $top

# Cells that the RTL instantiates (clock gates, SRAMs) stay as written.
setattr -set keep 1 t:*_ASAP7_75t_* t:fakeram* t:fakeregfile*

# Generic synthesis. Adders get a Kogge-Stone carry tree, and no adder cells
# are mapped, because FAx1 and HAxp5 are slow at the SS corner.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v

# Register names follow the RTL.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Flops
dfflibmap -liberty [lsearch -inline $slow_libs *SEQ_[lindex $vts 0]_SS*] {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay at the core clock period with buffering and gate
# sizing. ABC sees a BUFx2 driving every block input and about four gate loads
# on every output.
set constraints [file join $build abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel

set abc_script [join [list strash dch "map -B 0.9 -D $core_period" topo "stime -c" "buffer -c" \
    "upsize -c -D $core_period" "dnsize -c -D $core_period" "stime -p"] {;}]
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints \
    -script +[string map {{ } ,} $abc_script]
opt_clean -purge

# Ties for the logic
hilomap -singleton -hicell {*}[list $tie_hi_cell H] -locell {*}[list $tie_lo_cell L]

# Scan flops. Every flop becomes its SDFH twin with SE on scan_en and SI on a
# tie of its own (u_scan_tie, net scan_tie_lo), which the chain stitching after
# placement takes away.
yosys cd $top
foreach flop [tee -q -s result.string select -list t:DFFHQN*] {
    set name [string range $flop [string length $top/] end]
    connect -nomap -port $name SE scan_en
    connect -nomap -port $name SI 1'b0
}
set logic_ties [tee -q -s result.string select -list t:TIE*]
yosys cd
hilomap -singleton -locell {*}[list $tie_lo_cell L]
yosys cd $top
foreach tie [tee -q -s result.string select -list t:TIE*] {
    if {$tie ni $logic_ties} {
        set scan_tie [string range $tie [string length $top/] end]
        set net [string trim [tee -q -s result.string select -list c:$scan_tie %co:+\[L\] c:$scan_tie %d]]
        set scan_tie_net [string range $net [string length $top/] end]
    }
}
yosys rename $scan_tie u_scan_tie
yosys rename $scan_tie_net scan_tie_lo
yosys cd

foreach suffix {L R SL} {
    foreach drive {x1 x2 x3} {
        chtype -map DFFHQN${drive}_ASAP7_75t_$suffix SDFH${drive}_ASAP7_75t_$suffix
    }
}

# no flop or latch left without a scan twin
select -assert-none t:DFF* t:DHL* t:DLL*

# Feedthroughs get buffers, so that no port is an alias of a net.
insbuf -buf $buffer_cell A Y
splitnets
opt_clean -purge

check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
set stat [tee -q -s result.string stat {*}$stat_args]
set stat [string range $stat [string first === $stat] end]
regexp {Chip area for module [^:]*: *([0-9.]+)} $stat -> area
regexp {Chip area for module [^:]*: *([0-9.]+)} [tee -q -s result.string stat {*}$stat_args t:fakeram* t:fakeregfile*] -> macro_area

proc count {selection} {
    regexp {([0-9]+) objects} [tee -q -s result.string select -count {*}$selection] -> number
    return $number
}
set cells [count t:*]
set macro_count [count {t:fakeram* t:fakeregfile*}]
set standard [expr {$cells - $macro_count}]
set slvt_share [expr {double([count t:*_ASAP7_75t_SL]) / $standard}]

set channel [open [file join $reports synth_stat.txt] w]
puts $channel [format "%-28s %s" top $top]
puts $channel [format "%-28s %s" LANES $lanes]
puts $channel [format "%-28s %d" "standard cells" $standard]
puts $channel [format "%-28s %.1f" "standard cell area (um2)" [expr {$area - $macro_area}]]
puts $channel [format "%-28s %d" "macros" $macro_count]
puts $channel [format "%-28s %.1f" "macro area (um2)" $macro_area]
puts $channel [format "%-28s %d" "scan flops" [count t:SDFH*]]
puts $channel [format "%-28s %d" "clock gates" [count t:ICG*]]
puts $channel [format "%-28s %d" "buffers and ties" [count {t:BUF* t:TIE*}]]
foreach vt $vts suffix {L R SL} {
    set number [count t:*_ASAP7_75t_$suffix]
    puts $channel [format "%-28s %d (%.1f%%)" "$vt cells" $number [expr {100.0 * $number / $standard}]]
}
puts $channel ""
puts $channel $stat
close $channel

if {$slvt_share > $slvt_share_max} {
    error [format "SLVT is %.1f%% of the standard cells, above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v.partial]
file rename -force [file join $build 1_synth.v.partial] [file join $build 1_synth.v]
