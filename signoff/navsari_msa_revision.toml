include = "signoff/navsari_msa.limits.toml"
design = "designs/navsari_msa_revision_1.json"

# The build folder, which the trial target can point elsewhere (-D build=FOLDER)
[vars]
build = "build"

# Metal revision 1 on the release database: the late fix moves bit 0 of the revision code to its
# tie-high cell. The reference netlist is the revision-1 design resynthesised, which the layout
# does not use.
[files]
synth = "$build/navsari_msa_revision/synth/1_synth.v"
odb = "$build/navsari_msa_revision/6_final.odb"
gds = "$build/navsari_msa_revision/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "msa_station"
lef = "$build/msa_station_views/msa_station.lef"
gds = "$build/msa_station/6_final.gds"
lib = { slow = "$build/msa_station_views/msa_station_slow.lib", typical = "$build/msa_station_views/msa_station_typ.lib", fast = "$build/msa_station_views/msa_station_fast.lib" }

# A revision change routes on Metal2 and Metal3 alone, so everything from Via3 up stays as released
[frozen]
start = "$build/navsari_msa/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
