# ============================================================================
# ktex_pipe_common.toml : sign-off settings of both revisions of the pipe
# ============================================================================

design  = "designs/ktex_pipe.json"

[files]
synth = "$build/ktex_pipe/synth/ktex_pipe.v"
def   = "$build/ktex_pipe/$variant/6_final.def"
gds   = "$build/ktex_pipe/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The spine registers of the top level keep half of each functional period,
# and the pipe has the other half. The last entry gives every port its
# driver and load, and 30% of the period in test shift and on scan ports.
[[timing.port]]
name      = "preq_*"
modes     = ["func"]
input_ns  = [0.0, 0.3448]
output_ns = [0.0, 0.3448]

[[timing.port]]
name      = "pres_*"
modes     = ["func"]
output_ns = [0.0, 0.3448]

[[timing.port]]
name     = "rst_core_n"
modes    = ["func"]
input_ns = [0.0, 0.3448]

[[timing.port]]
name      = "pfill_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "pmiss_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = "rst_fabric_n"
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name       = "*"
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ktex_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ktex_pipe_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_store.u_miss_queue.write_gray", "u_line_store.u_miss_queue.restart_gray", "u_line_store.u_fill_writer.completed_gray"]
reason = "Gray-coded miss queue pointers to the fabric side and the Gray count of completed lines back to the core side, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_store.u_handshake.core_status", "u_line_store.u_handshake.core_ack", "u_line_store.u_handshake.fabric_status", "u_line_store.u_handshake.fabric_ack"]
reason = "reset status and acknowledge of each domain, single registered bits into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_line_store.u_miss_queue.entry_line", "u_line_store.u_miss_queue.entry_plane", "u_line_store.u_miss_queue.entry_slot"]
reason = "miss queue entries, written on the core clock and read by the fabric side only at entries that its synchronized write pointer shows written"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after the first placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the reset synchronizers that scan_mode bypasses sit at the top level; the pipe keeps the port so that every partition has the top's full test interface"

# ----------------------------------------------------------------------------
# Registers that the RTL check cannot pair
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["u_address_map.scale_siting", "u_address_map.map_siting"]
reason    = "the two siting bits pass from the view memory's output through two register stages; the RTL check finds their next states unlike the RTL's, while the equivalence proof of the synthesized netlist against the RTL (make equiv-pipe) and the sign-off equivalence of the final netlist against the synthesized one both pass"

# ----------------------------------------------------------------------------
# Layout rules
# ----------------------------------------------------------------------------

# The kit's deck passes a via whose metal ends flush with it, or short of
# the rule, at an edge as short as the cut, and it reads a large die in
# windows. The project's deck measures those enclosure rules over the whole
# die.
[decks]
own = ["signoff/rules/via_enclosure.drc"]
