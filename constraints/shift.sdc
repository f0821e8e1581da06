# CLOCKS
# The root muxes pass scan_clk to all five trees, so it is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Shift: scan_mode selects scan_clk at every root and holds the synchronized
# resets released, and scan_en makes every scan flop and clock gate pass.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives and strobes every data port on scan_clk, 40% of the
# period outside the block each way.
source /opt/signoff/sdc.tcl

set shift_inputs [get_ports {
    rx10_rxd* rx10_rxc* rxq_rxd* rxq_rxdv* rxq_rxer* m_axis_tready
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready
    scan_in*
}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set_output_delay {*}$scan_edge -max 4000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

# RESET INPUTS
# The reset inputs stay asynchronous in shift and reach only the first stage
# of each reset synchronizer, which shifts and does not sample them. They keep
# the bounds of function, so both modes see the same wires.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 3555.6 -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rx10_rst_n rxq_rst_n ptp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx10_rst_n rxq_rst_n ptp_rst_n}]
