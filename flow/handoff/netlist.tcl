read_db $::env(HANDOFF_DB)

# PHYSICAL-ONLY CELLS
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]
      || [string match *decap* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "physical-only cells: $physical"

# NETLISTS
# The netlist with every cell carries the supply connections, since fill, decap and diode cells
# connect to nothing else
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
