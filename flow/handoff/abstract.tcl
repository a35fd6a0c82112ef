# Every layer the block uses is closed to the level above, as for the station's own abstract, so that
# chip wiring keeps to the margins. The supply straps stay pins.
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
