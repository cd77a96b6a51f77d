include = ["signoff/pregel_demod.limits.toml", "signoff/pregel_demod.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pregel_demod/1_synth.v"
odb = "build/pregel_demod/6_final.odb"
gds = "build/pregel_demod/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "detector_lane"
lef = "build/views/detector_lane/detector_lane.lef"
gds = "build/views/detector_lane/detector_lane.gds"
lib = { slow = "build/views/detector_lane/detector_lane_ss.lib", typical = "build/views/detector_lane/detector_lane_tt.lib", fast = "build/views/detector_lane/detector_lane_ff.lib" }

[[macro]]
name = "qr_engine"
lef = "build/views/qr_engine/qr_engine.lef"
gds = "build/views/qr_engine/qr_engine.gds"
lib = { slow = "build/views/qr_engine/qr_engine_ss.lib", typical = "build/views/qr_engine/qr_engine_tt.lib", fast = "build/views/qr_engine/qr_engine_ff.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "no register field reaches bit 31 and the ID value 0x5047_4D44 has it clear (interface chapter, register map)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[31]", "apb_pwdata[30]"]
reason = "the widest writable field, FORMAT's fourth soft-bit shift, ends at bit 29 (interface chapter, register map)"

[[allow]]
what = "unread_input"
names = ["rx_data[108]", "rx_data[109]", "rx_data[110]", "rx_data[111]", "rx_data[112]", "rx_data[113]", "rx_data[114]", "rx_data[115]", "rx_data[116]", "rx_data[117]", "rx_data[118]", "rx_data[119]", "rx_data[120]", "rx_data[121]", "rx_data[122]", "rx_data[123]", "rx_data[124]", "rx_data[125]", "rx_data[126]", "rx_data[127]"]
reason = "the tone vector's bits above the end-of-packet flag (bit 107) carry nothing and are ignored (top-level microarchitecture chapter, symbol buffer word)"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.push_req", "u_apb.status_req", "u_core_control.push_ack", "u_core_control.status_ack", "u_core_reset.core_ready"]
reason = "levels of the push and status handshakes and the core's ready flag, each taken through a two-stage synchronizer (top-level microarchitecture chapter, registers and handshakes)"

# In shift, test_mode bypasses both reset synchronizers, and the shift SDC times rst_n and presetn
# as inputs of their own clocks, so the two resets are asynchronous in func alone
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta"]
modes = ["func"]
reason = "asynchronous core reset, released through its synchronizer in clk (top-level microarchitecture chapter, resets)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous APB reset, released through its synchronizer in pclk (top-level microarchitecture chapter, resets)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.push_data"]
to = ["u_core_control.slot_beats_last", "u_core_control.slot_format", "u_core_control.slot_symbols_last", "u_core_control.slot_tones_last"]
gated_by = ["u_apb.push_req"]
reason = "the push snapshot is loaded before push_req rises and held until push_ack is seen, and clk loads it only after its synchronizer on push_req (top-level microarchitecture chapter, push)"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.status_data"]
to = ["u_apb.eop_errors_copy", "u_apb.idle_copy", "u_apb.index_errors_copy", "u_apb.packets_copy", "u_apb.slots_copy"]
gated_by = ["u_core_control.status_ack"]
reason = "the status snapshot is loaded only as status_ack rises, and both have no reset and hold through a core reset until status_req falls. pclk takes the snapshot after its synchronizer on status_ack and lowers status_req at that edge (top-level microarchitecture chapter, status)"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.push_accepted"]
to = ["u_apb.apb_pslverr"]
gated_by = ["u_core_control.push_ack"]
reason = "push_accepted is loaded only as push_ack rises, and both have no reset and hold through a core reset until push_req falls. The APB response reads push_accepted after its synchronizer on push_ack and lowers push_req at that edge (top-level microarchitecture chapter, push)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pregel_demod.sdc", "constraints/signoff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pregel_demod_shift.sdc", "constraints/signoff_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the top's scan_out low"

# PORT DRIVERS, LOADS AND THE BUDGETS THAT THE LIMITS LEAVE OPEN
# Test pins are static in functional mode and keep a nominal 5% of the period there
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 5]
output_pct = [0, 5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
