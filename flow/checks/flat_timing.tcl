set corner $::env(CORNER)
set output_dir $::env(OUTPUT_DIR)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures {}
file mkdir $output_dir
# output pins with timing groups in the kit's Liberty
suppress_msg 1212

proc require_file {path} {
    if {![file exists $path]} {
        error "missing file $path"
    }
    return $path
}

# one corner a session, so generated latencies never mix corners
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set match [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $match] != 1} {
            error "expected one $group $vt $process library, found [llength $match]"
        }
        read_liberty [lindex $match 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty [require_file $kit_lib/$macro.lib]
}

# each partition netlist once, for all its copies
foreach {level netlist} $::env(PARTITION_NETLISTS) {
    read_verilog [require_file $netlist]
}
read_verilog [require_file $::env(TOP_NETLIST)]
link_design vdb_top

set partitions [get_cells -filter "ref_name == vdb_line_bank || ref_name == vdb_miss_tracker"]
set partition_names {}
foreach cell $partitions {
    lappend partition_names [get_full_name $cell]
}
set partition_names [lsort $partition_names]
if {[llength $partition_names] != 5} {
    error "expected five partition instances in vdb_top, found [llength $partition_names]: $partition_names"
}

# parasitics: the top's, then one read for each partition copy
set parasitics $::env(PARASITICS)
if {$parasitics eq "none"} {
    puts "note: no parasitics read, so wires count as zero and clocks as ideal"
} else {
    if {![dict exists $parasitics vdb_top]} {
        error "no SPEF named for vdb_top"
    }
    read_spef [require_file [dict get $parasitics vdb_top]]
    foreach instance $partition_names {
        set level [get_property [get_cells $instance] ref_name]
        if {![dict exists $parasitics $level]} {
            error "no SPEF named for $level ($instance)"
        }
        read_spef -path $instance [require_file [dict get $parasitics $level]]
    }
    set ::clock_tree_built 1
}

set ::env(SIGNOFF_MODE) func
read_sdc [require_file $::env(SDC_FILE)]
if {$parasitics ne "none"} {
    set_propagated_clock [all_clocks]
}

set report [open $output_dir/flat_timing.txt w]
proc say {text} {
    puts $text
    puts $::report $text
}

# totals
say "flat timing of vdb_top at the $corner corner, func mode"
foreach {side label} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    say [format "%-5s WNS %9.1f ps  TNS %11.1f ps" $label $wns $tns]
    if {$wns < 0} {
        lappend failures [format "%s WNS %.1f ps" $label $wns]
    }
}

# Worst functional paths across each partition's edge. Scan ports are left
# out here, since their paths are plain wires between chains.
proc boundary_pins {instance direction} {
    set pins {}
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
        if {![string match scan_* [get_property $pin lib_pin_name]] && [get_property $pin lib_pin_name] ne "core_clk"} {
            lappend pins $pin
        }
    }
    return $pins
}

say ""
say [format "%-16s %-9s %12s %12s" instance direction "setup (ps)" "hold (ps)"]
file delete $output_dir/boundary_paths.txt
foreach instance $partition_names {
    foreach direction {input output} {
        set pins [boundary_pins $instance $direction]
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
            if {[llength $paths]} {
                lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
            } else {
                lappend slacks "unconstrained"
            }
            report_checks -through $pins -path_delay $side -fields {slew cap fanout} -digits 1 \
                >> $output_dir/boundary_paths.txt
        }
        say [format "%-16s %-9s %12s %12s" $instance $direction {*}$slacks]
    }
}

# core_clk arrival at the flops of each level
# The pin's own arrival property also counts data paths that reach a clock pin,
# so only the rising edge of core_clk as a clock is read here.
proc clock_arrival {pin side} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { core_clk \^ \(clock (prop|ideal)\)} [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
        }
    }
    $paths finish
    return $found
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
        continue
    }
    set early [clock_arrival $pin min]
    set late [clock_arrival $pin max]
    if {$early eq "" || $late eq ""} {
        continue
    }
    set owner vdb_top
    set first [lindex [split [get_full_name $pin] /] 0]
    if {$first in $partition_names} {
        set owner $first
    }
    dict lappend arrivals $owner [list $early $late]
}
if {$parasitics eq "none"} {
    say "note: without parasitics the arrivals below come from the netlist's clock nets as they stand, so they mean little before the tree is built"
}
if {![dict exists $arrivals vdb_top]} {
    error "no flop of the top's own found"
}
say ""
say [format "%-16s %7s %9s %9s %9s %12s" level flops "min (ps)" "mean (ps)" "max (ps)" "to top (ps)"]
set top_mean 0.0
foreach owner [concat vdb_top $partition_names] {
    if {![dict exists $arrivals $owner]} {
        error "no flop found in $owner"
    }
    set low inf
    set high -inf
    set sum 0.0
    foreach pair [dict get $arrivals $owner] {
        lassign $pair early late
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set count [llength [dict get $arrivals $owner]]
    set mean [expr {$sum / $count}]
    if {$owner eq "vdb_top"} {
        set top_mean $mean
    }
    say [format "%-16s %7d %9.1f %9.1f %9.1f %12.1f" $owner $count $low $mean $high [expr {$mean - $top_mean}]]
}
close $report

if {[llength $failures]} {
    error "flat timing at the $corner corner fails: [join $failures {, }]"
}
puts "flat timing at the $corner corner met"
