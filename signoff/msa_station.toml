include = "signoff/msa_station.limits.toml"
design = "designs/msa_station.json"

[files]
synth = "build/msa_station/1_synth.v"
odb = "build/msa_station/6_final.odb"
gds = "build/msa_station/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msa_station.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msa_station.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and end in lockup latches that drive scan_out"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch that holds scan_out for half a period, so that the next segment at the top may be clocked later"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no station register is wider than 28 bits, and the bus is 32 bits wide by the interface"

[[allow]]
what = "constant_output"
names = ["sum_data[9]", "sum_data[33]"]
reason = "each entry's count field is three bits wide, and a window of three crossings never sets its top bit"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no station register is wider than 16 bits, and the bus is 32 bits wide by the interface"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted at once and released through the two-stage reset synchroniser"

# Station budgets, first set: the top's figures plus its buffer and wire, widened by the
# arrival spread over the four placed instances
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [-0.4, 3.4]
output_ns = [-0.4, 3.4]

[[timing.port]]
name = ["xs_*", "cfg_*"]
modes = ["func"]
input_ns = [-0.4, 4.5]
output_ns = [-0.4, 4.0]

[[timing.port]]
name = ["lnk_*", "sum_*"]
modes = ["func"]
output_ns = [-0.4, 4.0]

# A scan_out leaves a lockup latch half a period after the edge, so its budget is the rest
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.4, 4.5]
output_ns = [-0.4, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
