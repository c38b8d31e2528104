include = "signoff/vdb_line_bank.limits.toml"
design = "designs/vdb_line_bank.json"

[files]
synth = "build/vdb_line_bank/base/synth.v"
odb = "build/vdb_line_bank/base/final.odb"
gds = "build/vdb_line_bank/base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdb_line_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdb_line_bank.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[timing.port]]
name = "lookup_*"
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "element_data*"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "element_*"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "fill_data*"
input_ns = [0.0, 0.42]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "victim_*"
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "allocate_*"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "tag_write_*"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "bank_id*"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "read_*"
output_ns = [0.0, 0.3]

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
