include = "signoff/navsari_msa.limits.toml"
design = "designs/navsari_msa.json"

# The build folder, which the trial target can point elsewhere (-D build=FOLDER)
[vars]
build = "build"

# A late fix in the metal layers on the release database: no cell is added, removed or moved, and
# no wire moves but those of the nets that the fix changed
[files]
synth = "$build/navsari_msa/1_synth.v"
odb = "$build/navsari_msa_fix/6_final.odb"
gds = "$build/navsari_msa_fix/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/navsari_msa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/navsari_msa.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "msa_station"
lef = "$build/msa_station_views/msa_station.lef"
gds = "$build/msa_station/6_final.gds"
lib = { slow = "$build/msa_station_views/msa_station_slow.lib", typical = "$build/msa_station_views/msa_station_typ.lib", fast = "$build/msa_station_views/msa_station_fast.lib" }

# The fix routes on Metal2 to Metal4, so Metal5 with the clock trunk and everything above stay as
# released
[frozen]
start = "$build/navsari_msa/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
