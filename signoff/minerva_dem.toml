include = "signoff/minerva_dem.limits.toml"
design = "design.json"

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

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
