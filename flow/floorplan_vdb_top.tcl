set top_routing_layer M7
set macro_halo_x 2.16
set macro_halo_y 1.08

# The partitions stand in one row, west to east, under the north strip.
set row {u_line_bank_0 u_line_bank_1 u_miss_tracker u_line_bank_2 u_line_bank_3}
set west_column 21.6
# Channels of 10.8 um (8.64 um before the line banks were reshaped) bring
# the top to about 1.95:1 rather than 1.92:1, which leaves the ratio room
# above its 1.9 floor should the strip grow by a few microns.
set channel 10.8
# At 81 um the strip gave about 3,900 horizontal tracks after straps and
# the routing adjustment, and the placed top had 3,700 nets crossing its
# middle. Global routing overflowed, so the strip is sized for two thirds use.
set strip 124.2
set south 8.64
set east 8.64
set margin 1.08

set partition_width 0.0
set partition_height 0.0
foreach name $row {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "$name is missing or is not a hardened block"
    }
    set master [$inst getMaster]
    set partition_width [expr {$partition_width + [$master getWidth] / double($units)}]
    set partition_height [expr {max($partition_height, [$master getHeight] / double($units))}]
}

# The width is the row's sum with its four channels, the height the strip,
# the row and a south margin, each rounded up to the placement grid.
proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
set core_width [round_up [expr {$west_column + $partition_width + 4 * $channel + $east}] 0.432]
set core_height [round_up [expr {$south + $partition_height + $strip}] 0.27]
initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# North edges in line, so that every partition's pins face the strip.
# Origins are on a multiple of 0.432 um, where the M3, M5 and site grids meet.
set row_top [expr {$margin + $core_height - $strip}]
set x [expr {$margin + $west_column}]
foreach name $row {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    set x [round_up $x 0.432]
    set y [expr {floor(($row_top - $height) / 0.27 + 1e-6) * 0.27}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [expr {$x + $width + $channel}]
}

# The top's cells stay in the strip. Below it, the channels, the west column
# and the margins are open only vertically, so a repair buffer placed there
# joins its neighbours across a partition, where the top has no horizontal
# layer. The rows there are removed before the taps go in.
# The partitions' pins face the strip along its south edge, and the placed
# top stacked its cells there at up to 78% of a 20 x 5 um bin, while the strip
# 10 um further north stood under 10%. The global route then overflowed by
# 830 units right there, above the lookup pins of u_line_bank_2, where the
# wires from the pins below meet those that run along the edge to the far
# banks. The rows of a band along that edge go too, so that the wires leave
# the pins before they meet the cells' own. With a band of 5.4 um, the first
# 4.6 um of rows above it held 7% of the placed cell area and 35% of the
# router's markers after two iterations, so the band is now 10.8 um.
set pin_band 10.8
set strip_floor [expr {round($row_top * $units)}]
set band_top [expr {round(($row_top + $pin_band) * $units)}]
foreach site_row [$block getRows] {
    if {[[$site_row getBBox] yMax] <= $band_top} {
        odb::dbRow_destroy $site_row
    }
}
