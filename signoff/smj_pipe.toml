include = "signoff/smj_pipe.limits.toml"
design = "designs/smj_pipe.json"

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
