include = ["signoff/minerva_dem.limits.toml", "signoff/minerva_dem.sources.toml"]
design = "design.json"

# At over 100,000 cells the gate-level bench and the layout checks run well past the default time-outs.
patience = 4

[files]
synth = "build/synth/minerva_dem.v"
odb = "build/final/minerva_dem.odb"
gds = "build/final/minerva_dem.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/minerva_dem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minerva_dem_shift.sdc"]

[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by place after global placement"

# The feed points of the IR analysis are generated from the final database by scripts/power_sources.py.
[[rebuilt]]
committed = "signoff/minerva_dem.sources.toml"
built = "build/final/minerva_dem.sources.toml"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Only the tester drives these ports. In the functional mode the scan ports get
# half a clk_core period (3.472 ns); in shift every port gets 10 ns of the 40 ns
# scan_clk period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.472]
output_ns = [0.0, 3.472]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge between clk_ring and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.write", "u_ring_node.write_data", "u_registers.read_data"]
reason = "held while the request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers"

# COVERAGE
[[coverage.exclude]]
module = "minerva_ffe_lane"
text = ["if (step < 4) begin"]
reason = "with four MAC lanes every lane has four steps, so lane 0 never maps a step of 4 or more"
