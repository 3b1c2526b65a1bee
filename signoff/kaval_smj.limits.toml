# Kaval-SMJ top level: limits from the requirements.
kind = "block"
kit = "asap7"
cells = 32000                      # planned 16,000 cells of the top's own (27,027 at synthesis); ceiling kept

[timing]
max_delay_ns = 1.0                 # longest bound on an asynchronous input or crossing

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # core clock, 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]    # hold, setup

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                    # register ring, 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz, every clock
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["a_*", "b_*"]              # key lanes and their credits
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["res_*"]                   # result stream
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["ring_*"]                  # register ring, against ring_clk
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"                         # every port, clocks included, in every mode
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.3                  # the top's share of the 2% per rail; each pipe has 0.7%

[routing]
top_layer = "M7"                   # top signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 5.0 }

[[goal]]
figure = "bench_pipe_keys_per_cycle"     # FIGURE pipe_keys_per_cycle from the workload run
min = 7.6                                # 95% of four keys per side per pipe per cycle

[[goal]]
figure = "bench_refill_latency_cycles"   # FIGURE refill_latency_cycles: dequeue to refill of a queue head
max = 4

[[goal]]
figure = "die_area_um2"                  # 2:1 outline around the pipe cluster and its strips
max = 295000                             # 764.64 x 382.32 um is 292,337 um2
