include = "signoff/smj_pipe.limits.toml"
design = "designs/smj_pipe.json"
patience = 8

[files]
synth = "build/smj_pipe/synth/synth.v"
def = "build/smj_pipe/layout/final.def"
gds = "build/smj_pipe/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smj_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smj_pipe.sdc"]

# the pipe's own port budgets: 40% of the period to the top on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# a second bench of the same top, beside the locked one: a disabled, idle pipe whose senders hold credits on
# one side only, for each side (the interface specification, section Enable changes)
[[extra_bench]]
top = "kaval_smj_gate_tb"
files = [
  "rtl/kaval_check_arm.sv",
  "rtl/kaval_sync.sv",
  "rtl/kaval_reset_sync.sv",
  "rtl/kaval_result_ram.sv",
  "rtl/kaval_result_buffer.sv",
  "rtl/kaval_input_stage.sv",
  "rtl/kaval_collector.sv",
  "rtl/kaval_axis_out.sv",
  "rtl/kaval_event_counter.sv",
  "rtl/kaval_pipe_counters.sv",
  "rtl/kaval_snapshot.sv",
  "rtl/kaval_ring_node.sv",
  "rtl/kaval_smj.sv",
  "tb/kaval_smj_sender.sv",
  "tests/kaval_smj_gate_tb.sv",
]
plusargs = ["+test=hold_a", "+test=hold_b"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# the top's result memory, simulated where the bench holds the pipe
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; the sources tie scan_out low"

[[fault]]
name = "withdrawn_memory"
patch = "tests/faults/withdrawn_memory_pipe.patch"
command = "make synth-pipe"
says = "withdrawn memory fakeregfile_64x64"
# the synthesis libraries, which a copy of a large build leaves out otherwise
needs = [
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "build/platform/asap7/lib/NLDM/fakeregfile_32x46.lib",
]
