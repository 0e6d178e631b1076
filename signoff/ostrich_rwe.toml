include = "signoff/ostrich_rwe.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ostrich_rwe.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ostrich_rwe.sdc"]
vars = { TIMING_MODE = "shift" }

# TEST, CLOCK AND RESET PORTS
# The functional budgets leave these ports out. Scan ports carry nothing in
# operation but reach flop pins once the chains are stitched, so they are held
# to the tightest functional budget. Every port has the same BUFx4 driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# MACROS
# The register file ships a typical view only, so every corner reads it.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# RESULTS
[files]
synth = "build/synth/ostrich_rwe.v"
def = "build/flow/results/asap7/ostrich_rwe/base/6_final.def"
gds = "build/flow/results/asap7/ostrich_rwe/base/6_final.gds"
