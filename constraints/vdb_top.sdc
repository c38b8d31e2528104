# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
switch $mode {
    func {
        set core_period 1000
        set fabric_period 2500
    }
    shift {
        set core_period 10000
        set fabric_period 10000
    }
    default {
        error "vdb_top.sdc: unknown mode $mode"
    }
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs are inside the banks, so their views are not always loaded here
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
    # the SRAM views are typical only, so their delays carry twice the cells' derate
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# scan enable
if {$mode eq "shift"} {
    # every flop takes its scan input in shift mode
    set_case_analysis 1 [get_ports scan_en]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    # functional sign-off holds scan_en low, while the flow leaves it free so that hold repair covers the shift paths too
    set_case_analysis 0 [get_ports scan_en]
    # The chains exist from the scan stitch on; a synthesized netlist has no
    # path from a scan_in or to a scan_out for these cuts to match.
    set scan_pins [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet u_*/scan_in*]]
    if {[llength $scan_pins]} {
        # With scan_en at 0 every scan flop's SE pin is 0, so its mux passes D and
        # no value on a scan_in port is ever captured in this mode. A setup cut
        # would make the ports asynchronous inputs into the partitions' chains,
        # so they are held at 0 instead.
        set_case_analysis 0 [get_ports scan_in*]
        # A scan_out carries the last flop of its chain to the next chain's SI or
        # to the tester, which take it only with scan_en at 1 (shift mode).
        set_false_path -setup -to [get_ports scan_out*]
    }
} else {
    # Shift mode is signed off at its own 10 ns period, so the flow repairs
    # only hold on scan_en. Setup at 1 ns would buffer every SE pin for nothing.
    set_false_path -setup -from [get_ports scan_en]
    # Chains cross the die, and their shift paths get the same 10 ns, so only
    # their hold is repaired. The scan flops appear after the floorplan.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
    set chain_pins [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet u_*/scan_in*]]
    if {[llength $chain_pins]} {
        set_false_path -setup -to $chain_pins
    }
}

# port drivers and loads
# timing views are written without the driving cell, which would otherwise be counted into every arc
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 10 [all_outputs]
# The partitions' timing views give their pins no slew limit, and a buffer
# above the tracker drove lookup_line[7] to u_line_bank_2 and u_line_bank_3
# over 350 um, reaching the far pin at 904 ps. Liberty's limit is set on the
# design, so that every pin carries it.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# lane port
set lane_inputs [get_ports lane_* -filter "direction == input"]
set_input_delay {*}$core -max 500 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set lane_outputs [get_ports lane_* -filter "direction == output"]
set_output_delay {*}$core -max 500 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# memory port
set memory_inputs [get_ports mem_* -filter "direction == input"]
set_input_delay {*}$core -max 400 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set memory_outputs [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$core -max 400 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# AHB-Lite subordinate
set ahb_inputs [get_ports h* -filter "direction == input"]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports h* -filter "direction == output"]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports
# Each chain holds the registers of one clock. The stitch sorts the domains
# by name and gives fabric_clk, whose 89 registers fill one chain, the last
# of the 100 ports, so chain 99 is timed against fabric_clk and the others
# against core_clk. scan_en reaches both domains.
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
    if {[get_name $port] ne "scan_in\[99\]"} {
        lappend core_scan_inputs $port
    }
}
set core_scan_outputs {}
foreach port [get_ports scan_out*] {
    if {[get_name $port] ne "scan_out\[99\]"} {
        lappend core_scan_outputs $port
    }
}
set_input_delay {*}$core -max 100 [concat [get_ports scan_en] $core_scan_inputs]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_inputs]
set_input_delay {*}$fabric -max 100 -add_delay [get_ports {scan_en scan_in[99]}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en scan_in[99]}]
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[99]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[99]}]

# resets
# The input delays only make the resets' first stages timed endpoints, since
# the maximum delays below replace them on every path.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
# core_rst_n is asserted asynchronously and reaches only the first stage of its synchronizer, so its route is bounded instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n likewise reaches only its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports fabric_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports fabric_rst_n]

# register crossings
# the request and the held address, data and direction reach core_clk through a synchronizer and qualified registers, so the crossing is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# asynchronous clocks, so no hold check across them
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the acknowledge returns through a synchronizer, and the read data and refusal in registers held under it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# asynchronous clocks, so no hold check across them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
