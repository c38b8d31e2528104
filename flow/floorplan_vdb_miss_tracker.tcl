set top_routing_layer M6
set macro_halo_x 2.16
set macro_halo_y 1.08

# The prefetch revision sets the size: 7,840 um2 of cells and taps after scan
# replacement (40 entries) at 52% give 15,080 um2, as a square of 2,274 sites
# by 455 rows. The base revision's 7,410 um2 then fill 49.1%.
set core_width 122.796
set core_height 122.85
set margin 1.08
initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
