source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(INPUT_DB)
set block [ord::get_db_block]

# the placement's fanout limit, which keeps repair_design from chaining
set_max_fanout 24 [current_design]

estimate_parasitics -placement
report_slow_setup "placed"

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that talk to them. Their clock pins are taken off
# the clock nets here and hung on the register tree once it is built.
# Hardened blocks are taken off too: on the top the builder put a line bank's
# clock pin and a leaf of registers on one net 228 um long, which reached the
# pin at 494 ps of slew once routed, and it padded the register tree with
# delay buffers against the blocks' latency. Each block gets a branch of its
# own below, balanced by hand against the registers.
set hard_blocks [env_or HARD_BLOCKS ""]
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
            if {[$master getName] in $hard_blocks} {
                lappend block_clocks [list $iterm [$net getName]]
            } else {
                lappend sram_clocks [list $iterm [$net getName]]
            }
        }
    }
}
foreach entry [concat $sram_clocks $block_clocks] {
    [lindex $entry 0] disconnect
}
puts "[llength $sram_clocks] SRAM and [llength $block_clocks] block clock pins held off the tree"

# Sinks cut into runs along the longer side of their spread: a new run starts
# where the next sink would take the run's half perimeter over the limit, so
# no run spans more than the limit (but for a lone sink), and a gap in a row
# of sinks ends a run. Each point is {iterm x y}; returns a list of runs.
proc span_runs {points limit} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set runs {}
    set run {}
    foreach point [lsort -integer -index $axis $points] {
        lassign $point iterm x y
        if {[llength $run]} {
            set span [expr {max($x_max, $x) - min($x_min, $x) + max($y_max, $y) - min($y_min, $y)}]
            if {$span > $limit} {
                lappend runs $run
                set run {}
            }
        }
        if {![llength $run]} {
            lassign [list $x $x $y $y] x_min x_max y_min y_max
        }
        lappend run $point
        lassign [list [expr {min($x_min, $x)}] [expr {max($x_max, $x)}] \
            [expr {min($y_min, $y)}] [expr {max($y_max, $y)}]] x_min x_max y_min y_max
    }
    lappend runs $run
    return $runs
}

# {iterm x y} for each input pin on a net, at its instance's centre
proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc run_centre {run} {
    set count [llength $run]
    return [list [expr {round([tcl::mathop::+ {*}[lmap point $run {lindex $point 1}]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $run {lindex $point 2}]] / double($count))}]]
}

# A copy of an instance on the same input nets, its output on a new net that
# takes the given sinks, centred at x y. Returns the new instance.
proc copy_driver {inst name net_name sinks x y} {
    set master [$inst getMaster]
    set copy [odb::dbInst_create $::block $master $name]
    set out [odb::dbNet_create $::block $net_name]
    $out setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            $copy_iterm connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            $copy_iterm connect $out
        }
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $out
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    return $copy
}

# A clock gate whose registers spread over more than CTS_GATE_SPAN_UM (half
# perimeter) gets a copy for each further run of them, on the same clock,
# enable and test enable, so that the tree below each copy stays local. On
# the top each writeback place's gate clocked its registers across the whole
# 373 um strip, and the registers were clocked up to 500 ps after the line
# banks that launch their data, which failed hold and pulse width.
set gate_span [expr {[env_or CTS_GATE_SPAN_UM 0] * [$block getDbUnitsPerMicron]}]
set gate_copies 0
if {$gate_span > 0} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            continue
        }
        set points [sink_points [$output getNet]]
        if {[llength $points] < 2} {
            continue
        }
        set runs [span_runs $points $gate_span]
        if {[llength $runs] < 2} {
            continue
        }
        lassign [run_centre [lindex $runs 0]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        foreach run [lrange $runs 1 end] {
            lassign [run_centre $run] x y
            copy_driver $inst clkgate_copy_$gate_copies clknet_gate_copy_$gate_copies \
                [lmap point $run {lindex $point 0}] $x $y
            incr gate_copies
        }
        puts [format "%s: %d registers in %d runs" [$inst getName] [llength $points] [llength $runs]]
    }
    if {$gate_copies} {
        detailed_placement
    }
}
puts "$gate_copies clock gate copies for spread gates"

