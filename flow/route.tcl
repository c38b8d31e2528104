source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

# ROUTE_CHECKS_ONLY=1 reruns only the checks on the saved routed database.
if {![env_or ROUTE_CHECKS_ONLY 0]} {
# ROUTE_DETAIL_ONLY=1 starts again from the global route that this stage
# saved, for a detailed route stopped before its end.
if {![env_or ROUTE_DETAIL_ONLY 0]} {
    load_checkpoint $::env(INPUT_DB)
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set tech [$block getTech]

    # layers from the floorplan, whose top layer is the level's limit
    set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    # The platform's 0.25 left the line bank's channel overflowing after 30
    # extra iterations, so less of each layer is held back for detailed routing.
    set_global_routing_layer_adjustment M2-$top_layer [env_or ROUTING_ADJUSTMENT 0.15]
    # The top kept 1,281 units of overflow in the rows above the line banks'
    # pins, one track over in each gcell listed. Cell pins are on M1 to M3,
    # so on the top the layers from M4 up hold back less.
    if {$level eq "vdb_top"} {
        set_global_routing_layer_adjustment M4-$top_layer [env_or ROUTING_ADJUSTMENT_UPPER 0.05]
    }
    # ROUTING_ADJUSTMENT_LAYERS, pairs of a layer and its adjustment, holds
    # back more of the layers where a level's pin access crowds the router.
    foreach {layer adjustment} [env_or ROUTING_ADJUSTMENT_LAYERS ""] {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # Global route, which stops on overflow. ROUTE_ALLOW_CONGESTION=1 keeps the
    # overflow after a set number of extra iterations and goes on to detailed
    # routing, for a first layout whose markers are then counted.
    set congestion $build_dir/congestion.rpt
    set congestion_options {}
    if {[env_or ROUTE_ALLOW_CONGESTION 0]} {
        set congestion_options [list -allow_congestion -congestion_iterations [env_or ROUTE_CONGESTION_ITERATIONS 10]]
    }
    if {[catch {global_route -congestion_report_file $congestion -verbose {*}$congestion_options} message]} {
        write_checkpoint $build_dir/global_route_failed.odb
        error "global routing overflows, see $congestion: $message"
    }
    estimate_parasitics -global_routing

    # The port budgets count from a register picked at the mean clock arrival
    # when the SDC is read. Read before any parasitics, the pick was one whose
    # clock came late, and hold repair at the top aimed 70 ps short.
    load_constraints
    estimate_parasitics -global_routing
    puts "global route: [timing_summary]"

    # Overflow kept by ROUTE_ALLOW_CONGESTION is counted from the report.
    set overflow_markers 0
    if {[file exists $congestion]} {
        set input [open $congestion]
        set overflow_markers [regexp -all -line {^violation type:} [read $input]]
        close $input
    }

    # Repair with the routes' parasitics, under the placement's fanout limit.
    # Moved and new cells are routed again incrementally. With overflow left,
    # every repeater made the incremental router search the nets of each
    # congested gcell, and one repair had printed nothing after an hour, so the
    # repair is then skipped and said so in the summary.
    if {$overflow_markers && [env_or ROUTE_REPAIR_OVERFLOW 0]} {
        # With overflow left, timing is repaired on the routes' parasitics
        # but outside an incremental route, and the design is routed again.
        set_max_fanout 24 [current_design]
        set hold_margin [env_or HOLD_MARGIN_PS 6]
        set before [timing_summary]
        repair_timing -setup -setup_margin 5 -repair_tns [env_or ROUTE_REPAIR_TNS 100] \
            -max_passes [env_or ROUTE_MAX_PASSES 10] {*}[env_or ROUTE_REPAIR_OPTIONS ""]
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
        detailed_placement
        global_connect
        if {[catch {global_route -congestion_report_file $congestion -verbose {*}$congestion_options} message]} {
            write_checkpoint $build_dir/global_route_failed.odb
            error "global routing after repair overflows, see $congestion: $message"
        }
        estimate_parasitics -global_routing
        set input [open $congestion]
        set overflow_markers [regexp -all -line {^violation type:} [read $input]]
        close $input
        set global_summary "repaired outside the incremental route ($before), routed again with $overflow_markers congestion markers left: [timing_summary]"
        puts "global route $global_summary"
    } elseif {$overflow_markers} {
        set global_summary "not repaired: $overflow_markers congestion markers left; [timing_summary]"
        puts "WARNING: global route $global_summary"
    } else {
        set_max_fanout 24 [current_design]
        set hold_margin [env_or HOLD_MARGIN_PS 6]
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin 5 -repair_tns [env_or ROUTE_REPAIR_TNS 100] \
            -max_passes [env_or ROUTE_MAX_PASSES 10] {*}[env_or ROUTE_REPAIR_OPTIONS ""]
        # At the top, hold repair on the routes' parasitics had not finished
        # its first pass over 5,884 endpoints after 23 minutes, in or out of
        # an incremental route, so ROUTE_HOLD_REPAIR=0 leaves hold to the
        # repair after the tree.
        if {[env_or ROUTE_HOLD_REPAIR 1]} {
            repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}[env_or ROUTE_HOLD_OPTIONS ""]
            repair_hold_split $hold_margin [env_or HOLD_SPLIT_ROUNDS 0] route global_routing
        }
        detailed_placement
        global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
        global_connect
        estimate_parasitics -global_routing
        set global_summary [timing_summary]
        puts "global route repaired: $global_summary"
    }
    # level's own edits on the global route, if any
    foreach edits [glob -nocomplain [file join $flow_dir route_$level.tcl]] {
        source $edits
    }
    write_guides $build_dir/route.guide
    write_checkpoint $build_dir/global_route.odb

    # slow corner setup at global route, in func mode
    set ::env(SIGNOFF_MODE) func
    load_constraints
    estimate_parasitics -global_routing
    set report $build_dir/global_route_timing.txt
    set file [open $report w]
    puts $file "$level $revision after global route, func mode, parasitics estimated from the routes"
    puts $file [timing_summary]
    close $file
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
    report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
    foreach corner {slow fast} {
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
    }
} else {
    load_checkpoint [require_file $build_dir/global_route.odb]
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set tech [$block getTech]
    set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    read_guides [require_file $build_dir/route.guide]
    set input [open [require_file $build_dir/global_route_timing.txt]]
    set global_summary "from the saved global route, [lindex [split [read $input] \n] 1]"
    close $input
}

# Antenna repair needs a diode cell. ASAP7 states no antenna rules, so the
# check is kept and a violation without a diode stops the run.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$master getName]
        }
    }
}
set antennas [check_antennas -report_file $build_dir/antenna_global.rpt]
if {$antennas} {
    if {![llength $diodes]} {
        error "$antennas antenna violations and no diode cell"
    }
    repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 10
    check_placement -verbose
}

