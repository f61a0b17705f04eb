include = "signoff/risk_slice.limits.toml"
design = "designs/risk_slice.json"

[files]
synth = "build/risk_slice/1_synth.v"
def = "build/risk_slice/final.def"
gds = "build/risk_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/risk_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/risk_slice.sdc"]

[[timing.port]]
name = ["dsp_valid", "dsp_row*", "dsp_bank", "dsp_payload*", "dsp_tag*"]
modes = ["func"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = ["fil_valid", "fil_row*", "fil_bank", "fil_payload*"]
modes = ["func"]
input_ns = [0.0, 0.335]

[[timing.port]]
name = ["cfg_req_*"]
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = ["cfg_rsp_*"]
modes = ["func"]
output_ns = [-0.055, 0.27]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [-0.055, 0.465]

[[timing.port]]
name = ["dsp_credit", "fil_credit", "busy", "clear_done"]
modes = ["func"]
output_ns = [-0.01, 0.41]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.01, 0.43]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [-0.025, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.02, 0.285]

[[timing.port]]
name = ["dsp_valid", "dsp_row*", "dsp_bank", "dsp_payload*", "dsp_tag*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["fil_valid", "fil_row*", "fil_bank", "fil_payload*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_req_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_rsp_*"]
modes = ["shift"]
output_ns = [-0.055, 3.0]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [-0.055, 3.0]

[[timing.port]]
name = ["dsp_credit", "fil_credit", "busy", "clear_done"]
modes = ["shift"]
output_ns = [-0.01, 3.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.01, 3.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [-0.025, 3.145]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.02, 3.19]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