# tree
set tree_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters
clock_tree_synthesis \
    -root_buf $tree_buffer \
    -buf_list [list $tree_buffer] \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}[env_or CTS_OPTIONS ""]

# Leaf nets of the register tree below a clock net: nets that clock a flop
# directly. Clock gates sit on the macro tree near the root, and inverters
# are not crossed, so a leaf never carries an early or inverted clock.
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
}

proc tree_leaves {net_name} {
    set leaves {}
    set pending [list [$::block findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[dict exists $::flops [sta::get_full_name [sta::find_instance [$inst getName]]]]} {
                set clocks_flops 1
            }
        }
        if {$clocks_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Each SRAM clock pin gets a twin of the nearest leaf buffer, fed from that
# buffer's input and placed at the pin. The SRAM is then clocked with the
# registers without loading their leaf, which would make both late.
set twin_index 0
foreach entry $sram_clocks {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $net_name] {
        set driver [net_driver $leaf]
        if {$driver eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }

    # a clock net that only fed SRAMs has no tree
    if {$best eq ""} {
        $iterm connect [$block findNet $net_name]
        puts "[$inst getName]/[[$iterm getMTerm] getName] back on $net_name"
        continue
    }

    set leaf_buffer [$best getInst]
    set feed ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set feed [$input getNet]
        }
    }
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$twin_index]
    set twin_net [odb::dbNet_create $block clknet_sram_$twin_index]
    $twin_net setSigType CLOCK
    foreach twin_iterm [$twin getITerms] {
        if {[$twin_iterm isInputSignal]} {
            $twin_iterm connect $feed
        } elseif {[$twin_iterm isOutputSignal]} {
            $twin_iterm connect $twin_net
        }
    }
    $iterm connect $twin_net
    $twin setLocation $pin_x $pin_y
    $twin setPlacementStatus PLACED
    puts [format "%s/%s on %s, a twin of %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
        [$twin getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr twin_index
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# a new buffer between a net and some of its input pins, at x y
proc buffer_loads {net iterms name x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::tree_buffer] $name]
    set out [odb::dbNet_create $::block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $out
        }
    }
    place_at $buffer $x $y
    return $out
}

