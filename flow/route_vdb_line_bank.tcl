# Hold delay in front of single loads. repair_timing pads a driver's
# hold-failing loads together and passes when their worst setup slack is
# short, so a load with setup to spare behind a shared net stays unpadded:
# the element_write branch into the mux selects of column 4 had 203 ps of
# setup and -34.9 ps of hold while another load of its net had 59 ps. Each
# pass puts one hold buffer in front of the first load pin along each
# failing path that can take it. The delays beside each cell are about its
# fast and slow corner delays at a light load.
proc pad_hold {setup_margin hold_margin passes} {
    set cells {HB1xp67_ASAP7_75t_L 10 23 HB2xp67_ASAP7_75t_L 20 46 HB3xp67_ASAP7_75t_L 35 80 HB4xp67_ASAP7_75t_L 52 120}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # path objects go stale once the netlist changes, so names are kept
        set failing {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
            set names {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                    lappend names [get_full_name $pin]
                }
            }
            set endpoint [get_property $path endpoint]
            if {![get_property $endpoint is_port]} {
                lappend failing [list [get_full_name $endpoint] $names]
            }
        }
        set count 0
        set padded {}
        foreach entry $failing {
            lassign $entry endpoint names
            set deficit [expr {$hold_margin - [get_property [get_pins $endpoint] slack_min]}]
            if {$deficit <= 0} {
                continue
            }
            foreach name $names {
                if {[dict exists $padded $name]} {
                    break
                }
                set pin [get_pins $name]
                set room [expr {[get_property $pin slack_max] - $setup_margin}]
                set choice ""
                foreach {cell fast slow} $cells {
                    if {$slow > $room} {
                        break
                    }
                    set choice $cell
                    if {$fast >= $deficit} {
                        break
                    }
                }
                if {$choice eq ""} {
                    continue
                }
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] -buffer_cell $choice \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name hold_pad_ -net_name hold_pad_net_
                dict set padded $name 1
                incr count
                break
            }
        }
        puts "hold pads, pass $pass: $count"
        incr total $count
        if {!$count} {
            break
        }
    }
    return $total
}

# Hold repair after the setup repair, as after the tree with the two small
# hold buffers (flow/cts_vdb_line_bank.tcl), then the single-load pads with
# all four, routed incrementally.
set_dont_use [get_lib_cells {*/HB3xp67_* */HB4xp67_*}]
global_route -start_incremental
repair_timing -hold -hold_margin [env_or HOLD_MARGIN_PS 6] -max_buffer_percent 30 {*}[env_or ROUTE_HOLD_OPTIONS ""]
puts "global route, hold repaired: [timing_summary]"
set pads [pad_hold 20 [env_or HOLD_MARGIN_PS 6] 6]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_hold.rpt
global_connect
estimate_parasitics -global_routing
set global_summary [timing_summary]
puts "global route, $pads hold pads: $global_summary"
