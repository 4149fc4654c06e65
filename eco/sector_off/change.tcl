# Sector switch-off (CONTROL.SECTOR_OFF) and ID revision 0x02 on the release 1.2 top
#
# Each gate names its spare group. The register port lies beside group north_2,
# whose buffer and inverters are the only strong drivers within reach of its
# weak nets (the read select, write data 12 and 13, read data 12), so north_2
# keeps the read-back of bits 12, 13 and 15 and relays those nets. The other
# CONTROL bits sit where their sector's valid is gated: bit 14 at north_3
# beside its sector's wire, bits 12, 13 and 15 in north_0 and north_1 beside
# the merger. A net between groups leaves on a buf_4 or an inv_2.

# register port
# The write mux of MIN_LAYERS[0] gives the CONTROL write strobe and its
# complement, and the read mux of MIN_LAYERS[1] the CONTROL read select.
set min_layers_0 [eco_inst {u_registers.min_layers[0]$*}]
set min_layers_1 [eco_inst {u_registers.min_layers[1]$*}]
set write_mux [eco_logic_driver [eco_pin_net $min_layers_0 D]]
if {[eco_kind $write_mux] ne "a22o" || [eco_pin_net $write_mux A2] ne [eco_pin_net $min_layers_0 Q]} {
  eco_fail "MIN_LAYERS\[0\] has no a22o write mux"
}
set control_hold [eco_pin_net $write_mux A1]
set control_write [eco_pin_net $write_mux B1]
set reset [eco_pin_net [eco_inst {u_registers.enable$*}] RESET_B]

set read_data_8 [eco_inst {u_registers.reg_rdata[8]$*}]
set read_data_9 [eco_inst {u_registers.reg_rdata[9]$*}]
set read_term_9 [eco_trace $read_data_9 D {nand4 B a221oi C1 a22o {}}]
if {[eco_pin_net $read_term_9 B2] ne [eco_pin_net $min_layers_1 Q]} {
  eco_fail "[$read_term_9 getName] does not read MIN_LAYERS\[1\]"
}
set control_read [eco_pin_net $read_term_9 B1]
foreach bit {12 13 14 15} {
  set read_data($bit) [eco_inst "u_registers.reg_rdata\[$bit\]\$*"]
  set read_value($bit) [eco_pin_net $read_data($bit) D]
  set write_data($bit) [eco_port_input "reg_wdata\[$bit\]"]
}

# ID: bit 8 reads 0 and bit 9 reads 1, without a spare
# Bit 8's term passes an o21ai that ORs in the ID select, bit 9's an a22o
# that does not. The two terms' inputs (MIN_LAYERS and CROSSINGS bits 8 and
# 9) swap between the term cells, and so do the cells' destinations, so the
# ID select moves from bit 8 to bit 9.
set id_term [eco_trace $read_data_8 D {nand4 A a221oi C1 o21ai B1 a22oi {}}]
set sink_8 [eco_trace $read_data_8 D {nand4 A a221oi {}}]
set sink_9 [eco_trace $read_data_9 D {nand4 B a221oi {}}]
if {[eco_pin_net $id_term A2] ne $control_read || [eco_pin_net $id_term B2] ne [eco_pin_net $read_term_9 A1]} {
  eco_fail "[$id_term getName] and [$read_term_9 getName] do not share their selects"
}
set min_layers_0_read [eco_pin_net $id_term A1]
set crossings_8 [eco_pin_net $id_term B1]
set min_layers_1_read [eco_pin_net $read_term_9 B2]
set crossings_9 [eco_pin_net $read_term_9 A2]
set id_path [eco_pin_net $sink_8 C1]
set plain_path [eco_pin_net $sink_9 C1]
eco_connect $id_term A1 $min_layers_1_read
eco_connect $id_term B1 $crossings_9
eco_connect $read_term_9 B2 $min_layers_0_read
eco_connect $read_term_9 A2 $crossings_8
eco_connect $sink_8 C1 $plain_path
eco_connect $sink_9 C1 $id_path

# candidate valids: the merger's input net of sectors 0, 1 and 3, and sector
# 2's net into the inverter that starts its run west
proc merger_input {sector} {
  set stages [eco_chain [eco_pin_net [eco_inst u_sector$sector] cand_valid] {u_merger.*}]
  return [lindex $stages end]
}
proc stage_near {sector group} {
  set best {}
  lassign [eco_anchor [eco_group_cells $group]] x y
  foreach stage [lrange [eco_chain [eco_pin_net [eco_inst u_sector$sector] cand_valid] {u_merger.*}] 0 end-1] {
    lassign $stage cells net inverted
    lassign [eco_anchor $cells] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {!$inverted && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $stage $distance]
    }
  }
  return [lindex $best 0]
}

# CONTROL bits 15:12 and their sectors' gates
# Bit 12 (sector 0) is stored in north_2 beside its write data and read-back,
# and its complement runs west to sector 0's gate. Bits 13 and 15 (sectors 1
# and 3) are stored beside the merger, in north_0 and north_1, with their
# sectors' gates; bit 13's write data and strobe reach north_0 through relays
# in north_2 and north_1, and bit 15's write mux stands in north_3, whose
# buffer drives its result west. Bit 14 (sector 2) is stored in north_3 beside
# the inverter that starts its sector's run west.
foreach bit {12 13 14 15} {
  set off($bit) [eco_net eco_sector_off_$bit]
  set next($bit) [eco_net eco_sector_off_next_$bit]
}
set cv(0) [merger_input 0]
set cv(1) [merger_input 1]
set cv(3) [merger_input 3]
set cv(2) [stage_near 2 north_3]

