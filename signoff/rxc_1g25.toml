include = "signoff/rxc_1g25.limits.toml"
design = "grade/design.json"

# hclk is core_clk divided by four at the PLL, with rising edges aligned, and
# the SDC times the two together.
related_clocks = [["core_clk", "hclk"]]

# The 1.25 GHz grade, implemented afresh from synthesis of its own copy of
# the sources, which design.json names.
[files]
synth = "build/grade/synth.v"
def = "build/grade/final.def"
gds = "build/grade/final.gds"

# BOUNDARY
# The grade takes release 1.3's place in the chip, so it keeps its ports, pin
# shapes, pin order and outline. Every cell is new, so nothing else is kept.
[frozen]
start = "build/pause_disable/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS
# make grade-views writes them from the grade's layout into build/grade/views,
# and the committed copies in grade/views must match what it wrote.
[[rebuilt]]
built = "build/grade/views/rxc_top.lef"
committed = "grade/views/rxc_top.lef"

[[rebuilt]]
built = "build/grade/views/rxc_top_ss.lib"
committed = "grade/views/rxc_top_ss.lib"

[[rebuilt]]
built = "build/grade/views/rxc_top_ff.lib"
committed = "grade/views/rxc_top_ff.lib"

# MODES
# make grade-sdc writes both files from the release's by replacing the
# figures that the periods set (grade/sdc_figures.txt).
[[mode]]
name = "func"
sdc = ["build/grade/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/constraints/shift.sdc"]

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
reason = "the Gray time count steps by one tick per ptp cycle and is never loaded, and the timer reset state is a level of at least five ptp cycles (20 ns, more than two rxq_clk periods) from the first edge of each reset, however soon it follows another, so that every receive domain takes it and marks the timestamps around the one jump, to 0, invalid"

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
