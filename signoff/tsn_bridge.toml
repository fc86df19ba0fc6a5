# ============================================================================
# tsn_bridge.toml : sign-off configuration, revision A
# ============================================================================
include = "signoff/tsn_bridge.limits.toml"
design  = "design.json"

# About 190,000 instances and 15 macros in a 7.5 mm2 core: the timing,
# extraction and deck tools get four times their stock time-outs.
patience = 4

[files]
synth = "build/tsn_bridge/synth.v"
odb   = "build/tsn_bridge/final.odb"
gds   = "build/tsn_bridge/final.gds"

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

[[mode]]
name = "func"
sdc  = ["constraints/tsn_bridge.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsn_bridge.shift.sdc"]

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

# The kit's main rules run on every sign-off. Its extra rules, which a
# release leaves out above 10,000 cells, take over an hour at this size, so
# every run leaves them out as a release does.
[decks]
extra_rules = false
