# The entries' clock gates were left by the tree builder two to three
# buffers ahead of their registers, and each enable is timed to its gate's
# own clock pin: the tag gates' clock came about 110 ps before their 80
# registers. Each gate is made stronger and drives its leaf buffers directly,
# and delay buffers then go in front of its clock pin. A tag gate's registers
# are brought CTS_TAG_OFFSET_PS after the mean of all registers, since paths
# from them have hundreds of ps to spare. A line gate's registers are brought
# back to where the tree builder put them, since paths from them do not, so
# its enable gains only the levels taken out.
set gate_cell [env_or CTS_ENTRY_GATE_CELL ICGx5_ASAP7_75t_SL]
set tag_offset [env_or CTS_TAG_OFFSET_PS 0]
set delay_step [env_or CTS_GATE_DELAY_STEP_PS 20]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# buffers below a gate, split into those that drive registers and the rest
proc gate_subtree {gate} {
    set leaves {}
    set inner {}
    set pending [list [output_net $gate]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        set buffers {}
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend buffers $inst
            } else {
                incr registers
            }
        }
        if {$registers && [llength $buffers]} {
            error "[$net getName] below [$gate getName] drives both registers and buffers"
        }
        foreach buffer $buffers {
            set out [output_net $buffer]
            set leaf 1
            foreach iterm [input_iterms $out] {
                if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 0
                }
            }
            if {$leaf} {
                lappend leaves $buffer
            } else {
                lappend inner $buffer
                lappend pending $out
            }
        }
    }
    return [list $leaves $inner]
}

# gates with buffers below them
set entry_gates {}
foreach inst [$block getInsts] {
    if {([string match *u_tag_gate.gate [$inst getName]] || [string match *u_line_gate.gate [$inst getName]])
        && [llength [lindex [gate_subtree $inst] 0]]} {
        lappend entry_gates $inst
    }
}

