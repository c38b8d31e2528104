# the second file holds what only one revision needs
include = ["signoff/vdb_miss_tracker.limits.toml", "signoff/vdb_miss_tracker_$revision.toml"]
name = "vdb_miss_tracker-$revision"
design = "designs/vdb_miss_tracker_$revision.json"

[files]
synth = "build/vdb_miss_tracker/$revision/synth.v"
odb = "build/vdb_miss_tracker/$revision/final.odb"
gds = "build/vdb_miss_tracker/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdb_miss_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdb_miss_tracker.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[vars]
revision = "base"

[[timing.port]]
name = "lookup_*"
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "prefetch_*"
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "bank*"
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "result_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "element_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "fill_write_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "victim_read_place*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "victim_read_line*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "victim_read_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "allocate_prefetch*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "allocate_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "fill_valid"
input_ns = [0.0, 0.17]

[[timing.port]]
name = "fill_id*"
input_ns = [0.0, 0.17]

[[timing.port]]
name = "fill_slot*"
input_ns = [0.0, 0.17]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "mem_request_*"
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pass_*"
input_ns = [0.0, 0.27]

[[timing.port]]
name = "writeback_sent*"
input_ns = [0.0, 0.27]

[[timing.port]]
name = "quiet"
input_ns = [0.0, 0.27]

[[timing.port]]
name = "stream_*"
input_ns = [0.0, 0.27]

[[timing.port]]
name = "release_*"
input_ns = [0.0, 0.27]

[[timing.port]]
name = "evict_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "response_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "event_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[coverage.exclude]]
module = "vdb_miss_tracker"
text = ["else if (!fill_expired)"]
reason = "a fill that has waited out its patience is written in that cycle (fill_write_now), so its wait count is never held at the limit"