proc input_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# The sink clustering can leave a leaf strung along a row: on the top one
# BUFx12 fed ten writeback buffer registers over 127 um, and the routed leaf
# reached them at 665 ps of slew. A leaf whose sinks span more than
# CTS_LEAF_SPAN_UM (half perimeter) is cut into runs by span_runs, and each
# run after the first gets a twin of the leaf buffer at its centre, fed from
# the same net, so that every sink keeps the same number of stages. Runs of
# equal counts, as an earlier flow cut them, kept a gap of 90 um in one run.
# The trees below clock gates name their leaves clknet_N_N__leaf_GATE: an
# earlier flow matched only clknet_leaf_*, and one such leaf on the top fed
# ten writeback places over 70 um with 251 um of wire at 374 ps of slew.
set leaf_span [expr {[env_or CTS_LEAF_SPAN_UM 0] * [$block getDbUnitsPerMicron]}]
set split_index 0
if {$leaf_span > 0} {
    foreach net [$block getNets] {
        if {![string match clknet_*leaf_* [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        set points [sink_points $net]
        if {$driver eq "" || [llength $points] < 2} {
            continue
        }
        set runs [span_runs $points $leaf_span]
        if {[llength $runs] < 2} {
            continue
        }
        set leaf_buffer [$driver getInst]
        lassign [run_centre [lindex $runs 0]] x y
        set master [$leaf_buffer getMaster]
        $leaf_buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        foreach run [lrange $runs 1 end] {
            lassign [run_centre $run] x y
            copy_driver $leaf_buffer clkbuf_split_$split_index clknet_split_$split_index \
                [lmap point $run {lindex $point 0}] $x $y
            incr split_index
        }
        puts [format "%s: %d sinks cut into %d runs" [$net getName] [llength $points] [llength $runs]]
    }
}
puts "$split_index leaf buffer twins for long leaves"

# Each clock gate's subtree is built on its own, and the tree builder's
# latency balancing left the gated registers of the top from 120 ps before to
# 70 ps after the free ones, which failed hold and port skew there. With
# CTS_GATE_BALANCE_PS set, every group of registers, those behind one gate and
# the free ones, that comes earlier than the latest group by more than that
# gets tree buffers in series, each worth CTS_GATE_STEP_PS: ahead of the
# gate's clock pin, or ahead of the free registers' own root.
proc gate_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# the input net of the buffer that drives a net, or empty
proc buffer_input_net {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc iterm_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set gate_balance [env_or CTS_GATE_BALANCE_PS 0]
if {$gate_balance > 0} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {clock_name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set arrivals [sta::get_full_name $pin] [list $clock_name [expr {[dict get $corners slow] * 1e12}]]
        }
    }

    # groups behind each gate, and the nets above the gates
    set groups {}
    set gated [dict create]
    set above_gates [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output ""
        set clock_iterm ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
                set clock_iterm $iterm
            }
        }
        if {$output eq "" || $clock_iterm eq ""} {
            continue
        }
        for {set net [$clock_iterm getNet]} {$net ne ""} {set net [buffer_input_net $net]} {
            dict set above_gates [$net getName] 1
        }
        set times {}
        foreach sink [gate_sinks [$output getNet]] {
            set name [iterm_name $sink]
            if {[dict exists $arrivals $name]} {
                lassign [dict get $arrivals $name] clock_name time
                lappend times $time
                dict set gated $name 1
            }
        }
        if {[llength $times]} {
            lappend groups [list [$inst getName] $clock_name [list $clock_iterm] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
    }

    # The free registers of a clock hang below the highest nets that lead to
    # no gate: their roots.
    set roots [dict create]
    set free_loads [dict create]
    set free_times [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set name [iterm_name $iterm]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [dict exists $gated $name] \
                || ![dict exists $arrivals $name]} {
                continue
            }
            lassign [dict get $arrivals $name] clock_name time
            dict lappend free_times $clock_name $time
            # a register on a net that also leads to a gate is moved alone
            set root [$iterm getNet]
            if {[dict exists $above_gates [$root getName]]} {
                dict lappend free_loads $clock_name $iterm
                continue
            }
            for {set net [buffer_input_net $root]} {$net ne "" && ![dict exists $above_gates [$net getName]]} \
                {set net [buffer_input_net $net]} {
                set root $net
            }
            dict set roots $clock_name [$root getName] 1
        }
    }
    dict for {clock_name times} $free_times {
        set loads [expr {[dict exists $free_loads $clock_name] ? [dict get $free_loads $clock_name] : {}}]
        if {[dict exists $roots $clock_name]} {
            foreach name [dict keys [dict get $roots $clock_name]] {
                lappend loads {*}[input_iterms [$block findNet $name]]
            }
        }
        lappend groups [list "free registers of $clock_name" $clock_name $loads \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }

    set latest [dict create]
    foreach group $groups {
        lassign $group label clock_name loads mean
        if {![dict exists $latest $clock_name] || [dict get $latest $clock_name] < $mean} {
            dict set latest $clock_name $mean
        }
    }
    set step [env_or CTS_GATE_STEP_PS 20]
    set delay_index 0
    foreach group $groups {
        lassign $group label clock_name loads mean
        set target [dict get $latest $clock_name]
        set count [expr {int(round(($target - $mean) / $step))}]
        if {$target - $mean <= $gate_balance || $count < 1} {
            continue
        }
        # each net of loads gets its own chain, at its driver
        set by_net [dict create]
        foreach load $loads {
            dict lappend by_net [[$load getNet] getName] $load
        }
        dict for {net_name net_loads} $by_net {
            set net [$block findNet $net_name]
            set driver [net_driver $net]
            if {$driver eq ""} {
                lassign [[[lindex $net_loads 0] getInst] getLocation] x y
            } else {
                lassign [[$driver getInst] getLocation] x y
            }
            for {set k 0} {$k < $count} {incr k} {
                set net [buffer_loads $net $net_loads clkbuf_gate_delay_$delay_index $x $y]
                set net_loads [input_iterms $net]
                incr delay_index
            }
        }
        puts [format "%s: registers at %.1f ps against the latest group's %.1f, %d buffers ahead" \
            $label $mean $target $count]
    }
    puts "$delay_index buffers ahead of register groups"
    if {$delay_index} {
        detailed_placement
    }
}

# Branches of the hardened blocks. Each block's clock pin is fed by a chain
# of tree buffers from the net that it was on, which leads through the
# placement's wire-repair buffers to the tree's root buffer. A branch starts
# beside the driver of one of those nets, or beside the root buffer, whichever
# is nearest the pin; it runs along that point's row to the pin's x and then
# to the pin, with a buffer every CTS_BRANCH_STEP_UM, and its last buffer
# stands at the pin. The block's own flops are clocked, on average, the mean
# latency that its abstract wrote beside its slow view after the pin. The
# view's max_clock_tree_path, which an earlier flow used, is the latest flop,
# and left the routed line banks' flops up to 82 ps before the registers.
proc block_latency {master_name pin_name} {
    set path [require_file [block_views $master_name]/${master_name}_slow.latency]
    set input [open $path]
    set lines [split [string trim [read $input]] "\n"]
    close $input
    if {[llength $lines] != 1 || ![regexp {^\S+ ([0-9.]+)$} [lindex $lines 0] -> latency]} {
        error "$path: expected one clock and its mean latency, found: $lines"
    }
    return $latency
}

# the clock at a pin and its rising arrival there, midway between early and
# late, in ps
proc clock_pin_arrival {pin_name corner} {
    # arrivals are read from the graph, so the timing is brought up to date
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $times] != 1} {
        error "expected one clock at $pin_name, found [dict keys $times]"
    }
    set clock_name [lindex [dict keys $times] 0]
    if {![dict exists $times $clock_name $corner]} {
        error "no $corner arrival of $clock_name at $pin_name"
    }
    return [list $clock_name [expr {[dict get $times $clock_name $corner] * 1e12}]]
}

