source [file join [file dirname [info script]] common.tcl]

read_db [require_file $::env(INPUT_DB)]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST)
set max_length [env_or SCAN_MAX_LENGTH 500]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock root of a register, traced back through clock gates and buffers
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "scan flop [$inst getName] is not placed"
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    dict lappend domains $domain $inst
}
if {[dict size $domains] == 0} {
    error "$::level has no scan flops"
}

# Port buffers may stand between a chain port and its net: a chain starts on
# the net behind the scan_in buffers and ends on the net ahead of the
# scan_out buffers.
proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc chain_start_net {port} {
    set net [$port getNet]
    while {$net ne "NULL"} {
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            break
        }
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    return $net
}

proc chain_end_net {port} {
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# the level's own chain ports: scan_out driven by a tie cell, scan_in unread
set ports {}
for {set port $first_port} {$port < $first_port + $chain_count} {incr port} {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$port\] or scan_out\[$port\] is missing"
    }
    set in_net [chain_start_net $scan_in]
    if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
        error "scan_in\[$port\] already drives [llength [$in_net getITerms]] pins"
    }
    set out_net [chain_end_net $scan_out]
    if {$out_net ne "NULL"} {
        set driver [net_driver $out_net]
        if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            error "scan_out\[$port\] is driven by [[$driver getInst] getName], not a tie cell"
        }
    }
    lappend ports $port
}

# chains per domain: one each, then to whichever domain has the longest chains
set chains [dict create]
dict for {domain flops} $domains {
    dict set chains $domain 1
}
if {[dict size $domains] > $chain_count} {
    error "[dict size $domains] clock domains need more than $chain_count chains"
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length -1
    dict for {domain flops} $domains {
        set length [expr {int(ceil(double([llength $flops]) / [dict get $chains $domain]))}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains $longest
}

# serpentine order in bands sized to the flop density, split into equal chains
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set assignments {}
foreach domain [lsort [dict keys $domains]] {
    set flops [dict get $domains $domain]
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    set points {}
    foreach inst $flops {
        lassign [center $inst] x y
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
        lappend points [list $inst $x $y]
    }
    set area [expr {max(1.0, double($x_max - $x_min) * ($y_max - $y_min))}]
    set band [expr {max($row_height, int(sqrt(3.0 * $area / [llength $flops]) / $row_height) * $row_height)}]

    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set index [expr {int(($y - $y_min) / $band)}]
        set key [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $index $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }

    set count [dict get $chains $domain]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count - 1}]
        lappend assignments [list $domain [lrange $ordered $start $end]]
    }
}

# a chain must not end on a synchronizer's first stage: swap it with the nearest earlier flop
proc first_stage {inst} {
    return [string match *first_stage* [$inst getName]]
}

# A BUFx4 in the core beside a port, driven from net; it returns the new
# net that the buffer drives (the chain's start behind a scan_in, or the net
# that is to reach a scan_out).
proc port_buffer {port net buffer_name net_name} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $::block $master $buffer_name]
    set other [odb::dbNet_create $::block $net_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $other
    set core [$::block getCoreArea]
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $other
}

set report [open $::build_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %-12s %-10s %10s  %s" chain length domain polarity wire_um "first flop, last flop"]
set tie_cells {}
set total_wire 0.0
set scan_in_buffers 0
set scan_out_buffers 0
foreach port $ports assignment $assignments {
    lassign $assignment domain flops
    set length [llength $flops]
    if {$length == 0 || $length > $max_length} {
        error "chain $port would hold $length flops (limit $max_length)"
    }
    set last [expr {$length - 1}]
    if {[first_stage [lindex $flops $last]]} {
        for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
            if {![first_stage [lindex $flops $swap]]} {
                break
            }
        }
        if {$swap < 0} {
            error "chain $port holds only synchronizer first stages"
        }
        set tail [lindex $flops $last]
        lset flops $last [lindex $flops $swap]
        lset flops $swap $tail
    }

    # scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [chain_start_net $scan_in]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
    }
    # An unread scan_in had no load when placement buffered the ports, so
    # it got no buffer there; sign-off's electrical check asks for one. It is
    # added here, in the core beside the port, and legalized with the rest.
    if {[$scan_in getNet] eq $net} {
        set net [port_buffer $scan_in $net scan_in_buffer_$port scan_in_buffered_$port]
        incr scan_in_buffers
    }

    # QN of each flop to SI of the next; every stage inverts
    set wire 0.0
    set previous ""
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        if {$previous ne ""} {
            lassign [center $previous] x0 y0
            lassign [center $inst] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set net [output_net $inst QN]
        set previous $inst
    }

    # the last QN replaces the tie on scan_out, or on the input of its port buffer
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old_net [chain_end_net $scan_out]
    set sink $scan_out
    if {$old_net ne "NULL" && [$scan_out getNet] ne $old_net} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
            }
        }
    }
    if {$old_net ne "NULL"} {
        $sink disconnect
        set driver [net_driver $old_net]
        if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            lappend tie_cells [$driver getInst]
            odb::dbNet_destroy $old_net
        }
    }
    # A scan_out that a tie drove got no port buffer in placement, and the
    # last flop's output, which also feeds logic, would then meet the port
    # unbuffered: it gets a buffer beside the port, as scan_in does.
    if {$sink eq $scan_out} {
        set net [port_buffer $scan_out $net scan_out_buffer_$port scan_out_buffered_$port]
        incr scan_out_buffers
    }
    $sink connect $net

    set units [$block getDbUnitsPerMicron]
    set wire [expr {$wire / $units}]
    set total_wire [expr {$total_wire + $wire}]
    set polarity [expr {$length % 2 ? "inverting" : "true"}]
    puts $report [format "%-6d %6d %-12s %-10s %10.1f  %s, %s" $port $length $domain $polarity $wire \
        [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [[lindex $flops end] getName]]]
}
close $report

# ties left without a load
foreach inst $tie_cells {
    odb::dbInst_destroy $inst
}
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] > 1} {
        error "[expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied after stitching"
    }
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
    }
}

# the port buffers join the supply nets
global_connect
puts "scan_stitch: [llength $ports] chains, [format %.0f $total_wire] um of chain wire, [llength $tie_cells] scan_out ties removed, $scan_in_buffers scan_in and $scan_out_buffers scan_out buffers added"
write_checkpoint $::env(OUTPUT_DB)
