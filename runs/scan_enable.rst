=====================
Scan enable in shift
=====================

Until commit 90c4e3c both levels' constraints held ``scan_en`` at 1 by case
analysis in the shift mode and at 0 in func, so that no signed-off mode timed
the port's paths to the scan flops and the clock gates' test enables, and the
input delay set on it constrained nothing. Now the shift mode times
``scan_en`` as an ordinary input against its budget, 40% of the 10 ns shift
period after the mean clock edge. The func mode keeps the case analysis. The
top's layout flow keeps its setup false path from ``scan_en`` at the
functional period (``drop_scan_enable_setup`` in the flow's library, with its
reason); its hold stays timed there.

At the top ``scan_en`` also reaches the ring node's chain on ``ring_clk``.
Commit 90c4e3c gave it a second arrival on ``ring_clk`` and bounded each path
from one clock's arrival to the other clock's flops at one shift period; the
top's whole sign-off run on it failed its sdc check, whose limits allow no
``set_max_delay`` above 1 ns (the 4 ns budget alone exceeds that), and a
false path in its place leaves such a crossing without the bound that the
constrained check asks for. The shift mode now times ``clk`` and ``ring_clk``
together, as the tester drives them in phase at the shift period: there is
one arrival of ``scan_en``, on ``clk``, and the crossings' 1 ns bounds are
those of the func mode alone. The hold check from ``ring_clk`` to ``clk`` is
dropped in the shift mode: it covers only the functional paths from the ring
node into the core's synchronizers, whose first flops are scan flops that
take their scan input while ``scan_en`` is high, and it failed by up to
263 ps at SS because the ring clock's tree is not balanced against the
core's. No chain crosses between the clocks.

The tables below come from the project's flat timing sessions
(``scripts/flat_timing.py``, which now reports the endpoints timed from
``scan_en`` and the worst of them) in the shift mode at SS and FF, on the
layouts rebuilt from an empty build folder while these changes were made
(each rebuild gave the same final DEF of both levels, byte for byte): the
pipe alone (``pipe_timing``), the top with the pipes as their Liberty views
(``top_timing``) and the top with the four pipes' netlists and parasitics
(``flat_timing``), each table in that order, printed by
``flat_timing.py paths``. Lines are cut at 200 characters.

Before: the constraints of commit b2ae2aa
=========================================

No path from ``scan_en`` is timed at either level, in either corner.