# where a net's driver stands
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "net [$net getName] has no driver"
}

set dbu [$block getDbUnitsPerMicron]
set branch_step [expr {round([env_or CTS_BRANCH_STEP_UM 60] * $dbu)}]
set branches {}
set index 0
foreach entry $block_clocks {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]

    # the nets from the pin's old net to the root buffer, through buffers
    set root ""
    set path [list [list [$block findNet $net_name] {}]]
    set pending $path
    while {$root eq "" && [llength $pending]} {
        lassign [lindex $pending 0] net chain
        set pending [lrange $pending 1 end]
        lappend chain $net
        foreach load [input_iterms $net] {
            set load_inst [$load getInst]
            set load_name [$load_inst getName]
            if {[string match clkbuf_* $load_name] && ![string match clkbuf_block_* $load_name]} {
                set root $load_inst
                set root_chain $chain
                break
            }
            if {[regexp {^BUF} [[$load_inst getMaster] getName]]} {
                foreach output [$load_inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $chain]
                    }
                }
            }
        }
    }
    if {$root eq ""} {
        error "no tree buffer after $net_name for $pin_name"
    }
    set root_net [lindex $root_chain end]

    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # the last buffer stands just outside the block's edge
    set inst_box [$inst getBBox]
    set end_y [expr {$pin_y >= [$inst_box yMax] - $dbu ? [$inst_box yMax] + $dbu : [$inst_box yMin] - $dbu}]

    # taps: beside each net's driver, or beside the root buffer
    set taps {}
    foreach net $root_chain {
        lappend taps [list $net {*}[driver_location $net] "[$net getName] at its driver"]
    }
    lappend taps [list $root_net {*}[$root getLocation] "[$root_net getName] at [$root getName]"]
    set best ""
    foreach tap $taps {
        lassign $tap net x y
        set length [expr {abs($pin_x - $x) + abs($end_y - $y)}]
        if {$best eq "" || $length < $best_length} {
            set best $tap
            set best_length $length
        }
    }
    lassign $best tap_net tap_x tap_y tap_label

    set stages [expr {max(1, int(ceil(double($best_length) / $branch_step)))}]
    $iterm connect $tap_net
    set horizontal [expr {abs($pin_x - $tap_x)}]
    set previous $tap_net
    for {set k 0} {$k <= $stages} {incr k} {
        set along [expr {double($best_length) * $k / $stages}]
        if {$along <= $horizontal} {
            set x [expr {$tap_x + ($pin_x >= $tap_x ? 1 : -1) * $along}]
            set y $tap_y
        } else {
            set x $pin_x
            set y [expr {$tap_y + ($end_y >= $tap_y ? 1 : -1) * ($along - $horizontal)}]
        }
        set previous [buffer_loads $previous [list $iterm] clkbuf_block_${index}_$k [expr {round($x)}] [expr {round($y)}]]
    }
    lappend branches [dict create iterm $iterm pin $pin_name index $index \
        latency [block_latency [[$inst getMaster] getName] [[$iterm getMTerm] getName]] \
        end_x $pin_x end_y $end_y delays 0 root $root root_net $root_net]
    puts [format "%s: branch of %d buffers over %.1f um from %s" $pin_name [expr {$stages + 1}] \
        [expr {double($best_length) / $dbu}] $tap_label]
    incr index
}

