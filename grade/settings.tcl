# CLOCK TREE
# The SRAM feed buffers stand halfway to their branch buffers, so that the
# feeds of one trunk no longer stack on its driver, where they made the
# block's worst supply drop.
set sram_feed_share 0.5

# Key FIFOs as deep as the records spread the port FIFOs' core_clk
# registers over the left third of the core, and with BUFx8 among its cells
# the tree builder gave core_clk a tenth level (latency 291 to 304 ps in
# its own estimate, 271 to 285 before). The latest register then stood at
# 369 ps at SS, over the 350 ps limit. Without BUFx8 the tree has nine
# levels again.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# A tree net that gains SRAM feeds keeps the driver sized for its own loads
# unless resized. On that layout a BUFx8 drove three feeds, one 72 um away,
# and the registers behind it arrived 42 ps after its input.
set sram_trunk_buffer BUFx16f_ASAP7_75t_SL

# On the first layout with the reset stretches mended, six of the fourteen
# SRAM feeds took the same third-level net, which already drove seven tree
# buffers over 110 by 90 um. Its far loads saw slews of 93 to 101 ps at SS,
# and the registers behind the tree buffer 60 um from its driver (the walk
# control's channel keys and four rule-word clock gates) arrived at
# 350.8 ps, over the 350 ps limit. A net takes two feeds while another net
# two or three levels above the SRAM's leaf has room.
set sram_feeds_per_trunk 2

# The trunk nets from the root to the fourth level ran 10 to 26 ps of wire
# delay each at SS, with slews up to 87 ps at the next buffer.
set clock_trunk_rule {-width *2 -spacing *2}

# The latest registers were those of the rule-word clock gates in the
# register block, each gate driving 32 flops spread over 76 um through two
# buffer levels: 348 to 360 ps at SS on layouts that differed only in
# hclk's delay buffers. The tree builder may copy the gates next to their
# flops, and then the latest register reads 346 ps.
set clock_tree_options {-clone_clock_gates}

# The core_clk registers that exchange data with hclk lie in the register
# block, and the tree estimate with the trunk rule reads core_clk about
# 10 ps earlier than the routed wires give, hclk's short tree much less.
# Matched to core_clk's mean, hclk's boundary registers stood up to 38.9 ps
# before those of core_clk at TT, over the 30 ps limit. Set 20 ps later,
# they stood up to 34.6 ps after them at SS on the next layout, since the
# delay buffers slow more from TT to SS than the tree does. A delay buffer
# adds about 11 ps at TT, so hclk is set 8 ps after core_clk's mean, one
# buffer fewer than at 20 ps.
set hclk_offset 8.0

# HOLD REPAIR
# Port budgets are tightened by the gap between the flow's reference pin and
# each corner's mean arrival, so that hold repair keeps its margin at every
# corner as sign-off reads it.
set port_budget_guard 1

# The routing stage reads the constraints on global routes, not before them,
# so that each budget counts from a register at the mean on real wires. On
# layout D (run 13) the register chosen before any wire stood 10 ps after the
# mean on the extracted wires at FF, and sign-off read -1.9 ps of hold on
# scan_in[1] in shift where the flow read +8.6 ps.
set budgets_on_wires 1

# The data ports get their shift budgets on scan_clk in hold repair too. In
# the first trial layout, sign-off read -1.3 ps of hold at FF in shift from
# rxq_rxdv[0], where the flow, which timed that port on rxq_clk alone, read
# +9.2 ps.
set shift_hold_inputs {
    rx10_rxd* rx10_rxc* rxq_rxd* rxq_rxdv* rxq_rxer* m_axis_tready
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready
}
set shift_hold_outputs {
    m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid m_axis_tuser* m_axis_tdest*
    ahb_hrdata* ahb_hreadyout ahb_hresp pause_req*
}

# HOLD MARGIN
# On layout D, sign-off read hold on the SRAM write-data pins at FF up to
# 3.3 ps below the flow (its own extraction and a smaller reconvergence
# credit: +3.0 ps against +6.3 ps on channel_wdata[187] to wd_in[187]). To
# keep the aim of 5 ps at every corner as sign-off reads it, repair aims at
# 9 ps after the tree and on the extracted wires.
set hold_margin 9.0

# SETUP MARGIN
# On the first layout with spares the flow read setup up to 10.4 ps better
# than sign-off on the worst paths of hclk and core_clk at SS (a lockup
# latch into an SI pin, and m_axis_tready), and up to 16 ps worse on the
# others, so repair aims 12 ps past zero.
set setup_margin 12.0

# PORT BUFFERS
# On layout F setup repair took out the buffer of ahb_hwdata[9], and the
# port met an AO32 directly, which sign-off fails.
set port_buffer_cell BUFx2_ASAP7_75t_R

# SPARE OUTPUTS
# On layout H six free spare outputs in the crowded middle of the core had
# every M2 track over the pin taken, two of them by tie wiring. A keep-out
# of 0.1 um on one track over each output holds room for the via up and for
# another net's line end at the kit's end-to-end spacing.
set spare_output_keepout 0.05
