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

# Station budgets, revised once from flat timing of both levels with extracted parasitics (run r11):
# the worst arrival over the four instances at the slow and fast corners, widened by 0.25 ns on the
# late side and 0.15 ns on the early side. The specification's Port budgets section derives them.
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [-0.3, 3.4]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["xs_*"]
modes = ["func", "shift"]
input_ns = [0.15, 3.3]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [-0.2, 2.2]
output_ns = [0.05, 3.3]

[[timing.port]]
name = ["lnk_*"]
modes = ["func", "shift"]
output_ns = [-0.1, 2.15]

[[timing.port]]
name = ["sum_*"]
modes = ["func", "shift"]
output_ns = [-0.2, 0.75]

# A scan_out leaves a lockup latch half a period after the edge, and the next station's scan_in takes it
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.15, 5.75]
output_ns = [-0.3, 0.45]

# In shift the tester drives and samples the top's link ports 10 ns after the shift clock edge
[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [-0.3, 10.7]
output_ns = [0.0, 10.2]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.15, 22.0]
output_ns = [-0.3, 3.7]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
