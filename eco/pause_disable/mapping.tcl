# CHANGED REGISTERS
# Register and its next-state net in release 1.2.
set registers {
    {u_frame_buffer.u_buffer_mgr.pause_req\[0\]$_DFFE_PP_} u_frame_buffer.u_buffer_mgr._19692_
    {u_frame_buffer.u_buffer_mgr.pause_req\[1\]$_DFFE_PP_} u_frame_buffer.u_buffer_mgr._17035_
    {u_frame_buffer.u_buffer_mgr.pause_req\[2\]$_DFFE_PP_} u_frame_buffer.u_buffer_mgr._19188_
    {u_frame_buffer.u_buffer_mgr.pause_req\[3\]$_DFFE_PP_} u_frame_buffer.u_buffer_mgr._19693_
    {u_frame_buffer.u_buffer_mgr.pause_req\[4\]$_DFFE_PP_} u_frame_buffer.u_buffer_mgr._21009_
    {u_regs.stage_words\[0\]\[0\]$_DFFE_PP_} eco_949053_Y
    {u_regs.stage_words\[0\]\[1\]$_DFFE_PP_} eco_948998_Y
}

# MOVED PINS
# Pins of release 1.2's cells that leave their net for one of the fix. Each
# PAUSE register's next state is the product of the run term
# (u_frame_buffer.u_buffer_mgr._09508_, rst_n and ready_q, which net2528
# carries inverted) and a hold-or-set term. Every pin that takes the run
# term for port p moves to fix_run<p>, the run term and port_enable[p], so
# the request is low while the port is disabled and the late free-count
# paths keep their gates. The ID bits change at their D pins.
set moved_pins {
    u_frame_buffer.u_buffer_mgr._35773_ A1 fix_run0
    u_frame_buffer.u_buffer_mgr._35773_ B1 fix_run0
    u_frame_buffer.u_buffer_mgr._33137_ B1 fix_run1
    u_frame_buffer.u_buffer_mgr._33135_ C fix_run1_n
    u_frame_buffer.u_buffer_mgr._35273_ A1 fix_run2
    u_frame_buffer.u_buffer_mgr._35273_ B1 fix_run2
    u_frame_buffer.u_buffer_mgr._35774_ A1 fix_run3
    u_frame_buffer.u_buffer_mgr._35774_ B1 fix_run3
    u_frame_buffer.u_buffer_mgr._35775_ B fix_run4
    u_frame_buffer.u_buffer_mgr._37085_ B1 fix_run4
    {u_regs.stage_words\[0\]\[0\]$_DFFE_PP_} D fix_id_bit0_next
    {u_regs.stage_words\[0\]\[1\]$_DFFE_PP_} D fix_id_bit1_next
}

# TAPPED NETS
# Nets of release 1.2 that gain a branch to spare inputs, and what they
# carry. A register's QN holds the inverse of its value.
set tapped_nets {
    _00097_ "port_enable[0] inverted, QN of its register"
    _00098_ "port_enable[1] inverted, QN of its register"
    _00099_ "port_enable[2] inverted, QN of its register"
    net39 "port_enable[3] inverted, buffered QN of its register"
    _00101_ "port_enable[4] inverted, QN of its register"
    net2528 "run term inverted"
    eco_948869_Y "access_addr[6] and access_write both low"
    eco_948763_Y "access_addr[3:2] zero"
    u_regs._01972_ "access_addr[4] inverted, QN of its register"
    u_regs._01973_ "access_addr[5] inverted, QN of its register"
    net21498 "access_valid inverted, buffered QN of its register"
    eco_949053_Y "old next state of ID bit 0"
    eco_948998_Y "old next state of ID bit 1"
}

# SPARE PINS
# Instance, pin and net; a net that release 1.2 lacks is new. An AOI22 or
# OAI22 with its inputs in pairs on two nets serves as a NAND or a NOR. A
# read of word 0 (access_valid high, access_write low and access_addr[6:2]
# zero) makes fix_id_read_n low, which clears bit 0 and sets bit 1 of the
# staged read word. Groups: g33 for the run terms of ports 0, 1 and 4 and
# ID bit 0, g26 for those of ports 2 and 3, g35 for the word 0 read, g36 for
# ID bit 1.
set connections {
    spare_g33_nor2_0 A net2528
    spare_g33_nor2_0 B _00097_
    spare_g33_nor2_0 Y fix_run0
    spare_g33_nor2_1 A net2528
    spare_g33_nor2_1 B _00098_
    spare_g33_nor2_1 Y fix_run1
    spare_g33_inv_0 A fix_run1
    spare_g33_inv_0 Y fix_run1_n
    spare_g33_oai22_1 A1 net2528
    spare_g33_oai22_1 A2 fix_enable4_n
    spare_g33_oai22_1 B1 net2528
    spare_g33_oai22_1 B2 fix_enable4_n
    spare_g33_oai22_1 Y fix_run4

    spare_g26_inv_0 A u_frame_buffer.u_buffer_mgr._09508_
    spare_g26_inv_0 Y fix_run_n
    spare_g26_nor2_0 A fix_run_n
    spare_g26_nor2_0 B _00099_
    spare_g26_nor2_0 Y fix_run2
    spare_g26_nor2_1 A fix_run_n
    spare_g26_nor2_1 B net39
    spare_g26_nor2_1 Y fix_run3

    spare_g35_nand2_0 A eco_948869_Y
    spare_g35_nand2_0 B eco_948763_Y
    spare_g35_nand2_0 Y fix_id_term0
    spare_g35_nand2_1 A u_regs._01972_
    spare_g35_nand2_1 B u_regs._01973_
    spare_g35_nand2_1 Y fix_id_term1
    spare_g35_oai22_1 A1 fix_id_term0
    spare_g35_oai22_1 A2 fix_id_term1
    spare_g35_oai22_1 B1 fix_id_term0
    spare_g35_oai22_1 B2 fix_id_term1
    spare_g35_oai22_1 Y fix_id_select
    spare_g35_inv_0 A net21498
    spare_g35_inv_0 Y fix_id_valid
    spare_g35_oai22_0 A1 fix_id_select
    spare_g35_oai22_0 A2 fix_id_select
    spare_g35_oai22_0 B1 fix_id_valid
    spare_g35_oai22_0 B2 fix_id_valid
    spare_g35_oai22_0 Y fix_id_read_n_local
    spare_g35_bufx8_0 A fix_id_read_n_local
    spare_g35_bufx8_0 Y fix_id_read_n
    spare_g35_bufx2_0 A _00101_
    spare_g35_bufx2_0 Y fix_enable4_n

    spare_g33_nand2_0 A eco_949053_Y
    spare_g33_nand2_0 B fix_id_read_n
    spare_g33_nand2_0 Y fix_id_bit0_n
    spare_g33_inv_1 A fix_id_bit0_n
    spare_g33_inv_1 Y fix_id_bit0_next

    spare_g36_inv_0 A eco_948998_Y
    spare_g36_inv_0 Y fix_id_bit1_n
    spare_g36_nand2_0 A fix_id_bit1_n
    spare_g36_nand2_0 B fix_id_read_n
    spare_g36_nand2_0 Y fix_id_bit1_next
}
