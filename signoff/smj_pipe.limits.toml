# Kaval-SMJ join pipe (partition): limits from the requirements.
# Port budgets, drivers and loads of the partition follow the top's
# placement and are set in the project's own signoff/smj_pipe.toml.
kind = "block"
kit = "asap7"
cells = 54000                      # planned 27,000 cells; ceiling at twice the estimate

[timing]
max_delay_ns = 1.0                 # longest bound on an asynchronous input or crossing

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.2                  # the pipe's share of the 2% per rail; the top has 0.8%

[routing]
top_layer = "M6"                   # pipes route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 1.2 }
