include = "signoff/ppm_channel_133fix.limits.toml"
design = "designs/ppm_channel_133fix.json"

[vars]
build = "build/ppm_channel_133fix"
layout = "final"

# The repair widens the pulse age and changes the APB handshake, so equiv
# proves the layout against the repair's own synthesis, and the bench, with
# the repair's tests added, carries the function from release 1.3.
[files]
synth = "$build/1_synth.v"
odb = "$build/$layout.odb"
gds = "$build/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppm_channel_133fix_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppm_channel_133fix_shift.sdc"]

# PORTS
# The budgets and their reasons are in the partition budget file, which the SDCs source.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"        # the leaf buffer of the top's clock tree

[[timing.port]]
name = ["sample_*", "acq_active", "rst_n", "cfg_sel", "cfg_write", "cfg_addr", "cfg_wdata", "scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 45.0]        # from top registers, whose routes take 45% of the period

[[timing.port]]
name = ["trace_*", "pulse_*", "cfg_rdata", "cfg_ack", "chan_idle", "scan_out*"]
output_pct = [0.0, 65.0]       # at the pin by 35%, the rest for the top's longest wire

[[timing.port]]
name = "*"
driver = "sg13g2_sdfrbp_1"     # a top scan flop driving the pin directly
load_ff = 50.0                 # the top's wire to its first repeater, about 250 um

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches both chains after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["sample_data[14]", "sample_data[15]"]
reason = "samples are 14 bits wide, and the lane's top two bits are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no channel register holds a bit above 25"
