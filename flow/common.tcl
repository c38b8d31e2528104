set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib $platform_dir/lib/NLDM
set level $::env(LEVEL)
set revision $::env(REVISION)
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(NUM_THREADS)
# output pins with timing groups in the kit's Liberty
suppress_message STA 1212

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require_file {path} {
    if {![file exists $path]} {
        error "missing file $path"
    }
    return $path
}

# hardened blocks below this level, each with its abstract from its own build
proc block_views {block} {
    set block_revision [expr {$block eq "vdb_line_bank" ? "base" : $::revision}]
    return [file join [file dirname [file dirname $::build_dir]] $block $block_revision abstract]
}

proc read_physical {} {
    read_lef [require_file $::platform_dir/lef/asap7_tech_1x_201209.lef]
    read_lef [require_file $::platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
    read_lef [require_file $::platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
    foreach macro {fakeram_256x64 fakeram7_256x32} {
        read_lef [require_file $::platform_dir/lef/$macro.lef]
    }
    foreach block [env_or HARD_BLOCKS ""] {
        read_lef [require_file [block_views $block]/$block.lef]
    }
}

# slow is SS at 0.63 V and 100 C, fast is FF, and typical TT, which only the
# partitions' typical timing views use; the SRAMs have one typical view for all
proc corner_libraries {corner} {
    set process [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set match [glob -nocomplain $::kit_lib/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
            if {[llength $match] != 1} {
                error "expected one $group $vt $process library, found [llength $match]"
            }
            lappend files [lindex $match 0]
        }
    }
    foreach macro {fakeram_256x64 fakeram7_256x32} {
        lappend files [require_file $::kit_lib/$macro.lib]
    }
    foreach block [env_or HARD_BLOCKS ""] {
        lappend files [require_file [block_views $block]/${block}_$corner.lib]
    }
    return $files
}

proc read_libraries {} {
    set corners [env_or CORNERS "slow fast"]
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# cells that the resizer must not pick
proc set_flow_dont_use {} {
    set_dont_use {*xp33_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFASRHQN* DFFL* SDFL* DHL* DLL*}
}

# parasitic estimates before extraction
proc set_flow_rc {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layer M3
    # the platform gives M8 and M9 no resistance, which stops drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# an SDC line that matches nothing is an error, not a warning
proc load_constraints {} {
    set sdc [require_file [env_or SDC_FILE constraints/$::level.sdc]]
    tee -variable ::sdc_log [list read_sdc $sdc]
    set missing {}
    foreach line [split $::sdc_log "\n"] {
        if {[regexp -nocase {warning} $line] && [regexp -nocase {not found|no match|matched no|unknown} $line]} {
            lappend missing $line
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] constraint(s) in $sdc match nothing:\n[join $missing \n]"
    }
}

proc load_netlist {netlist} {
    read_physical
    read_libraries
    read_verilog [require_file $netlist]
    link_design $::env(TOP)
    set_flow_dont_use
    set_flow_rc
    load_constraints
}

proc load_checkpoint {checkpoint} {
    read_libraries
    read_db [require_file $checkpoint]
    set_flow_dont_use
    set_flow_rc
    load_constraints
}

proc write_checkpoint {checkpoint} {
    file mkdir [file dirname $checkpoint]
    write_db $checkpoint.tmp
    file rename -force $checkpoint.tmp $checkpoint
}

# worst and total negative slack of one corner, in ps
proc scene_slack {corner path} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene $corner $path]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $path]]]
}

proc timing_summary {} {
    lassign [scene_slack slow max] setup_worst setup_total
    set line [format "setup slow wns %.1f ps tns %.1f ps" $setup_worst $setup_total]
    foreach corner {slow fast} {
        lassign [scene_slack $corner min] hold_worst hold_total
        append line [format ", hold %s wns %.1f ps tns %.1f ps" $corner $hold_worst $hold_total]
    }
    return $line
}

proc report_slow_setup {label} {
    lassign [scene_slack slow max] worst total
    puts [format "%s: slow corner wns %.1f ps, tns %.1f ps" $label $worst $total]
}

proc report_hold {label} {
    foreach corner {slow fast} {
        lassign [scene_slack $corner min] worst total
        puts [format "%s: %s corner hold wns %.1f ps, tns %.1f ps" $label $corner $worst $total]
    }
}

