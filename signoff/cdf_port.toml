# ==============================================================================
# cdf_port.toml  Sign-off configuration of the port partition
# ==============================================================================
include = "signoff/cdf_port.limits.toml"
design  = "designs/cdf_port.json"

[files]
synth = "build/flow/cdf_port/1_synth.v"
odb   = "build/flow/cdf_port/6_final.odb"
gds   = "build/flow/cdf_port/6_final.gds"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The floorplan swaps every flop but the synchronizer first stages for a scan
# flop and the placement stitches the chains, so the final netlist has SE and
# SI pins and scan port wiring that the RTL lacks.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["egr_kind",
          "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "egr_kind repeats egr_data[31:30], and no register is wider than 16 bits"

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]",
          "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]",
          "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]",
          "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no partition register is wider than 16 bits, so the upper half of the read data is 0"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The top bit of each Gray pointer equals the binary pointer's, so synthesis
# keeps one register for both and the crossing starts at the binary name.
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_buffer.read_binary_q", "g_lane[*].u_buffer.read_gray_q",
          "g_lane[*].u_buffer.write_gray_q", "u_tx_fifo.read_binary_q[3]",
          "u_tx_fifo.read_gray_q", "u_tx_fifo.write_gray_q",
          "g_lane[*].u_lane.block_lock", "g_lane[*].u_lane.marker_lock",
          "g_lane[*].u_lane.header_error_toggle", "g_lane[*].u_lane.marker_error_toggle",
          "g_lane[*].u_lane.overflow_toggle"]
reason = "Gray pointers of the elastic buffers and the transmit FIFO, lock levels and error toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
reason = "core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rx0_rst_n", "rx1_rst_n"]
to     = ["g_lane[*].u_reset.meta_q", "g_lane[*].u_reset.sync_q"]
reason = "lane resets, released through their synchronizers"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
to     = ["u_tx_reset.meta_q", "u_tx_reset.sync_q"]
reason = "transmit reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["g_lane[*].u_reset.sync_q", "u_core_reset.sync_q", "u_tx_fifo.u_core_reset_sync.q",
          "u_tx_reset.sync_q"]
reason = "each FIFO is reset as one unit, so a side's synchronized reset is synchronized again on the other side"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_buffer.g_entry[*].entry_q"]
to     = ["g_lane[*].u_buffer.head_data"]
reason = "elastic buffer entries, clocked only on their own write, never by a reset, and read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_row[*].row_q"]
to     = ["u_tx_lane0.tx_data", "u_tx_lane1.tx_data"]
reason = "transmit FIFO rows, clocked only on their own write, never by a reset, and read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from   = ["u_regs.am_interval_q"]
to     = ["g_lane[*].u_lane.marker_count_q", "u_tx_pack.marker_count_q"]
reason = "AM_INTERVAL may change only while the lanes are in reset or unlocked, as the interface specifies"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cdf_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdf_port/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The partition's share of the top's budgets, as derived in its constraints.
# Each port keeps its budget in both modes.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "rx*_data*"                 # 2.6 ns at the chip pin, 0.1 ns on the top's route
input_ns = [0.0, 2.7]

[[timing.port]]
name      = "tx*_data*"                # 1.3 ns at the chip pin, 0.1 ns on the top's route
output_ns = [0.0, 1.4]

[[timing.port]]
name     = "egr_valid"                 # from the tower's output register beside the inner edge
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "egr_kind*"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "egr_data*"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = "cfg_req"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "cfg_we"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "cfg_addr*"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "cfg_wdata*"
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "ing_*"                    # to the top's ingress capture
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "egr_ready"
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "cfg_ack"
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "cfg_rdata*"
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "scan_in*"                  # chains to and from the neighbouring levels
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Macros of the top, for the bench that tests the partition where it stands
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