# Balance at the slow corner, F being a block's flops' arrival (its pin's
# plus its latency) and M the registers' mean. First, when a block is late,
# buffers go in series before the root buffers of its clock, which delays the
# registers and no branch; then an early block gets buffers in series at its
# pin. CTS_ROOT_STEP_PS and CTS_PIN_STEP_PS are a buffer's delay in each
# place, as measured on the top.
proc branch_offsets {branches} {
    set offsets [dict create]
    set lines {}
    foreach branch $branches {
        set pin [dict get $branch pin]
        lassign [clock_pin_arrival $pin slow] clock_name arrival
        set mean [mean_clock_arrival $clock_name slow]
        set flops [expr {$arrival + [dict get $branch latency]}]
        # CTS_BLOCK_LEAD_PS, pairs of an instance and a time in ps, aims that
        # block's flops that much later than the registers' mean, for a
        # branch that comes out early once routed
        set lead 0.0
        foreach {name ps} [env_or CTS_BLOCK_LEAD_PS ""] {
            if {[string match "$name/*" $pin]} {
                set lead $ps
            }
        }
        dict set offsets [dict get $branch index] [expr {$flops - $mean - $lead}]
        lappend lines [format "  %s: pin %.1f + latency %.1f = %.1f ps against the registers' %.1f" \
            $pin $arrival [dict get $branch latency] $flops $mean]
    }
    return [list $offsets [join $lines "\n"]]
}

