# Kaval-SMJ join pipe (partition): limits from the requirements.
# Port budgets, drivers and loads of the partition follow the top's
# placement and are set in the project's own signoff/smj_pipe.toml.
kind = "block"
kit = "asap7"
cells = 54000                      # planned 27,000 cells (48,040 at synthesis with P = 4); ceiling kept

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
ir_drop_pct = 0.7                  # the pipe's share of the 2% per rail; the top has 1.3%

[routing]
top_layer = "M6"                   # pipes route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 1.2 }

[[goal]]
figure = "die_area_um2"            # square outline from 53% starting utilization of the frozen RTL
max = 22000                        # 147.96 um square is 21,892 um2
