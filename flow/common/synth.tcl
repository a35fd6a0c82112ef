yosys -import

set out $::env(STAGE_DIR)

# LIBRARIES
# Kit cells and the SRAM stay black boxes, so the RTL's own instances of them are kept as they are
foreach lib $::env(SLOW_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS {*}$::env(RTL_DEFINES) --top $::env(DESIGN) --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# GENERIC SYNTHESIS
synth -flatten -top $::env(DESIGN) -run :fine
synth -top $::env(DESIGN) -run fine:
chformal -remove
delete t:\$print
opt -purge

# FLOP NAMES
# Each flop takes the name of the register bit it drives, which keeps equivalence points readable
splitnets
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*

# MAPPING
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set cell_lib [lindex $::env(SLOW_LIBS) 0]
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

# The area script maps for delay with area recovery; on this kit the default script gave slower logic
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $constraints -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib
tee -o $out/reports/synth_stat_unbuffered.txt stat -liberty $cell_lib t:* t:sg13g2_buf_* %d

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
