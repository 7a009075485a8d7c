# Sampler partition of the 1.1 GHz grade (release 1.3): revision 2 laid out at 909 ps
# with release 1.2's spare pool, on the 1.2 base's outline and pins
include = "signoff/shs_part_1100.limits.toml"
design = "designs/shs_part_1100.json"
# Three times the tools' time-outs, as for the partitions of releases 1.1 and 1.2,
# whose RTL proof of u_raw.rq_slot[5] ran out of time with the default (runs W21, W22)
patience = 3

[files]
synth = "build/shs_part_1100/synth/shs_part.v"
def = "build/shs_part_1100/final/shs_part.def"
gds = "build/shs_part_1100/final/shs_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/shs_part_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shs_part_1100.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL declares the scan ports and ties scan_out low"

# Port budgets of the team, derived in the partition's constraints, the same shares of
# the period as release 1.1's: the outside of every input is held to 5% of the
# functional period at least (45.45 ps) and 0.5% of the shift period, which the top
# keeps against the partition's timing model.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.5, 25]
output_pct = [0, 50]

[[timing.port]]
name = "dq_*"
modes = ["func"]
input_pct = [5, 50]
output_pct = [0, 50]

[[timing.port]]
name = "mq_*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "mf_*"
modes = ["func"]
input_pct = [5, 50]

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_pct = [5, 50]
output_pct = [0, 50]

[[timing.port]]
name = "rr_*"
modes = ["func"]
input_pct = [5, 50]

[[timing.port]]
name = "pr_*"
modes = ["func"]
input_pct = [5, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_pct = [5, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [5, 50]
output_pct = [0, 50]

[[timing.port]]
name = "srst_n"
modes = ["func"]
input_pct = [5, 25]

# Reserved bits of the metadata word
[[allow]]
what = "unread_input"
names = ["mf_data[254]", "mf_data[255]"]
reason = "bits 255:254 of the metadata word are reserved and ignored by the specification; the top broadcasts the whole word"

# Corners of the updated kit, its Liberty without the banned cells and its extraction rules
[[corner]]
name = "SS"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

# Drop-in for the 1.0 GHz part: the ports, pin shapes, pin order and outline of the 1.2
# base, which the grade is laid out anew on
[frozen]
start = "build/shs_part_r12/final/shs_part.def"
keep = ["ports", "pins", "pin_order", "outline"]
