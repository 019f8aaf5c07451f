include = "signoff/cygnus_ppm_133fix.limits.toml"
design = "designs/cygnus_ppm_133fix.json"
patience = 4

[vars]
build = "build/cygnus_ppm_133fix"
layout = "final"
channel_build = "build/ppm_channel_133fix"
channel_views = "build/ppm_channel_133fix/abstract"
channel_lef = "build/ppm_channel_133fix/abstract_antenna/ppm_channel.lef"
released = "build/grade133/cygnus_ppm_11_outline_133fix.odb"

# The repair widens the pulse age and changes the APB handshake, so equiv
# proves the layout against the repair's own synthesis, and the bench, with
# the repair's tests added, carries the function from release 1.3.
[files]
synth = "$build/1_synth.v"
odb = "$build/$layout.odb"
gds = "$build/final.gds"

# RELEASE 1.1 OUTLINE AND PINS
# The grade is a drop-in for release 1.1's top. The start is release 1.1's
# die, core, rows, macros and pins, written from its final database into
# grade133/cygnus_ppm_11_outline.def by scripts/outline_def.tcl and read
# back by scripts/outline_odb.tcl, since a DEF carries no core area.
[frozen]
start = "$released"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repair keeps release 1.3's outline, ports, pins and pin order, which are release 1.1's, so that the chip changes only its views"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The grade's channel partition, with the antenna values of its pins
[[macro]]
name = "ppm_channel"
lef = "$channel_lef"
gds = "$channel_build/final.gds"
lib = { slow = "$channel_views/ppm_channel_slow.lib", typical = "$channel_views/ppm_channel_typ.lib", fast = "$channel_views/ppm_channel_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cygnus_ppm_133fix_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cygnus_ppm_133fix_shift.sdc"]

# PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# CROSSINGS
# In shift, test_mode bypasses the reset synchronizers, so this entry comes first there.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in test mode the tester drives both reset pins straight to every register of its domain and holds them inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer in its own domain and in the other domain's half of the APB handshake; there the other domain's reset clears only the answer state on clk and the request toggle and held request word on pclk, whose receivers are synchronizers or registers of the reset that clears them, and reaches the registers that compare the toggles, the answer word's receivers and the transfer state only as synchronized data, so its assertion never changes what a register of the other reset samples between two of its edges; in its own domain rst_n clears the request flags to values that hold the answer word's load enable at 0 while an answer waits for the pclk side, in whatever order clears within a clk period land, so it does not change the word that the pclk side may take either"

[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "response_toggle"]
reason = "APB request toggle (pclk to clk) and response toggle (clk to pclk), each into a ppm_sync"

[[crossing]]
scheme = "qualified"
from = ["request_addr", "request_write", "request_wdata"]
reason = "request words held from the pclk edge that toggles the request until the answer returns, and reloaded only as a transfer starts, which no clear of presetn can make happen while one waits; the clk side loads them while the synchronized toggle waits to be accepted"

[[crossing]]
scheme = "qualified"
from = ["response_rdata", "response_error"]
reason = "answer word and error flag, held from the clk edge that toggles the answer until the next access, which starts only after the pclk side has taken them, and changed by no reset: they have none, and their load enable is 0 while no access runs and is raised by no clear of rst_n; the pclk side reads them only while the synchronized toggle shows an answer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches chains 4 and 5 and the top part of chains 0 to 3, which run through the partitions first"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "a transfer starts on apb_psel alone, and the byte lane bits are ignored by 32-bit registers"

[[allow]]
what = "unread_input"
names = ["sample_data[14]", "sample_data[15]", "sample_data[30]", "sample_data[31]",
         "sample_data[46]", "sample_data[47]", "sample_data[62]", "sample_data[63]"]
reason = "each lane carries a 14-bit sample, and its top two bits are ignored"

[[allow]]
what = "constant_output"
names = ["desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
         "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]"]
reason = "bits 61 to 50 are reserved and 0 in both descriptor beats"
