source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set stage_script [file normalize [info script]]
set stage_start [clock seconds]

proc step_done {label} {
    puts [format "eco %s done at %d s" $label [expr {[clock seconds] - $::stage_start}]]
}

proc eco_timing {} {
    lassign [scene_slack fast max] worst total
    return [format "%s, setup fast wns %.1f ps tns %.1f ps" [timing_summary] $worst $total]
}

# worst slack of each check and corner, ps, zero when met
proc worst_slacks {} {
    set slacks [dict create]
    foreach {check corner path} {setup slow max setup fast max hold slow min hold fast min} {
        dict set slacks "$check $corner" [expr {min(0.0, [lindex [scene_slack $corner $path] 0])}]
    }
    return $slacks
}

proc signal_net {net} {
    return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    return [lsort $terminals]
}

proc count_markers {report} {
    set input [open [require_file $report]]
    set count [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
    return $count
}

# Extraction rewrites the wires of the database that it runs on and drops
# the router's patches. On the line bank the ECO's detailed route then had
# 816,573 markers a third of the way through its first iteration, so the
# parasitics before the repair are extracted by a second session on the
# input checkpoint, and the routed result is written out before its own
# extraction.
if {[env_or ECO_EXTRACT_SPEF ""] ne ""} {
    load_checkpoint $::env(INPUT_DB)
    extract_routed $::env(ECO_EXTRACT_SPEF)
    exit
}

load_checkpoint $::env(INPUT_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [$block getTech]
set markers_before [count_markers $build_dir/route_drc.rpt]

# layers and capacities as in the route stage
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer [env_or ROUTING_ADJUSTMENT 0.15]
# The top kept 1,281 units of overflow in the rows above the line banks'
# pins, one track over in each gcell listed. Cell pins are on M1 to M3,
# so on the top the layers from M4 up hold back less.
if {$level eq "vdb_top"} {
    set_global_routing_layer_adjustment M4-$top_layer [env_or ROUTING_ADJUSTMENT_UPPER 0.05]
}

# timing before the ECO
set ::env(ECO_EXTRACT_SPEF) $build_dir/eco_before.spef
exec openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit $stage_script >& $build_dir/logs/eco_extract.log
unset ::env(ECO_EXTRACT_SPEF)
foreach corner [env_or CORNERS "slow fast"] {
    read_spef -corner $corner $build_dir/eco_before.spef
}
load_constraints
set timing_before [eco_timing]
set slacks_before [worst_slacks]
puts "eco before: $timing_before"
step_done extraction

# The incremental route starts before any edit, so that its callbacks see
# every new, resized and moved cell.
global_route -start_incremental

# netlist and placement before the repair
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set nets_before [$net getName] [net_terminals $net]
    }
}
step_done snapshot

# Repair on the extracted parasitics. The resizer keeps them for every net
# it leaves alone and estimates the nets it edits from their global routes.
# Rebuffering and buffer removal are skipped. Both build buffer trees from
# the routes that the global router reads back from the guides in the
# database, some of which reach only part of their pins, and on the line
# bank that stopped the stage with RSZ-0074 (place10144, net10144).
set setup_margin [env_or ECO_SETUP_MARGIN_PS 5]
set hold_margin [env_or HOLD_MARGIN_PS 6]
repair_timing -setup -setup_margin $setup_margin -max_passes [env_or ECO_MAX_PASSES 5] \
    -skip_buffering -skip_buffer_removal
step_done "setup repair"
repair_timing -hold -hold_margin $hold_margin
step_done "hold repair"
set timing_repaired [eco_timing]
puts "eco repaired, before routing: $timing_repaired"

# new and resized cells
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set removed 0
dict for {name record} $insts_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco netlist: [llength $added] cells added, [llength $resized] resized, $removed removed"

