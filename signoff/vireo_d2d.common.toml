# Settings shared by every release's configuration: the register-file macro, the allowed constants and unread
# inputs, the crossings and the inserted scan ports. Each configuration names its own modes, whose files set its
# speed grade.

# cfg_clk is core_clk divided by two with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# Fanout limit, set in the SDC as well
[timing]
max_fanout = 48

# Functional ports and resets in scan shift, against scan_clk with the scan ports' budget
[[timing.port]]
name = ["fab_tx_*", "fab_rx_*", "s_axi_*", "rx0_data*", "rx1_data*", "tx0_data*", "tx1_data*", "tx2_data*", "tx3_data*",
  "core_rst_n", "cfg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Register files
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Ports that the register map and the beat format leave unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access completes with OKAY, so both responses are tied to 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
  "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
  "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
  "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"
]
reason = "no register field is written from these bits: LINK_CTRL takes bits 0, 1, 4, 5 and 8, CREDIT_LIMIT bits 6 to 0, and ERROR_COUNT clears by wstrb alone"

[[allow]]
what = "unread_input"
names = ["fab_tx_keep[0]"]
reason = "keep is contiguous from flit 0 and every beat carries at least one flit, so flit 0 is always valid"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed, and the raw pins drive the registers' resets and the handshake outputs as test inputs timed on scan_clk"

# RX write pointers into core_clk
# The words themselves cross inside the register file macros, which the crossing search does not enter. rx_deskew
# reads a row only once the synchronized Gray pointer shows it written, and that order is left to the bench.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture0.wr_gray", "u_rx_capture1.wr_gray"]
reason = "Gray-coded write pointers, launched on the falling rx_clk edge, each into a two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so scan_in and scan_out are rewired there"
