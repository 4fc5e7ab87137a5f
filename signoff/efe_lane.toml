# ===========================================================================
# efe_lane.toml : sign-off configuration of the receive lane
# ===========================================================================
include = "signoff/efe_lane.limits.toml"
design  = "designs/efe_lane.json"

[files]
synth = "build/efe_lane/synth.v"
odb   = "build/efe_lane/final.odb"
gds   = "build/efe_lane/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/efe_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/efe_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# port budgets from the mean clock arrival, derived in the plan datasheet
[[timing.port]]
name = ["rx_valid", "rx_flit", "rx_credit"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.388]
against = "mean"

[[timing.port]]
name = ["rel_pop"]
input_ns = [0.0, 0.611]
against = "mean"

[[timing.port]]
name = ["rel_push", "rel_data"]
output_ns = [0.0, 0.666]
against = "mean"

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 0.611]
against = "mean"

[[timing.port]]
name = ["rst_n", "ack_*", "peer_*", "drop_count"]
input_ns = [0.0, 0.499]
output_ns = [0.0, 0.499]
against = "mean"

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the transmit partition's RAM, for the top's bench only
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"
