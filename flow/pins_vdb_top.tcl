# North edge, in the spine's bit order: fill and writeback bits 0 to 255
# interleaved over banks 0 and 1, then the memory request, the lane port above
# the tracker and the fill and writeback controls, then bits 256 to 511 over
# banks 2 and 3.
set fill [port_bits mem_fill_data]
set writeback [port_bits mem_wb_data]
set west_data {}
set east_data {}
for {set bit 0} {$bit < 512} {incr bit} {
    if {$bit < 256} {
        lappend west_data [lindex $fill $bit] [lindex $writeback $bit]
    } else {
        lappend east_data [lindex $fill $bit] [lindex $writeback $bit]
    }
}

# lane elements 0 and 1, the group controls, then elements 2 and 3
proc lane_element {element} {
    set pins {}
    foreach name {
        lane_req_element_valid lane_req_store lane_req_address lane_req_data lane_req_tag
        lane_rsp_valid lane_rsp_data lane_rsp_tag
    } {
        set bits [port_bits $name]
        set width [expr {[llength $bits] / 4}]
        lappend pins {*}[lrange $bits [expr {$element * $width}] [expr {$element * $width + $width - 1}]]
    }
    return $pins
}
set lane [concat [lane_element 0] [lane_element 1] \
    [port_bits lane_req_valid] [port_bits lane_req_ready] [port_bits lane_req_stream] \
    [port_bits lane_release_valid] [port_bits lane_release_stream] \
    [lane_element 2] [lane_element 3]]

set request [concat [port_bits mem_req_valid] [port_bits mem_req_address] [port_bits mem_req_id] [port_bits mem_req_credit]]
set controls [concat [port_bits mem_fill_valid] [port_bits mem_fill_id] [port_bits mem_fill_credit] \
    [port_bits mem_wb_valid] [port_bits mem_wb_address] [port_bits mem_wb_mask] [port_bits mem_wb_credit]]

set core [$block getCoreArea]
set tracker [[$block findInst u_miss_tracker] getBBox]
set centre_start [expr {[$tracker xMin] / double($units) - $channel}]
set centre_end [expr {[$tracker xMax] / double($units) + $channel}]
spread_pins $west_data north {M5 M7} [expr {[$core xMin] / double($units)}] $centre_start
spread_pins [concat $request $lane $controls] north {M5 M7} $centre_start $centre_end
spread_pins $east_data north {M5 M7} $centre_end [expr {[$core xMax] / double($units)}]

# West edge, north to south: AHB, clocks and resets, then the scan ports in
# chain order.
set west [concat \
    [port_bits hsel] [port_bits hready] [port_bits htrans] [port_bits hwrite] [port_bits hsize] \
    [port_bits haddr] [port_bits hwdata] [port_bits hreadyout] [port_bits hresp] [port_bits hrdata] \
    [port_bits fabric_clk] [port_bits fabric_rst_n] [port_bits core_clk] [port_bits core_rst_n] \
    [port_bits scan_en]]
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
foreach input $scan_in output $scan_out {
    lappend west $input $output
}
# Only beside the strip: over the partitions no horizontal layer is open to
# the top, and pins beside the row left 60 nets whose repair buffers stood in
# the channels, joined straight across the line banks (8,401 of the 9,909
# units of global-route overflow on the port-buffered clock-tree database).
spread_pins [lreverse $west] west {M4 M6} [expr {[$tracker yMax] / double($units) + $macro_halo_y}] [expr {[$core yMax] / double($units)}]
