include = "signoff/navsari_msa.limits.toml"
design = "designs/navsari_msa.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "msa_station"
lef = "build/msa_station_views/msa_station.lef"
gds = "build/msa_station/6_final.gds"
lib = { slow = "build/msa_station_views/msa_station_slow.lib", typical = "build/msa_station_views/msa_station_typ.lib", fast = "build/msa_station_views/msa_station_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells IDLE and BUSY from NONSEQ and SEQ by htrans[1] alone and takes no burst"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "the AHB handshake: the fabric side raises request and the core side answers with acknowledge, each through a two-flop synchroniser in the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_fab.stage1", "u_core_reset_fab.stage2"]
modes = ["func"]
reason = "the core reset is asserted at once and released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage1", "u_fab_reset.stage2", "u_fab_reset_core.stage1", "u_fab_reset_core.stage2"]
modes = ["func"]
reason = "the fabric reset is asserted at once and released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "qualified"
from = ["hold_addr", "hold_write", "hold_wdata"]
reason = "the fabric side holds address, direction and write data from request to acknowledge, and the core side loads them only once its synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["response_error", "response_rdata"]
reason = "the core side holds the response while acknowledge is high, and the fabric side takes it only once its synchronised acknowledge is high"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_station*.core_rst_n"]
reason = "each station takes the raw core reset into its own two-flop synchroniser, which the station's own sign-off lists and checks"

[[crossing]]
scheme = "other"
from = ["u_station*.cfg_rdata", "u_station*.sum_data"]
reason = "station outputs launched by core_clk inside the station, as its timing view gives them, and timed at the top as core_clk paths"

[files]
synth = "build/navsari_msa/1_synth.v"
odb = "build/navsari_msa/6_final.odb"
gds = "build/navsari_msa/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/navsari_msa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/navsari_msa.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, through the stations and the top's own segments"

# Chain ends in functional mode keep the figures of their neighbours: the station links for the
# core chains, AHB-Lite for the fabric chain
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
