# CLOCKS
# scan_mode and scan_en are left free, so that repair sees function and shift
# in one pass. The five functional clocks and scan_clk are all created on
# their ports and meet only in the root muxes (rxc_clock_mux), where both
# reach the same tree. hclk is core_clk divided by four, edges aligned.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name hclk -period 3555.6 [get_ports hclk]
create_clock -name rx10_clk -period 6400 [get_ports rx10_clk]
create_clock -name rxq_clk -period 8000 [get_ports rxq_clk]
create_clock -name ptp_clk -period 4000 [get_ports ptp_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 106.67 [get_clocks hclk]
set_clock_uncertainty -setup 192 [get_clocks rx10_clk]
set_clock_uncertainty -setup 240 [get_clocks rxq_clk]
set_clock_uncertainty -setup 120 [get_clocks ptp_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_clk and the functional clocks share every register only behind a root
# mux, and a mux passes one of them at a time, so no path runs between the two
# sets. Paths within each set stay timed, and shift hold between trees is
# repaired against scan_clk.
set_clock_groups -physically_exclusive -group {scan_clk} -group {core_clk hclk rx10_clk rxq_clk ptp_clk}

# scan_mode is static in either mode, so the root muxes, where it meets both
# clocks, get no inferred clock gating check.
set_disable_inferred_clock_gating [get_cells {u_*_clock_mux.u_cell}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only and serve every corner, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# 10G ingress
set rx10_inputs [get_ports {rx10_rxd* rx10_rxc*}]
set rx10_edge [at_mean_arrival rx10_clk]
set_input_delay {*}$rx10_edge -max 2900 $rx10_inputs
set_input_delay {*}$rx10_edge -min 0 $rx10_inputs

# 1G ingress
set rxq_inputs [get_ports {rxq_rxd* rxq_rxdv* rxq_rxer*}]
set rxq_edge [at_mean_arrival rxq_clk]
set_input_delay {*}$rxq_edge -max 3600 $rxq_inputs
set_input_delay {*}$rxq_edge -min 0 $rxq_inputs

# AXI4-Stream egress
set axis_inputs [get_ports m_axis_tready]
set axis_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid m_axis_tuser* m_axis_tdest*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 360 $axis_inputs
set_input_delay {*}$core_edge -min 0 $axis_inputs
set_output_delay {*}$core_edge -max 360 $axis_outputs
set_output_delay {*}$core_edge -min 0 $axis_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set hclk_edge [at_mean_arrival hclk]
set_input_delay {*}$hclk_edge -max 1800 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 1800 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# Test pins, timed in shift only. scan_mode is static in use, and the same
# budget keeps its paths to the reset gates and root muxes finite.
set test_inputs [get_ports {scan_mode scan_en scan_in*}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 $test_inputs
set_input_delay {*}$scan_edge -min 0 $test_inputs
set_output_delay {*}$scan_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# PAUSE REQUESTS
# pause_req are register levels that each MAC synchronizes, so they are
# bounded to one core period from the clock pin instead of given a budget.
# The zero output delay only ties them to core_clk, so that the checks of
# the flow see them as constrained.
set_output_delay -clock core_clk 0 [get_ports pause_req*]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports pause_req*]
set_false_path -hold -to [get_ports pause_req*]

# RESET INPUTS
# Each reset input is asynchronous and goes only to the first stage of its
# domain's reset synchronizer. The bound keeps that wire within one cycle of
# the domain (4 ns at most), so the reset acts two to three cycles after the pin.
# The zero input delays only tie each pin to its domain, so that the checks
# of the flow see the first stages as constrained endpoints.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_input_delay -clock rx10_clk 0 [get_ports rx10_rst_n]
set_input_delay -clock rxq_clk 0 [get_ports rxq_rst_n]
set_input_delay -clock ptp_clk 0 [get_ports ptp_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 3555.6 -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rx10_rst_n rxq_rst_n ptp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx10_rst_n rxq_rst_n ptp_rst_n}]

# CROSSINGS
# The same bounds as in function. Scan chains that change tree are timed
# here against the functional clocks too, where these bounds cover them.

# Into core_clk: FIFO words, Gray write pointers, link request and overrun
# toggle, within one core period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {rx10_clk rxq_clk ptp_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {rx10_clk rxq_clk ptp_clk}] -to [get_clocks core_clk]

# Into hclk: snapshot acknowledge, timer reset state and captured count.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks {ptp_clk rx10_clk rxq_clk}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks {ptp_clk rx10_clk rxq_clk}] -to [get_clocks hclk]

# Into the receive clocks from the core side: read pointers, credits, link
# acknowledge and core reset state.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {core_clk hclk}] -to [get_clocks {rx10_clk rxq_clk}]
set_false_path -hold -from [get_clocks {core_clk hclk}] -to [get_clocks {rx10_clk rxq_clk}]

# Into the receive clocks from ptp: Gray time and timer reset state.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks {ptp_clk rxq_clk}] -to [get_clocks rx10_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks {ptp_clk rx10_clk}] -to [get_clocks rxq_clk]
set_false_path -hold -from [get_clocks {ptp_clk rxq_clk}] -to [get_clocks rx10_clk]
set_false_path -hold -from [get_clocks {ptp_clk rx10_clk}] -to [get_clocks rxq_clk]

# Into ptp: snapshot request toggle.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks {hclk core_clk rx10_clk rxq_clk}] -to [get_clocks ptp_clk]
set_false_path -hold -from [get_clocks {hclk core_clk rx10_clk rxq_clk}] -to [get_clocks ptp_clk]
