include = "signoff/vdb_top.limits.toml"
name = "vdb_top-$revision"
design = "designs/vdb_top_$revision.json"
patience = 3

[vars]
revision = "base"

[files]
synth = "build/vdb_top/$revision/synth.v"
odb = "build/vdb_top/$revision/final.odb"
gds = "build/vdb_top/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdb_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "vdb_line_bank"
lef = "build/vdb_line_bank/base/abstract/vdb_line_bank.lef"
gds = "build/vdb_line_bank/base/final.gds"
lib = { slow = "build/vdb_line_bank/base/abstract/vdb_line_bank_slow.lib", fast = "build/vdb_line_bank/base/abstract/vdb_line_bank_fast.lib", typical = "build/vdb_line_bank/base/abstract/vdb_line_bank_typical.lib" }

[[macro]]
name = "vdb_miss_tracker"
lef = "build/vdb_miss_tracker/$revision/abstract/vdb_miss_tracker.lef"
gds = "build/vdb_miss_tracker/$revision/final.gds"
lib = { slow = "build/vdb_miss_tracker/$revision/abstract/vdb_miss_tracker_slow.lib", fast = "build/vdb_miss_tracker/$revision/abstract/vdb_miss_tracker_fast.lib", typical = "build/vdb_miss_tracker/$revision/abstract/vdb_miss_tracker_typical.lib" }

[[allow]]
what = "unread_input"
names = [
    "haddr[0]",
    "haddr[1]",
    "htrans[0]",
    "hwdata[11]",
    "hwdata[12]",
    "hwdata[13]",
    "hwdata[14]",
    "hwdata[15]",
    "hwdata[16]",
    "hwdata[17]",
    "hwdata[18]",
    "hwdata[19]",
    "hwdata[20]",
    "hwdata[21]",
    "hwdata[22]",
    "hwdata[23]",
    "hwdata[24]",
    "hwdata[25]",
    "hwdata[26]",
    "hwdata[27]",
    "hwdata[28]",
    "hwdata[29]",
    "hwdata[30]",
    "hwdata[31]",
    "lane_req_address[0]",
    "lane_req_address[1]",
    "lane_req_address[2]",
    "lane_req_address[40]",
    "lane_req_address[41]",
    "lane_req_address[42]",
    "lane_req_address[80]",
    "lane_req_address[81]",
    "lane_req_address[82]",
    "lane_req_address[120]",
    "lane_req_address[121]",
    "lane_req_address[122]",
]
reason = "the interface leaves these bits unused: registers are 32-bit words at word-aligned addresses, so haddr[1:0] is not decoded; the subordinate treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] is read; the widest writable field of the base revision is QUOTA[10:0], so hwdata[31:11] is never stored (the prefetch revision stores up to the 24-bit STRIDE); an element's address bits [2:0] are ignored, since every access is a whole aligned 64-bit element (interface document, Registers and Lane port)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[coverage.exclude]]
module = "vdb_miss_tracker"
text = ["else if (!fill_expired)"]
reason = "a fill that has waited out its patience is written in that cycle (fill_write_now), so its wait count is never held at the limit"

[[crossing]]
scheme = "synchroniser"
from = ["access_request", "access_acknowledge"]
reason = "register access handshake: the request into core_clk and the acknowledge back into fabric_clk, each through two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_synchronizer.first_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["fabric_reset_synchronizer.first_stage"]
modes = ["func"]
reason = "fabric reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write", "access_data"]
reason = "held in fabric_clk registers from the request's rise until the acknowledge returns; core_clk uses them only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["access_read_data", "access_refused"]
reason = "held in core_clk registers from the acknowledge's rise until the request falls; fabric_clk takes them only after the synchronized acknowledge rises"
