# ============================================================================
# tsn_bridge_revb.toml : sign-off configuration, revision B
# ============================================================================
include = "signoff/tsn_bridge_revb.limits.toml"

# Written by make revb-bench from the top's design.json, with the patched
# RTL and testbench in the revision B folder
design  = "build/tsn_bridge_revb/design.json"

# Same size class as revision A, so the same time-outs
patience = 4

[files]
synth = "build/tsn_bridge_revb/synth.v"
odb   = "build/tsn_bridge_revb/final.odb"
gds   = "build/tsn_bridge_revb/final.gds"

# Revision B keeps revision A's ports, pins and outline, so its layout is
# compared with revision A's final database from the same checkout.
[frozen]
start  = "build/tsn_bridge/final.odb"
keep   = ["ports", "pins", "outline"]
reason = "revision B is built in revision A's outline and pins"

# Macros from the kit, with the testbench's model of the two-port macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name  = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# Each mode's SDC is revision A's, copied by make with its banner renamed
[[mode]]
name = "func"
sdc  = ["constraints/tsn_bridge_revb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsn_bridge_revb.shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched by location after global placement"

# Ports outside their own mode keep a delay, so that no endpoint is left
# unconstrained. Scan ports carry no data in the functional mode and get a
# nominal 1 ns there; functional ports keep their own budgets while the
# chains shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "rx*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "tx*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "fwd_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = "ptp_*"
modes    = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 8.3]

# The kit's main rules run on every sign-off, and its extra rules, which a
# release leaves out above 10,000 cells, are left out as for revision A.
[decks]
extra_rules = false

# Coverage and mutants run with the command's own bars and draw, as for
# revision A: no exclusion and no module kept out of the draw.

# ============================================================================
# Netlist structure
# ============================================================================
# tx<p>_tuser[1] is the egress error bit of a cut-off frame in revision B,
# so it is driven and not allowed as a constant output.
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot"]
reason = "the AHB-Lite slave ignores burst and protection, so every beat of a burst is a single transfer (interface section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer starts on htrans[1] alone, NONSEQ and SEQ alike, and IDLE and BUSY get the same zero-wait OKAY (interface section 5.1)"

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["request", "acknowledge", "interrupt"]
reason = "the register request toggles into core_clk, its acknowledge and the interrupt line back into fabric_clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["request_write", "request_write_data", "request_address"]
reason = "held in fabric_clk registers from the request toggle until its acknowledge, and taken in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["acknowledge_error", "acknowledge_read_data"]
reason = "held in core_clk registers from the acknowledge toggle until the next request, and taken in fabric_clk only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asserted at once and released through reset_sync in core_clk, and seen by the AHB slave through its own two fabric_clk stages"

# The crossings check verifies no entry of scheme other, so the release
# from the pin rests on the bench's first-slot and reset-during-write runs.
[[crossing]]
scheme = "other"
from   = ["fabric_rst_n"]
reason = "resets the AHB slave alone, asserted at once and released straight from the pin; the master keeps htrans IDLE while the pin is low (interface section 5.2), so every register of the slave has its reset value as its next state at the first fabric_clk edge after the release"

# ============================================================================
# Directed runs of the bench
# ============================================================================
# Express start and preemptable resume under bank contention, and gate
# control lists of short entries, from the patched bench in the revision B
# folder
[[extra_bench]]
top      = "tsn_bridge_tb"
files    = ["build/tsn_bridge_revb/bench/model/bridge_model_pkg.sv", "build/tsn_bridge_revb/bench/tb/tsn_bridge_tb.sv"]
inc      = ["build/tsn_bridge_revb/bench/tb"]
plusargs = ["+test=express_start", "+test=preemptable_resume", "+test=gcl_under_34ns", "+test=gcl_34_to_48ns",
            "+test=gcl_100_to_199ns"]