::

   smj_pipe shift SS setup: worst    5675.2 ps, total          0.0 ps, 0 endpoints failing; worst b_cnt[1] (input port clocked by clk) -> b_cnt_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by cl
   smj_pipe shift SS hold : worst      24.5 ps, total          0.0 ps, 0 endpoints failing; worst u_a_queue.column_read_pointer[0]$_DFF_P_ -> u_a_queue.column_read_pointer[1]$_DFF_P_
   smj_pipe shift SS setup: from scan_en 0 endpoints timed, no path
   smj_pipe shift SS hold : from scan_en 0 endpoints timed, no path
   smj_pipe shift FF setup: worst    5819.1 ps, total          0.0 ps, 0 endpoints failing; worst stat_refill_max[1]$_DFF_P_ -> stat_refill_max[1] (output port clocked by clk)
   smj_pipe shift FF hold : worst       7.6 ps, total          0.0 ps, 0 endpoints failing; worst b_data[99] (input port clocked by clk) -> b_data_q[99]$_DFF_P_ (rising edge-triggered flip-flop clocked b
   smj_pipe shift FF setup: from scan_en 0 endpoints timed, no path
   smj_pipe shift FF hold : from scan_en 0 endpoints timed, no path
   flat setup and hold over 2 sessions: PASS
   kaval_smj shift SS setup: worst     126.2 ps, total          0.0 ps, 0 endpoints failing; worst g_counters[1].u_counters.u_jobs.snapshot[4]$_DFFE_PP_ -> u_ring_node.ring_out_data[4]$_DFF_P_
   kaval_smj shift SS hold : worst      31.7 ps, total          0.0 ps, 0 endpoints failing; worst u_result_buffer.row_pair$_DFF_P_ -> u_result_buffer.staged_data[42]$_DFFE_PP_
   kaval_smj shift SS setup: from scan_en 0 endpoints timed, no path
   kaval_smj shift SS hold : from scan_en 0 endpoints timed, no path
   kaval_smj shift FF setup: worst     442.8 ps, total          0.0 ps, 0 endpoints failing; worst g_counters[1].u_counters.u_jobs.snapshot[4]$_DFFE_PP_ -> u_ring_node.ring_out_data[4]$_DFF_P_
   kaval_smj shift FF hold : worst      12.1 ps, total          0.0 ps, 0 endpoints failing; worst u_result_buffer.row_pair$_DFF_P_ -> u_result_buffer.staged_data[42]$_DFFE_PP_
   kaval_smj shift FF setup: from scan_en 0 endpoints timed, no path
   kaval_smj shift FF hold : from scan_en 0 endpoints timed, no path
   flat setup and hold over 2 sessions: PASS
   kaval_smj shift SS setup: worst     126.2 ps, total          0.0 ps, 0 endpoints failing; worst g_counters[1].u_counters.u_jobs.snapshot[4]$_DFFE_PP_ -> u_ring_node.ring_out_data[4]$_DFF_P_
   kaval_smj shift SS hold : worst      24.5 ps, total          0.0 ps, 0 endpoints failing; worst u_pipe1/u_a_queue.column_read_pointer[0]$_DFF_P_ -> u_pipe1/u_a_queue.column_read_pointer[1]$_DFF_P_
   kaval_smj shift SS setup: from scan_en 0 endpoints timed, no path
   kaval_smj shift SS hold : from scan_en 0 endpoints timed, no path
   kaval_smj shift FF setup: worst     442.8 ps, total          0.0 ps, 0 endpoints failing; worst g_counters[1].u_counters.u_jobs.snapshot[4]$_DFFE_PP_ -> u_ring_node.ring_out_data[4]$_DFF_P_
   kaval_smj shift FF hold : worst       9.7 ps, total          0.0 ps, 0 endpoints failing; worst a_data[111] (input port clocked by clk) -> u_input_a.port_data_q[111]$_DFF_P_
   kaval_smj shift FF setup: from scan_en 0 endpoints timed, no path
   kaval_smj shift FF hold : from scan_en 0 endpoints timed, no path
   flat setup and hold over 2 sessions: PASS

After: the constraints of this record's commit
==============================================

The paths from ``scan_en`` reach 14,334 endpoints in a pipe, 9,197 at the top
(its own flops and the four pipes' ``scan_en`` pins) and 66,529 flat. The
worst setup is +2,468.8 ps at SS, on the top's path into
``u_input_b.pipe_data[124]``; the worst hold +189.8 ps at FF flat and
+37.1 ps inside a pipe. The shift mode's worst setup is now that of the
asynchronous reset's 1 ns bound, +439.7 ps at SS, since the paths between
the clocks are timed at the shift period; the worst hold is that of the
functional paths, as before. In the pipe the worst setup is now the path
from ``scan_en`` to its clock gate.

::

   smj_pipe shift SS setup: worst    5545.4 ps, total          0.0 ps, 0 endpoints failing; worst scan_en (input port clocked by clk) -> u_clock_gate.u_icg
   smj_pipe shift SS hold : worst      24.5 ps, total          0.0 ps, 0 endpoints failing; worst u_a_queue.column_read_pointer[0]$_DFF_P_ -> u_a_queue.column_read_pointer[1]$_DFF_P_
   smj_pipe shift SS setup: from scan_en 14334 endpoints timed, worst 5545.4 ps at u_clock_gate.u_icg/SE
   smj_pipe shift SS hold : from scan_en 14334 endpoints timed, worst 66.5 ps at u_a_queue.column_count[117]$_DFFE_PP_/SE
   smj_pipe shift FF setup: worst    5723.9 ps, total          0.0 ps, 0 endpoints failing; worst scan_en (input port clocked by clk) -> u_clock_gate.u_icg
   smj_pipe shift FF hold : worst       7.6 ps, total          0.0 ps, 0 endpoints failing; worst b_data[99] (input port clocked by clk) -> b_data_q[99]$_DFF_P_ (rising edge-triggered flip-flop clocked b
   smj_pipe shift FF setup: from scan_en 14334 endpoints timed, worst 5723.9 ps at u_clock_gate.u_icg/SE
   smj_pipe shift FF hold : from scan_en 14334 endpoints timed, worst 37.1 ps at u_result_fifo.read_pointer[0]$_DFF_P_/SE
   flat setup and hold over 2 sessions: PASS
   kaval_smj shift SS setup: worst     439.7 ps, total          0.0 ps, 0 endpoints failing; worst rst_n (input port) -> u_core_reset_sync.rst_n_sync$_DFF_PN0_
   kaval_smj shift SS hold : worst      31.7 ps, total          0.0 ps, 0 endpoints failing; worst u_result_buffer.row_pair$_DFF_P_ -> u_result_buffer.staged_data[42]$_DFFE_PP_
   kaval_smj shift SS setup: from scan_en 9197 endpoints timed, worst 2468.8 ps at u_input_b.pipe_data[124]$_DFF_P_/SE
   kaval_smj shift SS hold : from scan_en 9197 endpoints timed, worst 437.6 ps at u_collector.result_data_q[873]$_DFF_P_/SE
   kaval_smj shift FF setup: worst     714.4 ps, total          0.0 ps, 0 endpoints failing; worst rst_n (input port) -> u_core_reset_sync.rst_n_sync$_DFF_PN0_
   kaval_smj shift FF hold : worst      12.1 ps, total          0.0 ps, 0 endpoints failing; worst u_result_buffer.row_pair$_DFF_P_ -> u_result_buffer.staged_data[42]$_DFFE_PP_
   kaval_smj shift FF setup: from scan_en 9197 endpoints timed, worst 4279.1 ps at u_input_b.pipe_data[124]$_DFF_P_/SE
   kaval_smj shift FF hold : from scan_en 9197 endpoints timed, worst 209.3 ps at g_counters[0].u_counters.u_keys_a.snapshot[0]$_DFFE_PP_/SE
   flat setup and hold over 2 sessions: PASS
   kaval_smj shift SS setup: worst     439.7 ps, total          0.0 ps, 0 endpoints failing; worst rst_n (input port) -> u_core_reset_sync.rst_n_sync$_DFF_PN0_
   kaval_smj shift SS hold : worst      24.5 ps, total          0.0 ps, 0 endpoints failing; worst u_pipe1/u_a_queue.column_read_pointer[0]$_DFF_P_ -> u_pipe1/u_a_queue.column_read_pointer[1]$_DFF_P_
   kaval_smj shift SS setup: from scan_en 66529 endpoints timed, worst 2469.8 ps at u_input_b.pipe_data[124]$_DFF_P_/SE
   kaval_smj shift SS hold : from scan_en 66529 endpoints timed, worst 428.7 ps at u_collector.result_data_q[873]$_DFF_P_/SE
   kaval_smj shift FF setup: worst     714.4 ps, total          0.0 ps, 0 endpoints failing; worst rst_n (input port) -> u_core_reset_sync.rst_n_sync$_DFF_PN0_
   kaval_smj shift FF hold : worst       9.7 ps, total          0.0 ps, 0 endpoints failing; worst a_data[111] (input port clocked by clk) -> u_input_a.port_data_q[111]$_DFF_P_
   kaval_smj shift FF setup: from scan_en 66529 endpoints timed, worst 4298.4 ps at u_input_b.pipe_data[124]$_DFF_P_/SE
   kaval_smj shift FF hold : from scan_en 66529 endpoints timed, worst 189.8 ps at g_counters[0].u_counters.u_keys_a.snapshot[0]$_DFFE_PP_/SE
   flat setup and hold over 2 sessions: PASS

The sign-off command's slack check on the pipe in the shift mode
(``signoff run --only sdc,constrained,exceptions,slack``, 22:53 on
2026-12-21) gives its worst setup as +5.545 ns at SS, from ``scan_en`` to
``u_clock_gate.u_icg/SE``, as above.

The top's worst path from ``scan_en`` passes 31 buffers after the port
buffer, placed by the layout's slew repair, and takes 3.37 ns at SS: the net
is not built as a balanced tree. It meets the budget with the margin above.
