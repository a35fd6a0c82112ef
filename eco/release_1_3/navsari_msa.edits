# TRIG_OPTIONS
# OWN_MASK_ONLY is spare flop 0 of island s01, on the core clock leaf that the island was placed on.
# It holds its value through the island's multiplexer unless a write reaches index 0x0A. The index
# decode ANDs two existing partial decodes: index[5:4] = 0 with index[1:0] = 2 (a NAND), and
# index[3:2] = 2 (a NOR2B, inverted here). The write strobe is the configuration clock gate's
# enable, which is the register write or the reset; in reset the flop is held by its own reset.
use spare_s01_flop_0
use spare_s01_mux2_0
use spare_s01_nand2_0
use spare_s01_nor2_0
use spare_s01_inv_0
new_net u_top_regs.own_mask_only
new_net fix_index_32_n
new_net fix_index_0a
new_net fix_write_0a_n
new_net fix_own_next
connect spare_s01_flop_0/Q u_top_regs.own_mask_only
connect spare_s01_inv_0/A _01836_
connect spare_s01_inv_0/Y fix_index_32_n
connect spare_s01_nor2_0/A _01691_
connect spare_s01_nor2_0/B fix_index_32_n
connect spare_s01_nor2_0/Y fix_index_0a
connect spare_s01_nand2_0/A fix_index_0a
connect spare_s01_nand2_0/B u_top_regs.config_enable
connect spare_s01_nand2_0/Y fix_write_0a_n
connect spare_s01_mux2_0/S fix_write_0a_n
connect spare_s01_mux2_0/A1 u_top_regs.own_mask_only
connect spare_s01_mux2_0/A0 net5024
connect spare_s01_mux2_0/X fix_own_next
connect spare_s01_flop_0/D fix_own_next

# RESET AND SCAN
# The core reset from the buffer beside missing_words[0], and scan enable from a branch with room
# for a load. The flop joins a chain ahead of pacing_set[1], which shares its clock leaf.
connect spare_s01_flop_0/RESET_B net4637
connect spare_s01_flop_0/SCE net6597
connect spare_s01_flop_0/SCD built_bx[0]$_DFF_P_/Q
disconnect pacing_set[1]$_DFF_PN0_/SCD
connect pacing_set[1]$_DFF_PN0_/SCD u_top_regs.own_mask_only

# READ BACK AND ID
# Bit 0 of the read data is a NAND4 whose last input carries the ID's term for index 0. That input
# now takes the term with the index-0 decode folded out (an XOR with the inverted decode, since the
# two never meet) and the flop's term for index 0x0A, in an AND-OR-invert. Bit 1's last input is
# gated by the inverted index-0 decode, so index 0 reads 1 there.
use spare_s07_xor2_0
use spare_s07_aoi21_0
use spare_s07_mux2_0 A1 S
new_net fix_read_id0
new_net fix_read_bit0
new_net fix_read_bit1
connect spare_s07_xor2_0/A _00766_
connect spare_s07_xor2_0/B _00679_
connect spare_s07_xor2_0/X fix_read_id0
connect spare_s07_aoi21_0/A1 fix_index_0a
connect spare_s07_aoi21_0/A2 u_top_regs.own_mask_only
connect spare_s07_aoi21_0/B1 fix_read_id0
connect spare_s07_aoi21_0/Y fix_read_bit0
disconnect _15019_/D
connect _15019_/D fix_read_bit0
disconnect _15009_/D
connect spare_s07_mux2_0/A1 _00757_
connect spare_s07_mux2_0/S _00679_
connect spare_s07_mux2_0/X fix_read_bit1
connect _15009_/D fix_read_bit1

# OLDER-MASK SEARCH
# Each of the two older crossings has one select factor that reaches all 32 mask bits and nothing
# else. Each passes a multiplexer whose other input stays tied low: T-1's that of island s10 and
# T-2's that of s04 below it. The flop reaches both through buffer 0 of s01. An inverter and a NOR2
# of s10 served T-1 as well, but the freed NOR2 moved the route of its tie net onto a spare NAND2's
# input that a kept wire covers.
use spare_s01_buf_0
use spare_s10_mux2_0 A0 S
use spare_s04_mux2_0 A0 S
new_net fix_own_far
new_net fix_history0_select
new_net fix_history1_select
connect spare_s01_buf_0/A u_top_regs.own_mask_only
connect spare_s01_buf_0/X fix_own_far
connect spare_s10_mux2_0/A0 _03691_
connect spare_s10_mux2_0/S fix_own_far
connect spare_s10_mux2_0/X fix_history0_select
disconnect place4069/A
connect place4069/A fix_history0_select
connect spare_s04_mux2_0/A0 _03761_
connect spare_s04_mux2_0/S fix_own_far
connect spare_s04_mux2_0/X fix_history1_select
disconnect place4045/A
connect place4045/A fix_history1_select

# RESPONSE DECODE
# Index 0x0A joins the top's range: the range term's OR of index[2] and index[1] takes index[1]
# AND index[0] in place of index[1]. The AND is the inverse of an existing NAND of the two bits,
# made by an inverter of island s06, the nearest to the decode beside the AHB-Lite slave.
use spare_s06_inv_0
new_net fix_index_pair
connect spare_s06_inv_0/A _07429_
connect spare_s06_inv_0/Y fix_index_pair
disconnect _12602_/A2
connect _12602_/A2 fix_index_pair
