# The extraction of one ECO round's database, in a session of its own that writes no database: the
# extraction rewrites each wire in its own order without the router's minimum-area patches
# (flow/common/eco.tcl)
source flow/common/load.tcl
load_stage $::env(ECO_IN)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