# detailed route
set drc_report $build_dir/route_drc.rpt
# The router's iterations are bounded so that a layout that does not
# converge still ends, with its markers in the report and the summary; the
# sign-off check of the drawn layout then counts them.
set end_iter [env_or DROUTE_END_ITER 64]
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -droute_end_iter $end_iter \
    -verbose 1

# The routed database goes out before the checks. One run lost an hour of
# routing to an error in the summary below ("can't read anouter"), which a
# rerun of the same lines on the global-route database did not show.
write_checkpoint $build_dir/detail_route.odb
} else {
    load_checkpoint $build_dir/detail_route.odb
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set drc_report $build_dir/route_drc.rpt
    set end_iter [env_or DROUTE_END_ITER 64]
    set global_summary "not rerun"
}

if {[catch {

set antennas [check_antennas -report_file $build_dir/antenna.rpt]
set input [open [require_file $drc_report]]
set markers [regexp -all -line {^\s*violation type:} [read $input]]
close $input

# nets with pins on more than one terminal and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

set summary [format "%s %s routed: %d router violations, %d antenna violations, %d unrouted nets" \
    $::env(LEVEL) $::env(REVISION) $markers $antennas [llength $unrouted]]
puts $summary
set file [open $build_dir/route_summary.txt w]
puts $file $summary
puts $file "global route, flow constraints: $global_summary"
close $file
if {$antennas || [llength $unrouted]} {
    write_checkpoint $build_dir/route_failed.odb
    error "$summary, see $drc_report and $build_dir/antenna.rpt; unrouted: [lrange $unrouted 0 9]"
}
if {$markers} {
    puts "WARNING: $markers router violations remain after $end_iter iterations, see $drc_report"
}
} message]} {
    puts $::errorInfo
    error "route checks: $message"
}
write_checkpoint $::env(OUTPUT_DB)
