# Slew and load repaired again with a margin. On the routed layout of
# 10c5768 sign-off found 11 pins over the 320 ps slew limit that the global
# route's estimate had left under it, among them a NOR5xp2 on the worst input
# path that drove 9.0 fF at 453 ps and a scan chain's last flop driving its
# port buffer across the block. The hold cells are kept out of this repair,
# which had put two HB1xp67 in series on each of two nets of a pass_line
# path (-70.0 to -86.4 ps), and the setup repair that follows gets back what
# the new buffers cost.
global_route -start_incremental
set_dont_use {HB*}
repair_design -slew_margin [env_or ROUTE_SLEW_MARGIN 0] -cap_margin [env_or ROUTE_CAP_MARGIN 0]
unset_dont_use {HB*}
repair_timing -setup -setup_margin 5 -repair_tns [env_or ROUTE_REPAIR_TNS 100] \
    -max_passes [env_or ROUTE_MAX_PASSES 10] {*}[env_or ROUTE_REPAIR_OPTIONS ""]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_margin.rpt
global_connect
estimate_parasitics -global_routing
set global_summary [timing_summary]
puts "global route after the margin repair: $global_summary"
tee -quiet -file $build_dir/global_route_checks.txt {report_check_types -max_slew -max_capacitance -violators}
write_insertion_delay $build_dir/clock_insertion_route.txt
