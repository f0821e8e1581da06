# CLOCKS
# hclk is core_clk divided by four at the PLL, so both start at 0 and are
# timed together, one core period each way.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name hclk -period 3555.6 [get_ports hclk]
create_clock -name rx10_clk -period 6400 [get_ports rx10_clk]
create_clock -name rxq_clk -period 8000 [get_ports rxq_clk]
create_clock -name ptp_clk -period 4000 [get_ports ptp_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 106.67 [get_clocks hclk]
set_clock_uncertainty -setup 192 [get_clocks rx10_clk]
set_clock_uncertainty -setup 240 [get_clocks rxq_clk]
set_clock_uncertainty -setup 120 [get_clocks ptp_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Function: every root mux passes its functional clock, the synchronized
# resets follow their inputs, and the scan flops and clock gates take D and ENA.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ASYNCHRONOUS PORTS
# No receiver samples these outputs on core_clk: pause_req are register
# levels that each MAC synchronizes, and scan_out is strobed only in shift.
# One core period from the clock pin keeps them timed without a budget.
set_max_delay 888.9 -ignore_clock_latency -to [get_ports {pause_req* scan_out*}]

# Each reset input goes only to the first stage of its domain's reset
# synchronizer. The bound keeps that wire within one cycle of the domain
# (4 ns at most), so the reset acts two to three cycles after the pin.
# scan_in reaches only SI pins, which scan_en holds unused in function.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 3555.6 -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rx10_rst_n rxq_rst_n ptp_rst_n scan_in*}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx10_rst_n rxq_rst_n ptp_rst_n scan_in*}]

# CROSSINGS
# Between asynchronous clocks every path is bounded from clock pin to data pin
# and its hold check is dropped. Pairs that the logic does not connect
# (rx10 with rxq, ptp into core_clk, core_clk into ptp, the receive clocks with
# hclk and into ptp) still meet where a scan chain changes tree, because the
# SI pins stay timed with scan_en low, so each command covers them too.

# Into core_clk: FIFO words through the read mux, Gray write pointers, link
# request and overrun toggle. One core period, because a word that took
# longer than its pointer could be read before it settles.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {rx10_clk rxq_clk ptp_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {rx10_clk rxq_clk ptp_clk}] -to [get_clocks core_clk]

# Into hclk: snapshot acknowledge toggle, timer reset state and the captured
# count, which is held while the toggle crosses. One hclk period.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks {ptp_clk rx10_clk rxq_clk}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks {ptp_clk rx10_clk rxq_clk}] -to [get_clocks hclk]

# Into the receive clocks from the core side: Gray read pointers, credit
# return counts, link acknowledge and core reset state. One core period, the
# same as the pointers that travel the other way.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {core_clk hclk}] -to [get_clocks {rx10_clk rxq_clk}]
set_false_path -hold -from [get_clocks {core_clk hclk}] -to [get_clocks {rx10_clk rxq_clk}]

# Into the receive clocks from ptp: Gray time, which steps by one, and the
# timer reset state. One ptp period, one tick of the count.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks {ptp_clk rxq_clk}] -to [get_clocks rx10_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks {ptp_clk rx10_clk}] -to [get_clocks rxq_clk]
set_false_path -hold -from [get_clocks {ptp_clk rxq_clk}] -to [get_clocks rx10_clk]
set_false_path -hold -from [get_clocks {ptp_clk rx10_clk}] -to [get_clocks rxq_clk]

# Into ptp: snapshot request toggle. One hclk period.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks {hclk core_clk rx10_clk rxq_clk}] -to [get_clocks ptp_clk]
set_false_path -hold -from [get_clocks {hclk core_clk rx10_clk rxq_clk}] -to [get_clocks ptp_clk]