# registers behind each gate
proc gate_registers {gate} {
    set found {}
    lassign [gate_subtree $gate] leaves inner
    foreach leaf $leaves {
        foreach iterm [input_iterms [output_net $leaf]] {
            lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc register_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex [clock_pin_arrival $pin slow] 1]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
set built_arrival [dict create]
foreach gate $entry_gates {
    if {[string match *u_line_gate.gate [$gate getName]]} {
        dict set built_arrival [$gate getName] [register_mean [gate_registers $gate]]
    }
}

# gates onto their leaves
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL"} {
    error "no cell $gate_cell"
}
set removed 0
foreach gate $entry_gates {
    lassign [gate_subtree $gate] leaves inner
    set gate_net [output_net $gate]
    set xs {}
    set ys {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $gate_net
            }
        }
        lassign [$leaf getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach buffer $inner {
        set out [output_net $buffer]
        odb::dbInst_destroy $buffer
        if {$out ne "" && ![llength [$out getITerms]]} {
            odb::dbNet_destroy $out
        }
        incr removed
    }
    if {![$gate swapMaster $gate_master]} {
        error "[$gate getName] does not take $gate_cell"
    }
    place_at $gate [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
puts "[llength $entry_gates] entry gates as $gate_cell on their leaves, $removed buffers between them removed"

# A tag leaf of 16 registers reached them at 61.7 ps of slew at the typical
# corner once routed (sign-off's limit is 60 ps), so leaves with more than
# CTS_LEAF_SINKS registers are cut in two along their longer side, the
# second half on a twin of the leaf buffer.
set leaf_sinks [env_or CTS_LEAF_SINKS 12]
set leaf_twins 0
foreach gate $entry_gates {
    lassign [gate_subtree $gate] leaves inner
    foreach leaf $leaves {
        set points [sink_points [output_net $leaf]]
        if {[llength $points] <= $leaf_sinks} {
            continue
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $points]
        set half [expr {[llength $sorted] / 2}]
        set first [lrange $sorted 0 [expr {$half - 1}]]
        set second [lrange $sorted $half end]
        lassign [run_centre $first] x y
        place_at $leaf $x $y
        lassign [run_centre $second] x y
        copy_driver $leaf clkbuf_gate_twin_$leaf_twins clknet_gate_twin_$leaf_twins \
            [lmap point $second {lindex $point 0}] $x $y
        incr leaf_twins
    }
}
puts "$leaf_twins gate leaves cut in two"

set gate_pins [dict create]
foreach gate $entry_gates {
    dict set gate_pins [$gate getName] [gate_registers $gate]
}

# delay in front of each gate, in rounds, since the mean moves with the tag
# registers
set delays 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
    set added 0
    set offsets {}
    foreach gate $entry_gates {
        set name [$gate getName]
        set arrival [register_mean [dict get $gate_pins $name]]
        if {[dict exists $built_arrival $name]} {
            set late [expr {[dict get $built_arrival $name] - $arrival}]
        } else {
            set late [expr {$mean + $tag_offset - $arrival}]
            lappend offsets [expr {$arrival - $mean}]
        }
        set count [expr {int(floor($late / $delay_step + 0.5))}]
        set clock_pin [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            buffer_loads [$clock_pin getNet] [list $clock_pin] clkdly_gate_$delays $x $y
            incr delays
            incr added
        }
    }
    puts [format "gate delay round %d: registers' mean %.1f ps, tag registers %.1f to %.1f ps from it, %d buffers added" \
        $round $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $added]
    if {!$added} {
        break
    }
}

# Useful skew, one leaf net at a time. A register whose launched paths fail
# while its captured paths have room is moved onto the net above its leaf
# buffer, which clocks it one buffer earlier. One whose captured paths fail
# while its launched paths have room gets a buffer of its own behind its
# leaf, with the others of that leaf that want the same. Where setup and hold
# into a register both miss, as on the bank lookup inputs, a move is made only
# if it raises the worse of the two. A register on a port path stays within
# CTS_SKEW_PORT_PS of the registers' mean, inside sign-off's 50 ps. The port
# budgets are read again first, since they count from that mean.
estimate_parasitics -placement
load_constraints
estimate_parasitics -placement

set skew_margin [env_or CTS_SKEW_MARGIN_PS 10]
set port_limit [env_or CTS_SKEW_PORT_PS 40]
# about one leaf buffer, and one buffer of the tree's kind with a short net
set early_step 40
set late_step 25

set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 30000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 30000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

# the flop's output pin, whichever of Q and QN it has
proc flop_output {name} {
    foreach port {QN Q} {
        set pin [sta::find_pin $name/$port]
        if {$pin ne "" && $pin ne "NULL"} {
            return $pin
        }
    }
    return ""
}

# the buffer that drives a register's clock pin, and the net at its input
proc leaf_feed {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return ""
}

sta::worst_slack_cmd max
set mean [mean_clock_arrival core_clk slow]
set earlier {}
set later [dict create]
foreach clock_pin [sta::all_registers -clock_pins] {
    set name [get_full_name [$clock_pin instance]]
    set output [flop_output $name]
    set data [sta::find_pin $name/D]
    if {$output eq "" || $data eq "" || $data eq "NULL"} {
        continue
    }
    set launch [get_property $output slack_max]
    set capture [get_property $data slack_max]
    set capture_hold [get_property $data slack_min]
    set offset [expr {[lindex [clock_pin_arrival [get_full_name $clock_pin] slow] 1] - $mean}]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set port [dict exists $port_registers $name]
    set launch_hold [get_property $output slack_min]
    set worse [expr {min($capture, $capture_hold)}]
    set hold_early [expr {$capture_hold < 0 && $launch_hold > $early_step / 2
        && min($capture - $early_step, $capture_hold + $early_step / 2) > $worse + 5}]
    set late_gain [expr {min($capture + $late_step, $capture_hold - $late_step) > $worse + 5}]
    if {($launch < 0 || $hold_early) && $capture > $early_step + $skew_margin} {
        set feed [leaf_feed $iterm]
        if {$feed eq "" || ($port && $offset - $early_step < -$port_limit)} {
            continue
        }
        lappend earlier [list $iterm $feed]
    } elseif {$capture < 0 && $launch > $late_step + $skew_margin && ($capture_hold > $late_step / 2 || $late_gain)} {
        if {$port && $offset + $late_step > $port_limit} {
            continue
        }
        dict lappend later [[$iterm getNet] getName] $iterm
    }
}

foreach entry $earlier {
    lassign $entry iterm feed
    $iterm disconnect
    $iterm connect $feed
}
set delayed 0
set skew_buffers 0
dict for {net_name iterms} $later {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    buffer_loads [$block findNet $net_name] $iterms clkdly_skew_$skew_buffers \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr skew_buffers
    incr delayed [llength $iterms]
}
puts "useful skew: [llength $earlier] registers one buffer earlier, $delayed later behind $skew_buffers buffers"