# first figure after each "Clock NAME" header of an OpenSTA clock report
proc clock_report_figures {log pattern} {
    set figures [dict create]
    set clock ""
    foreach line [split $log "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {$clock ne "" && ![dict exists $figures $clock] && [regexp $pattern $line -> first second]} {
            dict set figures $clock [list $first $second]
        }
    }
    return $figures
}

# Clock insertion delay and skew of every propagated clock at each corner.
# The mean is the one that the port budgets count from.
proc write_insertion_delay {path} {
    set lines {}
    foreach corner {slow fast} {
        tee -quiet -variable latency_log [list report_clock_latency -scenes $corner -digits 1]
        set latency [clock_report_figures $latency_log {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$}]
        foreach check {setup hold} {
            tee -quiet -variable skew_log [list report_clock_skew -$check -scenes $corner -digits 1]
            set skew($check) [clock_report_figures $skew_log {^\s*(-?[0-9.]+)\s+(setup|hold) skew\s*$}]
        }
        foreach clock [all_clocks] {
            set name [get_name $clock]
            if {![get_property $clock is_propagated]} {
                continue
            }
            foreach figures [list $latency $skew(setup) $skew(hold)] {
                if {![dict exists $figures $name]} {
                    error "no latency or skew of $name at $corner in:\n$latency_log"
                }
            }
            lassign [dict get $latency $name] earliest latest
            lappend lines [format "%-12s %-5s min %7.1f  mean %7.1f  max %7.1f  setup skew %6.1f  hold skew %6.1f" \
                $name $corner $earliest [mean_clock_arrival $name $corner] $latest \
                [lindex [dict get $skew(setup) $name] 0] [lindex [dict get $skew(hold) $name] 0]]
        }
    }
    if {![llength $lines]} {
        error "no propagated clock to report"
    }
    set file [open $path w]
    puts $file "$::level $::revision clock arrival at the register and macro clock pins, ps"
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}

# run-time copies of the LEFs in reading order, for KLayout
proc layout_lefs {} {
    set lefs {}
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_256x32} {
        lappend lefs [require_file $::platform_dir/lef/$lef.lef]
    }
    foreach block [env_or HARD_BLOCKS ""] {
        lappend lefs [file normalize [require_file [block_views $block]/$block.lef]]
    }
    return $lefs
}

proc write_picture {def png} {
    set die [[ord::get_db_block] getDieArea]
    set width 1200
    set height [expr {int($width * double([$die dy]) / [$die dx])}]
    exec klayout -b -rd lefs=[layout_lefs] -rd def_file=$def -rd png_file=$png \
        -rd width=$width -rd height=$height -r $::flow_dir/picture.py >& $::build_dir/logs/picture.log
}

# extracted parasitics from the platform's rules, one set for both corners
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require_file $::platform_dir/rcx_patterns.rules]
    write_spef $spef
    foreach corner [env_or CORNERS "slow fast"] {
        read_spef -corner $corner $spef
    }
}

# Hold repair leaves an endpoint whose driver also feeds paths short of
# setup, since it judges a driver by its worst setup slack: on the top, the
# buffer of a lane address input feeds the places' address registers and the
# merge comparators. Such endpoints get a buffer of their own on that net,
# named after the stage, and hold repair runs again with the stage's
# parasitics (placement or global_routing).
proc repair_hold_split {hold_margin rounds stage parasitics} {
    set split_index 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set violators [dict create]
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                -group_path_count 2000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                set net [get_nets -of_objects $pin]
                if {$net ne ""} {
                    dict set violators [get_full_name $net] [get_full_name $pin] 1
                }
            }
        }
        set splits 0
        dict for {net_name pins} $violators {
            set pins [dict keys $pins]
            set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
            if {[llength $loads] <= [llength $pins]} {
                continue
            }
            set xs {}
            set ys {}
            foreach pin $pins {
                set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
                if {$inst eq "NULL"} {
                    continue
                }
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            if {![llength $xs]} {
                continue
            }
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $pins] \
                -location [list $x $y] -buffer_name hold_split_${stage}_$split_index -net_name hold_split_${stage}_${split_index}_net
            incr split_index
            incr splits
        }
        puts "hold split round $round: [dict size $violators] nets with hold misses, $splits given a buffer of their own"
        if {!$splits} {
            break
        }
        detailed_placement
        estimate_parasitics -$parasitics
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
        report_hold "after hold split round $round"
    }
}
