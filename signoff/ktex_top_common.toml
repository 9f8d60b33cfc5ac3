# ============================================================================
# ktex_top_common.toml : sign-off settings of both revisions of the top level
# ============================================================================

design  = "design.json"

[files]
synth = "$build/ktex_top/synth/ktex_top.v"
def   = "$build/ktex_top/$variant/6_final.def"
gds   = "$build/ktex_top/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The limits give the functional budgets of the data ports and the shift
# budgets of the scan ports. This entry gives the rest 30% of the period,
# and a driver and a load to the clock and reset pins.
[[timing.port]]
name       = "*"
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# ----------------------------------------------------------------------------
# Memories inside the pipes
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# Pipe partition
# ----------------------------------------------------------------------------

# The views come from the routed pipe of the same variant, with its clock
# tree and extracted wires, one corner to each view.
[[macro]]
name = "ktex_pipe"
lef  = "$build/ktex_pipe/$variant/ktex_pipe.lef"
gds  = "$build/ktex_pipe/$variant/6_final.gds"
lib  = { slow = "$build/ktex_pipe/$variant/ktex_pipe_slow.lib", typical = "$build/ktex_pipe/$variant/ktex_pipe_typ.lib", fast = "$build/ktex_pipe/$variant/ktex_pipe_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ktex_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ktex_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The clocks meet only inside the pipes, whose own runs judge them.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "reset pins, asynchronous to both clocks, each into the two-flop synchronizer of its own domain"

# Shift mode leaves scan_en free, so the synchronizers' first stages take
# the reset pins through their data inputs there too
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["shift"]
reason = "reset pins into the first stage of each domain's two-flop synchronizer, as in functional mode; scan_mode holds the synchronizers' outputs inactive in shift mode, so the pins reach no register beyond them"

# Functional mode takes scan_in as false for setup, so it reads as
# asynchronous there
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_pipe*.scan_in"]
modes  = ["func"]
reason = "scan_in reaches only scan inputs of flip-flops, which scan_en at 0 deselects in functional mode; the proofs of both levels at scan_en 0 show that no register depends on it, and shift mode times it on its own clocks"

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
names  = ["req_data[289]", "req_data[290]", "req_data[291]", "req_data[292]", "req_data[293]", "req_data[294]", "req_data[295]", "req_data[442]"]
reason = "request bits that neither a sample request (bits 141 to 147 of quad slot 1) nor a configuration packet (bit 442 of its header) defines; the interface specification has them ignored"

# ----------------------------------------------------------------------------
# Layout rules
# ----------------------------------------------------------------------------

# The kit's deck passes a via whose metal ends flush with it, or short of
# the rule, at an edge as short as the cut, and it reads a large die in
# windows. The project's deck measures those enclosure rules over the whole
# die.
[decks]
own = ["signoff/rules/via_enclosure.drc"]
