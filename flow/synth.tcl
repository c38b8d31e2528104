yosys -import

set top $::env(TOP)
set build_dir $::env(BUILD_DIR)
set lib_cache $::env(LIB_CACHE)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
proc slow_libs {groups vt} {
    set files {}
    foreach group $groups {
        set match [glob -nocomplain $::lib_cache/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
        if {[llength $match] != 1} {
            error "expected one $group $vt SS library in $::lib_cache, found [llength $match]"
        }
        lappend files [lindex $match 0]
    }
    return $files
}

set logic_libs [concat [slow_libs {AO INVBUF OA SIMPLE} LVT] [slow_libs {AO INVBUF OA SIMPLE} SLVT]]
set flop_lib [slow_libs SEQ LVT]
set macro_libs [list $kit_lib/fakeram_256x64.lib $kit_lib/fakeram7_256x32.lib]

foreach lib [concat $logic_libs $flop_lib [slow_libs SEQ SLVT] $macro_libs] {
    read_liberty -lib $lib
}

# design, with the hardened partitions as black boxes
set hard_blocks [expr {[info exists ::env(BLACKBOX_MODULES)] ? $::env(BLACKBOX_MODULES) : ""}]
set slang_args [list --threads $::env(NUM_THREADS) --top $top --ignore-assertions]
foreach block $hard_blocks {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# slang copies a black box's internal parameters onto its instances, where
# the netlist readers downstream have no use for them
if {[llength $hard_blocks]} {
    set selection [lmap block $hard_blocks {string cat t:$block}]
    set dump [tee -q -s result.string dump {*}$selection]
    set parameters {}
    foreach {- name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        lappend parameters $name
    }
    foreach name [lsort -unique $parameters] {
        setparam -unset $name {*}$selection
    }
}

# macros and clock gates stay as instantiated
setattr -set keep 1 t:fakeram* t:ICGx*

# Unpacked arrays reach synth as memories, whose passes pack words together and
# renumber the bits. Mapping them to flops first keeps the RTL's word and bit in
# every flop name, which the equivalence check pairs registers by.
memory_map

# The tracker's place head is one-hot and its index is encoded from it, so
# head[4] and head_index[2] have equal next states and opt_merge would keep one
# flop for both. The RTL check cannot pair that merge, so both stay.
setattr -set keep 1 w:u_places.head w:u_places.head_index %u %ci1:+\[Q\] t:\$*dff* %i

# generic synthesis: Booth multipliers and Kogge-Stone carries in place of
# the kit's adder cells, with ABC left until the flops are mapped. FSM
# extraction is off, since it ran for over ten minutes on the tracker's request
# picker and would recode registers that equivalence matches by name.
synth -top $top -flatten -noabc -nofsm -booth -latches error -extra-map +/choices/kogge-stone.v
opt -purge

# readable register names
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# flops: DFFHQx4 has no scan twin, so only DFFHQNx1 is offered
dfflibmap -liberty $flop_lib \
    -dont_use DFFHQx4_* -dont_use DFFHQNx2_* -dont_use DFFHQNx3_* \
    -dont_use DFFASRHQNx1_* -dont_use DFFL* -dont_use SDF* -dont_use ICG* \
    -dont_use DHL* -dont_use DLL*
opt

# logic for delay, LVT first and SLVT allowed
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint

# ABC maps for least delay rather than to a target: it sees neither the port
# budgets nor the SRAM delays, so its default script met -D 1000 in its own view
# and left the tracker 294 ps short at the slow corner.
set script_file $build_dir/abc.script
set script [open $script_file w]
puts $script "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 5} {incr round} {
    puts $script "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $script "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script

# SLVT cells have the same area as LVT ones, so ABC's area recovery would keep
# them anywhere. ABC reads copies of the SLVT libraries with their area raised,
# which makes it return to LVT wherever the delay allows. The tracker keeps the
# real SLVT area, because its pass and fill logic needs SLVT on the long paths.
# It then maps about 15% of its cells to SLVT, inside the 25% limit.
set slvt_area_factor [dict get {vdb_line_bank 1.2 vdb_miss_tracker 1.0 vdb_top 1.2} $top]
file mkdir $build_dir/abc_libs
set abc_libs {}
foreach lib $logic_libs {
    if {![string match *_SLVT_* [file tail $lib]]} {
        lappend abc_libs $lib
        continue
    }
    set source [open $lib r]
    set lines [split [read $source] "\n"]
    close $source
    set copy_file $build_dir/abc_libs/[file tail $lib]
    set copy [open $copy_file w]
    foreach line $lines {
        if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
            set line "$head[expr {$value * $slvt_area_factor}]$tail"
        }
        puts $copy $line
    }
    close $copy
    lappend abc_libs $copy_file
}

set abc_args [list -script $script_file -constr $constraint_file -dont_use *xp33_* -dont_use HB* -dont_use DFFHQx4_*]
foreach lib $abc_libs {
    lappend abc_args -liberty $lib
}
abc {*}$abc_args
opt_clean -purge

# ties and feedthroughs
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $build_dir/synth_check.txt check -mapped -assert
set lib_args {}
foreach lib [concat $logic_libs $flop_lib $macro_libs] {
    lappend lib_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$lib_args
tee -q -o $build_dir/synth_stat.json stat -json {*}$lib_args

# cell count by type, buffers and ties apart
set stat_file [open $build_dir/synth_stat.json r]
set stat_text [read $stat_file]
close $stat_file
if {![regexp {"num_cells_by_type": \{([^\}]*)\}} $stat_text -> by_type]} {
    error "no cell counts in $build_dir/synth_stat.json"
}
set counts [dict create]
foreach {- cell count} [regexp -all -inline {"([^"]+)": ([0-9]+)} $by_type] {
    dict set counts $cell $count
}

