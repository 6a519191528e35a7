# ==============================================================================
# cdf_top.toml  Sign-off configuration of the switch core top level
# ==============================================================================
include = "signoff/cdf_top.limits.toml"
design  = "designs/cdf_top.json"

# Every tool's time-out is multiplied by this. At 3, the timing audit of the
# routed top (every path with the exceptions held back, one session a mode
# and corner) had not ended after 60 minutes at func SS in the sign-off run
# on top run 29's detailed route, and clocks ended in an error.
patience = 8

# The top's and the partition's builds, the flow's own unless -D points
# elsewhere
[vars]
top_build  = "build/flow/cdf_top"
port_build = "build/flow/cdf_port"
# The partition's own sign-off run, which the levels check and the decks'
# macro entry read
port_signoff = "build/signoff/cdf_port"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The floorplan swaps the top's flops for scan flops and the placement and
# tree stages stitch chains 32 to 43, which the RTL leaves as unread inputs
# and outputs tied low. The partitions' chains 0 to 31 are in the RTL's
# port wiring.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops and chains 32 to 43 are added after synthesis"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["bcast_data[12]", "bcast_data[13]", "bcast_data[14]"]
reason = "the broadcast carries the event ID in bits 11 to 0 and marks it in bit 15; bits 14 to 12 are ignored (Ports and registers, section 4)"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The register port's handshake: a request toggle on reg_clk and an
# acknowledge toggle on core_clk, each through a two-stage synchronizer, with
# the access held on either side until the other side's toggle is seen.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_toggle_q", "u_reg_bridge.acknowledge_toggle_q"]
reason = "request and acknowledge toggles of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.host_we_q", "u_reg_bridge.host_addr_q", "u_reg_bridge.host_wdata_q"]
to     = ["u_reg_bridge.access_we_q", "u_reg_bridge.access_addr_q", "u_reg_bridge.access_wdata_q"]
reason = "the access is held on reg_clk while a request is open and taken on core_clk only behind the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.answer_q"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "the answer is held on core_clk from its acknowledge until the next request, and taken on reg_clk only behind the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.meta_q", "u_reg_reset_sync.sync_q"]
reason = "register port reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
reason = "core reset, released through its synchronizer"

# Each tower takes its port's transmit reset as a level on core_clk, which
# switches its egress words from the link to a discard. The pin reaches only
# the synchronizer's first stage, as data.
[[crossing]]
scheme = "reset"
from   = ["p*_tx_rst_n"]
to     = ["g_tower[*].u_transmit_reset_sync.meta_q"]
reason = "transmit reset of each port, seen by its tower through a two-stage synchronizer on core_clk"

# Synthesis merges the register bridge's local copy of the core reset with
# the equal copies of the source queues and merge buffers, and keeps one of
# their names, which changes between runs (g_tower[1].u_merge_buffer in run
# 37t).
[[crossing]]
scheme = "reset"
from   = ["g_*.reset_q", "u_reg_reset_sync.sync_q"]
reason = "each side's synchronized reset is synchronized again on the other side, where it holds the register port's handshake"

# The partitions synchronize their own resets and take scan data only in
# shift; their own sign-off run judges what lies behind these pins.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "p*_rx*_rst_n", "p*_tx_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.rx*_rst_n", "u_port*.tx_rst_n"]
reason = "each partition releases its core, lane and transmit resets through its own synchronizers, which its own sign-off run judges"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "the partitions' chain inputs are read only in shift, where scan_en selects them; the functional mode holds scan_en at 0"

[[crossing]]
scheme = "static"
from   = ["u_port*.cfg_rdata"]
to     = ["u_reg_bridge.answer_hold_q"]
reason = "bits 31 to 16 of each partition's read data are tied to 0, since no partition register is wider than 16 bits, so they carry no clock"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cdf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdf_top/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The specification's budgets bind in functional mode. Clocks, resets and
# scan ports, and every port in shift mode, take the default below, which
# states the drivers and loads of the chip's neighbouring blocks.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "scan_in*"                  # 3 ns of the 10 ns shift cycle on the tester's side
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 3.0]

# In shift mode each functional port keeps its budget against scan_clk. The
# register port's 12 ns exceed the shift period, so it takes the tester's 3 ns.
[[timing.port]]
name     = "p*_rx*_data*"
modes    = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name      = "p*_tx*_data*"
modes     = ["shift"]
output_ns = [0.0, 1.3]

[[timing.port]]
name     = "bcast_data*"
modes    = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name      = "mon_data*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "reg_*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cdf_port"
lef  = "$port_build/views/cdf_port.lef"
gds  = "$port_build/6_final.gds"
lib  = { slow = "$port_build/views/cdf_port_slow.lib", typical = "$port_build/views/cdf_port_typical.lib", fast = "$port_build/views/cdf_port_fast.lib" }
report = "$port_signoff/report.json"
