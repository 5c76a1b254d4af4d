# ==========================================================================
# ecmp_top.common.toml -- sign-off settings shared by both top revisions
# ==========================================================================

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# hardened partitions: abstracts, GDS and timing views of the routed
# partitions, each view written in a session with one corner loaded
[[macro]]
name = "ecmp_lane"
lef  = "build/ecmp_lane/final/ecmp_lane.lef"
gds  = "build/ecmp_lane/final/ecmp_lane.gds"
lib  = { slow = "build/ecmp_lane/final/ecmp_lane.SS.lib", typical = "build/ecmp_lane/final/ecmp_lane.TT.lib", fast = "build/ecmp_lane/final/ecmp_lane.FF.lib" }

[[macro]]
name = "ecmp_maint"
lef  = "build/ecmp_maint/final/ecmp_maint.lef"
gds  = "build/ecmp_maint/final/ecmp_maint.gds"
lib  = { slow = "build/ecmp_maint/final/ecmp_maint.SS.lib", typical = "build/ecmp_maint/final/ecmp_maint.TT.lib", fast = "build/ecmp_maint/final/ecmp_maint.FF.lib" }

# ---------------------------------------------------------------- port budgets

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# ---------------------------------------------------------------- inserted logic

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the flow swaps the top's own flops for their scan twins at the floorplan and stitches chains 5 to 7 by location after global placement, where the RTL passes scan_in[7:5] straight to scan_out[7:5]; chains 0 to 4 run through the partitions, whose scan is inserted alike; scan_en and test_mode are 0 in functional mode"

# ---------------------------------------------------------------- clock-domain crossings

# core_clk and ring_clk are asynchronous; the raw reset pins assert at
# once and are released through two-flop synchronizers. Names are those of
# the final netlist (synthesis folds the two-bit Gray pointers into their
# binary counts and names the registers by their output nets).
[[crossing]]
scheme = "synchroniser"
from   = ["u_command_fifo.read_binary[1]_reg", "u_command_fifo.read_gray[0]_reg", "u_command_fifo.u_write_pointer_sync.d[*]_reg", "u_response_fifo.read_binary_reg", "u_response_fifo.u_write_pointer_sync.d_reg"]
reason = "the command and response FIFOs' Gray pointers, one changing bit a move, each bit into a two-flop synchronizer of the other domain (u_read_pointer_sync, u_write_pointer_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_n_reg", "core_up_ring_sync_reg", "ring_reset_sync_n_reg", "ring_up_core_sync_reg"]
reason = "reset handshake: each domain's released reset, and the other side's view of it, into a two-flop synchronizer of the other domain (u_core_reset_ring, u_ring_reset_core, u_core_ring_ack, u_ring_core_ack)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "raw core reset pin: asserts the core domain's synchronizers and u_core_reset_ring, u_core_ring_ack at once and is released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
reason = "raw ring reset pin: asserts the ring domain's synchronizers and u_ring_reset_core, u_ring_core_ack at once and is released through u_ring_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_command_fifo.storage[*]_reg"]
reason = "command FIFO words, written a ring_clk cycle before the write pointer moves and read in core_clk only behind the synchronized write pointer (u_command_fifo.u_write_pointer_sync)"

[[crossing]]
scheme = "qualified"
from   = ["response_entry[*]_reg"]
to     = ["ring_out_data[*]_reg"]
reason = "the response FIFO's single entry, written a core_clk cycle before the write pointer moves and read in ring_clk only behind the synchronized write pointer (u_response_fifo.u_write_pointer_sync) and ring_core_ack"
