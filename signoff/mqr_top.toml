include = "signoff/mqr_top.limits.toml"
design = "design.json"

[files]
synth = "build/mqr_top/synth.v"
def = "build/mqr_top/final.def"
gds = "build/mqr_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "risk_slice"
lef = "build/risk_slice/views/risk_slice.lef"
gds = "build/risk_slice/final.gds"
lib = { slow = "build/risk_slice/views/risk_slice_ss.lib", typical = "build/risk_slice/views/risk_slice_tt.lib", fast = "build/risk_slice/views/risk_slice_ff.lib" }
report = "build/signoff/risk_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/mqr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mqr_top.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["HBURST", "HPROT", "HTRANS[0]"]
reason = "the AHB-Lite slave serves single word accesses: it needs neither burst nor protection information, and HTRANS[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["fill_data[12]", "fill_data[13]", "fill_data[14]", "fill_data[15]", "fill_data[16]", "fill_data[17]", "fill_data[18]", "fill_data[19]", "fill_data[20]", "fill_data[21]", "fill_data[22]", "fill_data[23]", "fill_data[24]", "fill_data[25]", "fill_data[26]", "fill_data[27]", "fill_data[28]", "fill_data[29]", "fill_data[30]", "fill_data[31]", "fill_data[32]", "fill_data[33]", "fill_data[34]", "fill_data[35]", "fill_data[36]", "fill_data[37]", "fill_data[38]", "fill_data[39]"]
reason = "bits 39 to 12 of the fill word are reserved and ignored, as the interface specification's fill word gives them"

[[allow]]
what = "constant_output"
names = ["rej_data[24]", "rej_data[25]", "rej_data[26]", "rej_data[27]", "rej_data[28]", "rej_data[29]", "rej_data[30]"]
reason = "bits 30 to 24 of the status word are 0 by the interface specification's status word format"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["records_ready", "u_ahb_slave.cfg_req", "u_cfg_bridge.cfg_ack"]
reason = "the three handshake bits between clk and fab_clk: READY into fab_clk, the request into clk and the acknowledge back, each through mqr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.control_halt", "u_halt_sync.stage2"]
reason = "CONTROL.HALT into clk through mqr_sync (the main copy that judges legs), and that copy back into fab_clk through mqr_sync for STATUS.HALTED; each is one level bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cfg_write", "u_ahb_slave.cfg_wdata", "u_ahb_slave.cfg_key", "u_ahb_slave.cfg_field"]
to = ["u_cfg_bridge.acc_write", "u_cfg_bridge.acc_wdata", "u_cfg_bridge.acc_key", "u_cfg_bridge.acc_field"]
reason = "request fields held in fab_clk flops while cfg_req is high, sampled in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.cfg_error", "u_cfg_bridge.cfg_rdata"]
to = ["u_ahb_slave.HREADYOUT", "u_ahb_slave.HRESP", "u_ahb_slave.state", "u_ahb_slave.HRDATA"]
reason = "response held in clk flops while cfg_ack is high, taken in fab_clk only once the synchronized acknowledge is seen"


# HALT BOUND
# The latest clk edge after the edge that ends the data phase of a write of
# 1 to CONTROL at which the bench saw a leg judged unhalted; the
# specification allows three.
[[goal]]
figure = "bench_halt_bound_cycles"
max = 3

# POWER WINDOW
# The workload's power is taken over its traffic window alone, from the first
# leg taken to the last status word or MAC beat out, as the bench prints both
# ends in its workload run (traffic_start_ns, traffic_end_ns). Bring-up, the
# wait after the CONTROL write and the drain would dilute the sustained figure
# that the idle power limit divides by.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
