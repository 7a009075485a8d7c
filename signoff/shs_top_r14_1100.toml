# Sampler top of release 1.4 at 1.1 GHz: revision 2 with the dispatcher's descriptor
# taken at acceptance, laid out with sclk at 909 ps and release 1.2's spare pool, over
# release 1.3's partitions
include = "signoff/shs_top_1100.limits.toml"
design = "designs/shs_top_r14_1100.json"
# Three times the tools' time-outs, as for the partition
patience = 3

[files]
synth = "build/shs_top_r14_1100/synth/shs_top.v"
def = "build/shs_top_r14_1100/final/shs_top.def"
gds = "build/shs_top_r14_1100/final/shs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/shs_top_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shs_top_1100.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "shs_part"
lef = "build/shs_part_1100/views/shs_part.lef"
gds = "build/shs_part_1100/final/shs_part.gds"
lib = { slow = "build/shs_part_1100/views/shs_part_ss.lib", fast = "build/shs_part_1100/views/shs_part_ff.lib", typical = "build/shs_part_1100/views/shs_part_tt.lib" }
report = "build/signoff/shs_part_1100/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL declares the scan ports and ties the top's chain outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*"]
modes = ["func"]
reason = "register request of the four-phase handshake, from hclk into a two-flop synchronizer on sclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_word*", "u_ahb.held_write*", "u_ahb.held_wdata*"]
modes = ["func"]
reason = "address, write flag and data held by load-only flops while the request is up; the sclk side reads them only at the access that the synchronized request starts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge*", "u_reset.sclk_running*", "u_regs.idle*"]
modes = ["func"]
reason = "acknowledge and the sclk side's running and idle status, into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_rdata*"]
modes = ["func"]
reason = "read data held on sclk from the access until the request falls; hclk takes it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["srst_n", "hrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# Scan ports, whose budget is the team's, and every port in shift, where the
# constraints keep each interface's share of the 10 ns period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

# Scan lockup and the unread transfer bit
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the top's scan chain 0 passes from its hclk flops to its sclk flops"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a BUSY transfer is answered as IDLE, so only htrans[1] tells a transfer from none"

# Updated kit: Liberty without the banned cells and the scaled extraction rules, at
# each corner
[[corner]]
name = "SS"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib*",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib*",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib*",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib*",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

# Drop-in for the 1.0 GHz part: the ports, pin shapes, pin order and outline of the 1.2
# base, which the grade is laid out anew on
[frozen]
start = "build/shs_top_r12/final/shs_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