# Legalize with every unchanged cell locked, so that only the new and
# resized cells can move, and then give the others back their status.
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build_dir/eco_placement.rpt
global_connect

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]} {
        lassign [dict get $insts_before $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
}
set strays {}
foreach name $moved {
    if {$name ni $resized} {
        lappend strays $name
    }
}
if {[llength $strays]} {
    error "[llength $strays] locked cells moved in legalization: [lrange $strays 0 9]"
}
puts "eco placement: [llength $moved] resized cells moved"
step_done placement

# Nets to route again: those with a pin on an added, resized or moved cell,
# and those whose pins changed (buffer removal, pin swaps and cloning move
# loads between nets of cells that keep their place).
set touched [dict create]
foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terminals $net]} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco routing: [dict size $touched] nets touched, $destroyed wires removed here"

global_route -end_incremental -congestion_report_file $build_dir/eco_congestion_repair.rpt
step_done "incremental global route"

# The incremental global route has already removed the wires of the nets
# it routed again. Every net left without a wire needs a guide.
set unwired 0
set unguided {}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" \
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no global route: [lrange $unguided 0 9]"
}
puts "eco routing: $unwired nets without wires go to the detailed router"

# Detailed route of the nets without wires. The router can stop with
# DRT-1231 on a pin of a net that the ECO did not touch. That net's wire is
# then removed too and the route is run again.
set drc_report $build_dir/eco_drc.rpt
set end_iter [env_or DROUTE_END_ITER 3]
set access_retries 0
set access_nets 0
while {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1]} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $access_retries >= 3} {
        error "detailed route: $message"
    }
    set cleared {}
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
            error "detailed route: $message on $pin, which is not a cell pin"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "detailed route: $message on $pin, whose net has no wire left to remove"
        }
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
        incr access_nets
    }
    incr access_retries
    puts "eco routing: DRT-1231, wires of [llength $cleared] more nets removed: $cleared"
}
step_done "detailed route"

# checks on the routed database
set markers_after [count_markers $drc_report]
set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
set unrouted {}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" \
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
write_checkpoint $build_dir/eco_route.odb
step_done checks

# timing after the ECO
extract_routed $build_dir/eco.spef
load_constraints
set timing_after [eco_timing]
set worse {}
dict for {check slack} [worst_slacks] {
    if {$slack < [dict get $slacks_before $check]} {
        lappend worse [format "%s %.1f ps, was %.1f ps" $check $slack [dict get $slacks_before $check]]
    }
}
puts "eco after: $timing_after"

# timing of the result in func mode, as the final stage reports it
set ::env(SIGNOFF_MODE) func
load_constraints
set timing_func [eco_timing]
step_done "extraction after"

set summary [format "%s %s eco: %d cells added, %d resized, %d removed, %d moved; %d nets routed again (%d touched by the repair, %d more after DRT-1231); router markers %d in the route stage, %d after the ECO; %d antenna violations, %d unrouted nets" \
    $level $revision [llength $added] [llength $resized] $removed [llength $moved] \
    [expr {$unwired + $access_nets}] [dict size $touched] $access_nets $markers_before $markers_after $antennas [llength $unrouted]]
puts $summary
set file [open $build_dir/eco_summary.txt w]
puts $file $summary
puts $file "flow constraints before: $timing_before"
puts $file "flow constraints after repair, before routing: $timing_repaired"
puts $file "flow constraints after: $timing_after"
puts $file "func mode after: $timing_func"
puts $file "setup margin $setup_margin ps, hold margin $hold_margin ps, detailed route to iteration $end_iter"
if {[llength $worse]} {
    puts $file "worse after the ECO: [join $worse {; }]"
}
close $file
if {$antennas || [llength $unrouted]} {
    error "$summary, see $build_dir/eco_route.odb and $build_dir/eco_antenna.rpt; unrouted: [lrange $unrouted 0 9]"
}
# An ECO that leaves a check worse than it found it is not passed on.
if {[llength $worse]} {
    error "the ECO made timing worse ([join $worse {; }]), see $build_dir/eco_summary.txt and $build_dir/eco_route.odb"
}
if {$markers_after > $markers_before} {
    puts "WARNING: $markers_after router violations after the ECO, $markers_before before, see $drc_report"
}
file rename -force $build_dir/eco_route.odb $::env(OUTPUT_DB)