if {[llength $branches]} {
    set root_step [env_or CTS_ROOT_STEP_PS 19]
    set pin_step [env_or CTS_PIN_STEP_PS 22]
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    estimate_parasitics -placement
    lassign [branch_offsets $branches] offsets lines
    puts "branches as built:\n$lines"

    # The latest block sets how far the registers are delayed. Every load of
    # the net before the root buffer but the branches moves behind buffers
    # in series there, since the registers on no clock gate have a root of
    # their own on that net.
    set late [dict create]
    foreach branch $branches {
        set key [[dict get $branch root_net] getName]
        set offset [dict get $offsets [dict get $branch index]]
        if {![dict exists $late $key] || [dict get $late $key] < $offset} {
            dict set late $key $offset
        }
    }
    set root_delays 0
    dict for {key offset} $late {
        set count [expr {int(floor($offset / $root_step + 0.5))}]
        set net [$block findNet $key]
        set loads {}
        foreach input [input_iterms $net] {
            if {![string match clkbuf_block_* [[$input getInst] getName]]} {
                lappend loads $input
            }
        }
        # The buffers stand at the net's driver. Placed at the late branch's
        # root buffer, 133 um from the driver on the top, they took the free
        # registers' root there and back, and those registers came 70 ps after
        # the gated ones.
        lassign [driver_location $net] x y
        for {set k 0} {$k < $count} {incr k} {
            set net [buffer_loads $net $loads clkdly_root_$root_delays $x $y]
            set loads [input_iterms $net]
            incr root_delays
        }
        if {$count > 0} {
            puts "  registers after $key delayed by $count buffers"
        }
    }

    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        lassign [branch_offsets $branches] offsets lines
        puts "balance round $round:\n$lines"
        set added 0
        set updated {}
        foreach branch $branches {
            set early [expr {-[dict get $offsets [dict get $branch index]]}]
            set count [expr {int(floor($early / $pin_step + 0.5))}]
            set iterm [dict get $branch iterm]
            for {set k 0} {$k < $count} {incr k} {
                set delays [dict get $branch delays]
                buffer_loads [$iterm getNet] [list $iterm] clkdly_block_[dict get $branch index]_$delays \
                    [dict get $branch end_x] [dict get $branch end_y]
                dict set branch delays [expr {$delays + 1}]
                set added 1
            }
            if {$count > 0} {
                puts "  [dict get $branch pin]: $count buffers at the pin"
            }
            lappend updated $branch
        }
        set branches $updated
        if {!$added} {
            break
        }
    }
}

# level's own tree edits, if any
foreach edits [glob -nocomplain [file join $flow_dir cts_$level.tcl]] {
    source $edits
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
load_constraints
report_slow_setup "tree built"
report_hold "tree built"
write_checkpoint $build_dir/cts_tree.odb
write_insertion_delay $build_dir/clock_insertion_tree.txt
if {[env_or CTS_TREE_ONLY 0]} {
    exit
}

# repair
repair_design
detailed_placement
estimate_parasitics -placement
report_slow_setup "after repair_design"

set hold_margin [env_or HOLD_MARGIN_PS 6]
# On the miss tracker a full repair ran for over 45 minutes without ending
# its first pass, and one on its worst endpoint stalled after five
# iterations, so its effort is set lower (mk/flow.mk).
repair_timing -setup -setup_margin 10 -repair_tns [env_or CTS_REPAIR_TNS 100] \
    -max_passes [env_or CTS_MAX_PASSES 20] {*}[env_or CTS_REPAIR_OPTIONS ""]
report_slow_setup "after setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}[env_or CTS_HOLD_OPTIONS ""]
report_hold "after hold repair"

repair_hold_split $hold_margin [env_or HOLD_SPLIT_ROUNDS 0] cts placement

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
write_checkpoint $::env(OUTPUT_DB)

# timing in func mode, as sign-off reads it
set ::env(SIGNOFF_MODE) func
load_constraints
estimate_parasitics -placement
set report $build_dir/cts_timing.txt
set summary [list "$level $revision after the clock tree, func mode, parasitics estimated from placement"]
lappend summary [timing_summary]
set file [open $report w]
puts $file [join $summary "\n"]
close $file
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [join $summary "\n"]

write_insertion_delay $build_dir/clock_insertion.txt
