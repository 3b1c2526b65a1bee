include = "signoff/kaval_smj.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kaval_smj/synth/synth.v"
def = "build/kaval_smj/layout/final.def"
gds = "build/kaval_smj/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kaval_smj.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaval_smj.sdc"]

# scan ports: 40% of their clock's period on each side, in both modes
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = ["a_*", "b_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# a second bench of the same top, beside the locked one: a disabled, idle pipe whose senders hold credits on
# one side only, for each side (the interface specification, section Enable changes)
[[extra_bench]]
top = "kaval_smj_gate_tb"
files = [
  "tb/kaval_smj_sender.sv",
  "tests/kaval_smj_gate_tb.sv",
]
plusargs = ["+test=hold_a", "+test=hold_b"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "smj_pipe"
lef = "build/smj_pipe/layout/smj_pipe_routed.lef"
gds = "build/smj_pipe/layout/final.gds"
lib = { slow = "build/smj_pipe/layout/smj_pipe_SS.lib", typical = "build/smj_pipe/layout/smj_pipe_TT.lib", fast = "build/smj_pipe/layout/smj_pipe_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.metastable", "u_core_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "asynchronous core reset pin, asserted at once and released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.metastable", "u_ring_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "asynchronous ring reset pin, asserted at once and released through the two-flop reset synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "while the chains shift, the tester holds rst_n and ring_rst_n inactive, so no reset crosses into a domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control"]
to = ["u_enable_sync.metastable"]
reason = "per-pipe enables from the ring's CONTROL register, levels that change only on a ring write, each through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request"]
to = ["u_snapshot.u_request_sync.metastable"]
reason = "snapshot request, a level of the four-phase handshake that falls only after the acknowledge is seen, through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.acknowledge"]
to = ["u_ring_node.u_acknowledge_sync.metastable"]
reason = "snapshot acknowledge, a level of the four-phase handshake that follows the synchronized request, through a two-flop synchronizer into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst"]
to = ["u_ring_node.u_core_reset_sync.metastable"]
reason = "core-in-reset status read by the ring's SNAPSHOT register, through a two-flop synchronizer into ring_clk: it is the registered core reset, which can be as short as three clk cycles (2.73 ns, rst_n low across one clk edge), less than one ring_clk period, and is then missed in some resets, as the Kaval-SMJ interface, section Core reset alone, states for SNAPSHOT bit 2"

[[crossing]]
scheme = "qualified"
from = ["g_counters[*].u_counters.u_keys_a.snapshot", "g_counters[*].u_counters.u_keys_b.snapshot",
        "g_counters[*].u_counters.u_results.snapshot", "g_counters[*].u_counters.u_stalls.snapshot",
        "g_counters[*].u_counters.u_jobs.snapshot", "g_counters[*].u_counters.refill_max_snapshot",
        "g_counters[*].u_counters.snapshot_errors", "u_snapshot.snapshot_high_water", "u_snapshot.u_cycles.snapshot"]
to = ["u_ring_node.ring_out_data"]
gated_by = ["u_ring_node.snapshot_valid"]
reason = "snapshot words, loaded in clk only at a capture and then held until the next request; the ring reads them as zero unless snapshot_valid is set, and snapshot_valid is set only from the synchronized acknowledge and cleared before the next request goes out"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; the sources tie scan_out low"

[[fault]]
name = "withdrawn_memory"
patch = "tests/faults/withdrawn_memory_top.patch"
command = "make synth-top"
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
  "build/platform/asap7/lib/NLDM/fakeram_256x128.lib",
]
