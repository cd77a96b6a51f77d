include = "signoff/qr_engine.limits.toml"
design = "designs/qr_engine.json"

# The ECO stage has the filled database extracted by setting this to it
[vars]
database = "build/qr_engine/6_final.odb"

[files]
synth = "build/qr_engine/1_synth.v"
odb = "$database"
gds = "build/qr_engine/6_final.gds"


# MACROS OF THE TOP'S BENCH
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/fakeram7_2048x39.v"]

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition keeps the top's test ports (interface chapter, partition ports); the engine has no reset synchronizer or clock gate for test_mode to bypass"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qr_engine.sdc", "constraints/signoff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qr_engine_shift.sdc", "constraints/signoff_shift.sdc"]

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
# every data input at least 50 ps after the mean clock arrival, so no hold buffer stands in front
# of a port register (Specification chapter, partition port budgets).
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
