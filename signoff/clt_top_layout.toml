[files]
synth = "build/clt_top/1_synth.v"
def = "build/clt_top/6_final.def"
gds = "build/clt_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/cells/fakeram_256x128.sv"]

[[macro]]
name = "procmon"
lef = "views/procmon/procmon.lef"
lib = { slow = "views/procmon/procmon_ss.lib", typical = "views/procmon/procmon_tt.lib", fast = "views/procmon/procmon_ff.lib" }
model = ["views/procmon/procmon_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL drives the top's own scan outputs low"

# The links keep the specification's budgets in shift mode.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Alarm output, on pclk beside the APB ports.
[[timing.port]]
name = "mon_alarm"
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports: 40% of their clock's period outside.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[64]", "res_data[65]", "res_data[66]", "res_data[67]", "res_data[68]"]
reason = "descriptor bits 68:64 are reserved and always zero, as the interface specification gives them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word addresses, so bits 1:0 are ignored, and no register is wider than 16 bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the core reset port enters its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.first_stage"]
modes = ["func"]
reason = "the APB reset port enters its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.logic_rst_n"]
modes = ["func"]
reason = "the core domain's reset level reaches pclk through the APB side's synchronizer, which reports the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.inject_toggle", "u_apb_regs.read_request", "u_core_bridge.read_ack", "u_engine.init_done", "u_procmon.alarm"]
reason = "single-bit levels and toggles of the counter handshake, the ECC_INJECT announcement, init done and the monitor's asynchronous alarm, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_select"]
to = ["u_core_bridge.read_data"]
reason = "the counter select is held from the APB setup cycle until the read ends, and the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.inject_setting"]
to = ["u_core_bridge.ecc_inject"]
reason = "ECC_INJECT is held in pclk flops and copied into the core only after its synchronized change toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.read_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the counter value is held in core flops with no reset behind a gate that stays shut in reset, and read only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.clear_mask"]
to = ["u_core_bridge.counter_clear"]
reason = "the clear mask is held in pclk flops from the start of a counter transfer until the next one starts, and the core copies it only in the cycle after the synchronized request"

# TEST MODE
# The locked testbench holds test_mode low, so the bypass of the reset
# synchronizers is exercised by a bench of its own.
[[extra_bench]]
top = "clt_test_mode_tb"
files = ["tests/unit/clt_test_mode_tb.sv"]
plusargs = ["+seed=1"]