# north_2: bit 12, the read-back of 12, 13 and 15, and the relays
eco_gate eco_sector_off_12 dfrtp_1 Q [list D $next(12) RESET_B $reset] north_2
eco_gate eco_sector_off_next_12 mux2_1 X [list A0 $off(12) A1 $write_data(12) S $control_write] north_2
eco_gate eco_read_data_12 a22o_1 X [list A1 $control_read A2 $off(12) B1 $read_value(12) B2 hi] north_2
eco_connect $read_data(12) D [eco_net eco_read_data_12]
eco_gate eco_read_data_13_t o21ai_1 Y [list A1 lo A2 $control_read B1 [eco_net eco_sector_off_13_east]] north_2
eco_gate eco_read_value_13_n nor2_1 Y [list A $read_value(13) B $read_value(13)] north_2
eco_gate eco_read_data_13 nand2_1 Y [list A [eco_net eco_read_value_13_n] B [eco_net eco_read_data_13_t]] north_2
eco_connect $read_data(13) D [eco_net eco_read_data_13]
eco_gate eco_read_data_15_n a21oi_1 Y [list A1 $control_read A2 [eco_net eco_sector_off_15_east] B1 $read_value(15)] north_2
eco_gate eco_read_data_15 xor2_1 X [list A [eco_net eco_read_data_15_n] B hi] north_2
eco_connect $read_data(15) D [eco_net eco_read_data_15]
eco_gate eco_sector_off_12_n inv_2 Y [list A $off(12)] north_2
eco_gate eco_write_data_13_n inv_2 Y [list A $write_data(13)] north_2
eco_gate eco_control_read_east buf_4 X [list A $control_read] north_2

# north_1: bit 15 and sector 3's gate, sector 0's gate, relays to north_0
eco_gate eco_sector_off_15 dfrtp_1 Q [list D [eco_net eco_sector_off_next_15_west] RESET_B $reset] north_1
eco_gate eco_sector_off_15_east buf_4 X [list A $off(15)] north_1
lassign $cv(3) loads valid
eco_move_loads $valid [eco_net eco_cand_valid_3] {u_merger.*}
eco_gate eco_cand_valid_3 mux2_1 X [list A0 $valid A1 lo S $off(15)] north_1
lassign $cv(0) loads valid
eco_move_loads $valid [eco_net eco_cand_valid_0] {u_merger.*}
eco_gate eco_cand_valid_0 a22o_1 X [list A1 $valid A2 [eco_net eco_sector_off_12_n] B1 lo B2 lo] north_1
eco_gate eco_write_data_13 inv_2 Y [list A [eco_net eco_write_data_13_n]] north_1
eco_gate eco_control_write_west inv_2 Y [list A $control_hold] north_1

# north_0: bit 13 and sector 1's gate
eco_gate eco_sector_off_13 dfrtp_1 Q [list D $next(13) RESET_B $reset] north_0
eco_gate eco_sector_off_next_13 mux2_1 X \
  [list A0 $off(13) A1 [eco_net eco_write_data_13] S [eco_net eco_control_write_west]] north_0
eco_gate eco_sector_off_13_n inv_2 Y [list A $off(13)] north_0
lassign $cv(1) loads valid
eco_move_loads $valid [eco_net eco_cand_valid_1] {u_merger.*}
eco_gate eco_cand_valid_1 a22o_1 X [list A1 $valid A2 [eco_net eco_sector_off_13_n] B1 lo B2 lo] north_0
eco_gate eco_sector_off_13_east buf_4 X [list A $off(13)] north_0

# north_3: bit 14 and sector 2's gate, the read-back of 14, bit 15's write mux
eco_gate eco_sector_off_14 dfrtp_1 Q [list D $next(14) RESET_B $reset] north_3
eco_gate eco_control_hold_east inv_2 Y [list A $control_write] north_3
eco_gate eco_sector_off_next_14 a22o_1 X \
  [list A1 [eco_net eco_control_hold_east] A2 $off(14) B1 $control_write B2 $write_data(14)] north_3
lassign $cv(2) cells valid
eco_gate eco_cand_valid_2 mux2_1 X [list A0 $valid A1 lo S $off(14)] north_3
eco_connect [lindex $cells 0] A [eco_net eco_cand_valid_2]
eco_gate eco_read_data_14_n a21oi_1 Y [list A1 [eco_net eco_control_read_east] A2 $off(14) B1 $read_value(14)] north_3
eco_gate eco_read_data_14 inv_2 Y [list A [eco_net eco_read_data_14_n]] north_3
eco_connect $read_data(14) D [eco_net eco_read_data_14]
eco_gate eco_write_data_15_t nand2_1 Y [list A $control_write B $write_data(15)] north_3
eco_gate eco_hold_15_t nand2_1 Y [list A [eco_net eco_control_hold_east] B [eco_net eco_sector_off_15_east]] north_3
eco_gate eco_sector_off_next_15 o21ai_1 Y \
  [list A1 lo A2 [eco_net eco_write_data_15_t] B1 [eco_net eco_hold_15_t]] north_3
eco_gate eco_sector_off_next_15_west buf_4 X [list A [eco_net eco_sector_off_next_15]] north_3