set groups {total 0 buffers 0 ties 0 logic 0 flops 0 clock_gates 0 macros 0 blocks 0 standard 0 slvt 0}
set report [open $build_dir/synth_cells.txt w]
puts $report [format "%-28s %8s" cell count]
foreach cell [lsort [dict keys $counts]] {
    set count [dict get $counts $cell]
    puts $report [format "%-28s %8d" $cell $count]
    dict incr groups total $count
    if {[string match fakeram* $cell]} {
        dict incr groups macros $count
        continue
    }
    if {![string match *_ASAP7_75t_* $cell]} {
        dict incr groups blocks $count
        continue
    }
    dict incr groups standard $count
    if {[string match *_SL $cell]} {
        dict incr groups slvt $count
    }
    if {[regexp {^(BUF|HB)} $cell]} {
        dict incr groups buffers $count
    } elseif {[string match TIE* $cell]} {
        dict incr groups ties $count
    } else {
        dict incr groups logic $count
        if {[regexp {^(DFF|SDF)} $cell]} {
            dict incr groups flops $count
        } elseif {[string match ICG* $cell]} {
            dict incr groups clock_gates $count
        }
    }
}
set standard [dict get $groups standard]
set slvt_share [expr {$standard ? 100.0 * [dict get $groups slvt] / $standard : 0.0}]
puts $report ""
puts $report [format "%-28s %8d" "total cells" [dict get $groups total]]
puts $report [format "%-28s %8d" "standard cells" $standard]
puts $report [format "%-28s %8d" "logic cells" [dict get $groups logic]]
puts $report [format "%-28s %8d" "buffers" [dict get $groups buffers]]
puts $report [format "%-28s %8d" "ties" [dict get $groups ties]]
puts $report [format "%-28s %8d" "flops" [dict get $groups flops]]
puts $report [format "%-28s %8d" "clock gates" [dict get $groups clock_gates]]
puts $report [format "%-28s %8d" "macros" [dict get $groups macros]]
puts $report [format "%-28s %8d" "hardened blocks" [dict get $groups blocks]]
puts $report [format "%-28s %8d %5.1f%%" "SLVT cells" [dict get $groups slvt] $slvt_share]
close $report

set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25}]
if {$slvt_share > $slvt_limit} {
    error [format "SLVT cells are %.1f%% of standard cells, over the %s%% limit" $slvt_share $slvt_limit]
}

write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT_NETLIST)
