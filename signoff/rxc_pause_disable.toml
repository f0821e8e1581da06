include = "signoff/rxc.limits.toml"
design = "eco/pause_disable/design.json"

# hclk is core_clk divided by four at the PLL, with rising edges aligned, and
# the SDC times the two together.
related_clocks = [["core_clk", "hclk"]]

# Metal-only fix on release 1.2's routed database. The design description
# points to the patched copy of the sources, and the synthesized netlist is
# that of the patched copy.
[files]
synth = "build/pause_disable/synth.v"
def = "build/pause_disable/final.def"
gds = "build/pause_disable/final.gds"

# START
# Release 1.2's routed layout, which make rebuilds from release 1.0's
# database and the two earlier ECOs. The fix rewires spare cells on M2 to
# M4, so every cell, the fill and the layers above V3 stay as they are.
[frozen]
start = "build/spare_cells/final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "V4", "M6", "V5", "M7", "V6", "M8", "V7", "M9", "V8"]

# ECO TARGETS
# A metal-only fix adds, removes, moves and resizes no cell: spare cells
# take the logic, and every pin change is in metal and vias.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Rerouted nets, counted from the mapping in eco/pause_disable/mapping.tcl:
# 18 new nets, 10 tie nets that lose spare inputs, the run term
# u_frame_buffer.u_buffer_mgr._09508_, whose loads all move and which is
# routed afresh to its one new load, and 13 tapped nets, which gain a
# branch (three of them are also cut back from a pin that left them):
# 18 + 10 + 1 + 13 = 42. Every other wire is held, so no neighbour is
# allowed for. The first mapping had 16 new nets and a bound of 40; its
# layout broke the slew limit on two long nets, and the two buffers that
# now drive them add two nets.
[[goal]]
figure = "nets_rerouted"
max = 42

# HAND-OFF VIEWS
# make pause-views writes them from the release 1.3 layout into
# build/pause_disable/views, and the committed copies in eco/pause_disable/views
# must match what it wrote.
[[rebuilt]]
built = "build/pause_disable/views/rxc_top.lef"
committed = "eco/pause_disable/views/rxc_top.lef"

[[rebuilt]]
built = "build/pause_disable/views/rxc_top_ss.lib"
committed = "eco/pause_disable/views/rxc_top_ss.lib"

[[rebuilt]]
built = "build/pause_disable/views/rxc_top_ff.lib"
committed = "eco/pause_disable/views/rxc_top_ff.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit ships an empty stub for the 64x256, so all three use our own models.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement, so scan_en only selects SI and the chain ends are rewired"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch (DLLx1) stands wherever a chain changes clock tree, so that shift hold between trees falls on half a period"

[[allow]]
what = "unread_input"
names = ["ahb_haddr", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite inputs that the register window has no use for: only address bits 11 to 2 are decoded, bursts are taken as single transfers, and protection and locking are ignored"

# RESETS
# One entry serves both modes. Shift adds no reset bypass ahead of the
# synchronizer (scan_mode acts after its third flop), and once the chains are
# stitched, shift is not searched at all, so an entry of its own would match
# nothing there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx10_rst_n", "rxq_rst_n", "ptp_rst_n"]
to = ["u_core_reset_sync.*", "u_hclk_reset_sync.*", "u_rx10_reset_sync.*", "u_rxq_reset_sync.*", "u_ptp_reset_sync.*"]
reason = "each reset input is sampled by its domain's rxc_reset_sync, whose third flop drives the domain's reset net"

# RECEIVE TO CORE
[[crossing]]
scheme = "synchroniser"
from = [
    "g_port_fifo*.u_port_fifo.u_data_fifo.wr_gray*",
    "g_port_fifo*.u_port_fifo.u_key_fifo.wr_gray*",
    "g_port_fifo*.u_port_fifo.link_request*",
    "g_port_fifo*.u_port_fifo.overrun_toggle*",
]
reason = "Gray write pointers of both FIFOs, the link request level and the overrun toggle, each through a two-flop rxc_sync on core_clk"

[[crossing]]
scheme = "qualified"
from = ["g_port_fifo*.u_port_fifo.u_data_fifo.storage*", "g_port_fifo*.u_port_fifo.u_key_fifo.storage*"]
reason = "a FIFO word is written before the Gray write pointer moves past it, and the core reads it through the mux only once the synchronized pointer shows it"

# CORE TO RECEIVE
[[crossing]]
scheme = "synchroniser"
from = [
    "g_port_fifo*.u_port_fifo.u_data_fifo.rd_gray*",
    "g_port_fifo*.u_port_fifo.u_key_fifo.rd_gray*",
    "g_port_fifo*.u_port_fifo.returned_gray*",
    "g_port_fifo*.u_port_fifo.link_ack*",
    "g_port_fifo*.u_port_fifo.core_down*",
]
reason = "Gray read pointers, the Gray count of returned credits, the link acknowledge and the core reset state, each through a two-flop rxc_sync on the receive clock"

# PTP TO RECEIVE
[[crossing]]
scheme = "synchroniser"
from = ["u_ptp_timer.time_gray*", "u_ptp_timer.ptp_in_reset*"]
to = ["u_ingress_10g.u_time.*", "g_ingress_1g*.u_ingress_1g.u_time.*"]
reason = "the Gray time count steps by one tick per ptp cycle and is never loaded, and the timer reset state is a level that marks the timestamps around a jump invalid"

# SNAPSHOT HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.snap_req_toggle*"]
reason = "snapshot request toggle from hclk into the ptp domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ptp_timer.snap_ack_toggle*", "u_ptp_timer.ptp_in_reset*"]
to = ["u_ahb_slave.*"]
reason = "snapshot acknowledge toggle and timer reset state from ptp into the hclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ptp_timer.snap_value*"]
reason = "the captured count is held from the acknowledge toggle until the next request, and hclk takes it on the synchronized toggle edge"

# COVERAGE
[[coverage.exclude]]
module = "rxc_ahb_slave"
text = ["default: begin"]
reason = "state_t uses five of its eight codes, and the reset and every assignment give one of the five"

[[coverage.exclude]]
module = "rxc_port_fifo"
text = ["default: begin"]
reason = "core_state_t uses seven of its eight codes, and the reset and every assignment give one of the seven"

[[coverage.exclude]]
module = "rxc_buffer_mgr"
text = ["default: flush_state[p] <= FLUSH_IDLE;"]
reason = "flush_state_t uses three of its four codes, and the reset and every assignment give one of the three"

[[coverage.exclude]]
module = "rxc_regs"
text = ["default: ;"]
reason = "the completion cause comes from the buffer manager, which gives only the twelve codes of cause_t"

[[coverage.exclude]]
module = "rxc_walk_ctrl"
text = ["else if (accept && !in_range)"]
reason = "rxc_regs sends no rule command numbered 64 x MATCH_UNITS or above, so the walk control never takes one"
