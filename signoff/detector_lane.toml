include = "signoff/detector_lane.limits.toml"
design = "designs/detector_lane.json"

# The ECO stage has the filled database extracted by setting this to it
[vars]
database = "build/detector_lane/6_final.odb"

[files]
synth = "build/detector_lane/1_synth.v"
odb = "$database"
gds = "build/detector_lane/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/fakeram7_2048x39.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition keeps the top's test ports (interface chapter, partition ports); the lane has no reset synchronizer, and its leaf clock gates are opened in shift by the scan enable tree"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/detector_lane.sdc", "constraints/signoff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/detector_lane_shift.sdc", "constraints/signoff_shift.sdc"]

# PORT BUDGETS
# Test pins are static in functional mode and get a quarter of the period, as at the top
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Partition inputs arrive by 65% of the period and outputs are due by 35%. The top delivers
# every data input at least 50 ps after the lane's mean clock arrival, so no hold buffer stands
# in front of a port register (Specification chapter, partition port budgets).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [5.4, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# The reset comes from the top's reset pipeline with no hold budget
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.6, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Scan and reset pins carry no hold budget
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*", "rst_n"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
