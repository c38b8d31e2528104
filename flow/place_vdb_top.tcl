# Global placement of the top: flow/place.tcl with the placer stopped at
# overflow 0.19 instead of the placer's 0.1.
#
# With the partitions' final views, both revisions reached the same state:
# the routability iterations ended, the second timing-driven iteration ran at
# overflow 0.195, and the wirelength stood near 1.78 m. From there the base
# revision went on to overflow 0.094, and its last 45 iterations took the
# wirelength from 1.78 m to 3.39 m. Its cells, about 10% of the strip's
# area, were spread evenly over the whole strip, and placement ended at
# -175.6 ps (TNS -54.1 ns), its worst path passing about 30 wire buffers.
# The prefetch revision diverged at the same point, reverted to its snapshot
# at overflow 0.194, and placed compactly at +21.9 ps. Detailed placement
# legalizes a placement at that overflow without trouble in a strip this
# empty.
#
# The option is added here, not in flow/place.tcl, so that the partitions'
# placement stages, whose results are final, keep their inputs.
rename global_placement place_global_placement
proc global_placement {args} {
    place_global_placement {*}$args -overflow 0.19
}
source [file join [file dirname [info script]] place.tcl]
