set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tag SRAMs' lookup inputs come in 680 ps after the mean and need 50 ps
# of hold, and with the tags clocked 40 ps after the mean no delay met both
# (lookup_valid to we_in: 108.7 ps of setup at the slow corner, -51.0 ps of
# hold at the fast one). Each tag twin is fed from higher up the tree until
# the tag is clocked tag_lead ps or more before the registers' mean, and tree
# buffers at the pin then take back what it overshot. The tag reads to the
# lookup outputs gain the same time.
set tag_lead 25
set pin_step [env_or CTS_PIN_STEP_PS 22]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
        continue
    }
    set clock_iterm [$inst findITerm clk]
    set pin_name [$inst getName]/clk
    set twin [[net_driver [$clock_iterm getNet]] getInst]
    set feed ""
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} {
            set feed $iterm
        }
    }
    for {set step 0} {$step < 4} {incr step} {
        lassign [clock_pin_arrival $pin_name slow] clock_name arrival
        set mean [mean_clock_arrival $clock_name slow]
        puts [format "%s: %.1f ps against the registers' %.1f" $pin_name $arrival $mean]
        if {$arrival <= $mean - $tag_lead} {
            break
        }
        set driver [net_driver [$feed getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set upper [$iterm getNet]
            }
        }
        $feed disconnect
        $feed connect $upper
        puts "  [$twin getName] moved up to [$upper getName]"
        estimate_parasitics -placement
    }
    set box [$clock_iterm getBBox]
    set delays 0
    while {$arrival + $pin_step <= $mean - $tag_lead} {
        buffer_loads [$clock_iterm getNet] [list $clock_iterm] clkdly_tag_[$twin getName]_$delays \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        incr delays
        estimate_parasitics -placement
        lassign [clock_pin_arrival $pin_name slow] clock_name arrival
        puts [format "  %s: %.1f ps after %d buffers at the pin" $pin_name $arrival $delays]
    }
}

# The far column's write data missed setup by 50 to 63 ps once routed, with
# 280 ps or more of setup left on the columns' reads. Every column SRAM gets
# tree buffers at its clock pin until it is clocked about column_lag ps after
# the registers' mean, which moves that much of the reads' time to the writes.
set column_lag 30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    regexp {\[([0-9]+)} [$inst getName] -> column
    set clock_iterm [$inst findITerm clk]
    set pin_name [$inst getName]/clk
    set box [$clock_iterm getBBox]
    set delays 0
    while 1 {
        lassign [clock_pin_arrival $pin_name slow] clock_name arrival
        set mean [mean_clock_arrival $clock_name slow]
        if {$arrival + $pin_step / 2.0 > $mean + $column_lag} {
            break
        }
        buffer_loads [$clock_iterm getNet] [list $clock_iterm] clkdly_column_${column}_$delays \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        incr delays
        estimate_parasitics -placement
    }
    puts [format "%s: %.1f ps against the registers' %.1f after %d buffers at the pin" $pin_name $arrival $mean $delays]
}

# Constraints with the tree in place, for the slacks below
load_constraints
estimate_parasitics -placement

# A register whose data pin shares its driver with loads that have little
# setup slack gets no hold delay, because hold repair buffers a driver's
# hold-failing loads together: registered_store_column[10] missed hold by
# 23.5 ps behind an input buffer whose other failing load had 79.9 ps of
# setup. Such a pin gets a buffer of its own, which hold repair can pad.
set split_count 0
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == D"] {
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < 150} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 3} {
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_split_$split_count -net_name hold_split_net_$split_count
    incr split_count
}
puts "register pins split off for hold repair: $split_count"

# Long nets from weak gates with little setup slack get a driver beside the
# gate. Placement buffers xp gates' nets from 30 um, but an OAI211xp5 drove
# 19 um to the far column's write data and an AOI221x1 13.4 fF of wire to
# another, at 241 and 211 ps of slew once routed, on the worst paths.
set driven 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || ![regexp {x(p[0-9]+|1)_ASAP7} [$master getName]]} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 15 * $dbu} {
        continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slack_max] > 30} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name tree_driver_$driven -net_name tree_driver_net_$driven
    incr driven
}
puts "driver buffers on weak gates' long nets: $driven"
detailed_placement

# The kit's HB4xp67 delays 120 ps at the slow corner for 52 ps at the fast
# one, so hold repair could pad only loads with that much setup to spare.
# Hold repair here and at global route uses the two smaller hold buffers.
set_dont_use [get_lib_cells {*/HB3xp67_* */HB4xp67_*}]
