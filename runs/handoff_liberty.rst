==============
Hand-off views
==============

Records of the hand-off views and of ``make liberty-check``, newest first:
release 1.0.1 (layout run 12, commit 0bc2a33), layout run 11 (commit 84fce1d), release 1.0.1's first layouts
(run 10, commit 013490f), run 9 (release 1.0, commit 72cc2e9) and run 8
(commit 21d9a37).

Release 1.0.1: layout run 12
============================

``make handoff`` and ``make liberty-check THREADS=4`` on 2026-12-21 from
12:10 in the build folder of the clean clone of commit 0bc2a33 whose ``make
signoff`` records release 1.0.1, on its layouts (layout run 12c of the top,
run 10 of the pipe). Same check and ports as below, tolerance 5 ps. The SS
view's minimum period of ``clk`` is 863.4 ps (the 909 ps period less the
top's worst setup at SS), that of ``ring_clk`` 2,002.7 ps.

SS, PASS, largest difference +1.0 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -207.0        -207.0     -0.0
   a_data[5]          clk       setup                  fall       -197.4        -197.4     -0.0
   a_data[5]          clk       hold                   rise       301.7         301.7      -0.0
   a_data[5]          clk       hold                   fall       298.2         298.2      +0.0
   b_valid[3]         clk       setup                  rise       -131.1        -131.1     +0.0
   b_valid[3]         clk       setup                  fall       -129.5        -129.5     -0.0
   b_valid[3]         clk       hold                   rise       221.4         221.4      -0.0
   b_valid[3]         clk       hold                   fall       233.2         233.2      +0.0
   res_tready         clk       setup                  rise       -39.6         -39.6      +0.0
   res_tready         clk       setup                  fall       -19.2         -19.2      -0.0
   res_tready         clk       hold                   rise       291.8         291.8      +0.0
   res_tready         clk       hold                   fall       283.5         283.5      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       53.5          53.5       -0.0
   ring_in_data[17]   ring_clk  setup                  fall       63.3          63.3       +0.0
   ring_in_data[17]   ring_clk  hold                   rise       2.0           2.0        +0.0
   ring_in_data[17]   ring_clk  hold                   fall       -1.2          -1.2       -0.0
   a_credit[1]        clk       clock-to-output late   rise       652.9         652.3      +0.6
   a_credit[1]        clk       clock-to-output late   fall       645.0         644.6      +0.4
   a_credit[1]        clk       clock-to-output early  rise       572.8         573.0      -0.1
   a_credit[1]        clk       clock-to-output early  fall       566.3         566.4      -0.2
   b_ready[2]         clk       clock-to-output late   rise       593.1         592.5      +0.6
   b_ready[2]         clk       clock-to-output late   fall       585.0         584.4      +0.5
   b_ready[2]         clk       clock-to-output early  rise       520.1         520.1      -0.0
   b_ready[2]         clk       clock-to-output early  fall       512.5         512.5      -0.0
   res_tdata[200]     clk       clock-to-output late   rise       653.0         652.5      +0.5
   res_tdata[200]     clk       clock-to-output late   fall       639.3         638.9      +0.4
   res_tdata[200]     clk       clock-to-output early  rise       566.3         566.6      -0.3
   res_tdata[200]     clk       clock-to-output early  fall       554.0         554.5      -0.5
   res_tvalid         clk       clock-to-output late   rise       693.5         692.7      +0.8
   res_tvalid         clk       clock-to-output late   fall       687.0         686.0      +1.0
   res_tvalid         clk       clock-to-output early  rise       604.7         604.8      -0.1
   res_tvalid         clk       clock-to-output early  fall       598.3         598.5      -0.2
   ring_out_data[10]  ring_clk  clock-to-output late   rise       326.1         326.0      +0.1
   ring_out_data[10]  ring_clk  clock-to-output late   fall       303.7         303.8      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  rise       287.2         287.3      -0.2
   ring_out_data[10]  ring_clk  clock-to-output early  fall       267.1         267.2      -0.2

   Liberty view against flat timing, kaval_smj func SS: 36 figures of 9 ports, largest difference +1.0 ps (res_tvalid clock-to-output late, fall), tolerance 5 ps: PASS

FF, PASS, largest difference +0.6 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -172.3        -172.3     -0.0
   a_data[5]          clk       setup                  fall       -174.4        -174.4     -0.0
   a_data[5]          clk       hold                   rise       231.9         231.9      +0.0
   a_data[5]          clk       hold                   fall       235.6         235.6      +0.0
   b_valid[3]         clk       setup                  rise       -127.1        -127.1     +0.0
   b_valid[3]         clk       setup                  fall       -118.3        -118.3     -0.0
   b_valid[3]         clk       hold                   rise       186.0         186.0      +0.0
   b_valid[3]         clk       hold                   fall       186.5         186.5      +0.0
   res_tready         clk       setup                  rise       -73.5         -73.5      +0.0
   res_tready         clk       setup                  fall       -69.2         -69.2      +0.0
   res_tready         clk       hold                   rise       229.1         229.1      +0.0
   res_tready         clk       hold                   fall       227.0         227.0      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       8.4           8.4        +0.0
   ring_in_data[17]   ring_clk  setup                  fall       5.1           5.1        -0.0
   ring_in_data[17]   ring_clk  hold                   rise       22.3          22.3       +0.0
   ring_in_data[17]   ring_clk  hold                   fall       28.2          28.2       +0.0
   a_credit[1]        clk       clock-to-output late   rise       421.5         421.3      +0.2
   a_credit[1]        clk       clock-to-output late   fall       418.2         418.0      +0.2
   a_credit[1]        clk       clock-to-output early  rise       370.0         370.2      -0.1
   a_credit[1]        clk       clock-to-output early  fall       367.3         367.5      -0.2
   b_ready[2]         clk       clock-to-output late   rise       381.0         380.5      +0.4
   b_ready[2]         clk       clock-to-output late   fall       379.5         379.1      +0.5
   b_ready[2]         clk       clock-to-output early  rise       333.5         333.6      -0.0
   b_ready[2]         clk       clock-to-output early  fall       332.2         332.2      -0.0
   res_tdata[200]     clk       clock-to-output late   rise       413.2         412.9      +0.3
   res_tdata[200]     clk       clock-to-output late   fall       410.8         410.5      +0.3
   res_tdata[200]     clk       clock-to-output early  rise       359.2         359.5      -0.3
   res_tdata[200]     clk       clock-to-output early  fall       357.0         357.2      -0.2
   res_tvalid         clk       clock-to-output late   rise       442.5         441.9      +0.6
   res_tvalid         clk       clock-to-output late   fall       438.7         438.2      +0.5
   res_tvalid         clk       clock-to-output early  rise       386.2         386.3      -0.1
   res_tvalid         clk       clock-to-output early  fall       382.8         382.9      -0.1
   ring_out_data[10]  ring_clk  clock-to-output late   rise       175.1         175.2      -0.1
   ring_out_data[10]  ring_clk  clock-to-output late   fall       170.6         170.7      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  rise       154.4         154.5      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  fall       150.3         150.4      -0.1

   Liberty view against flat timing, kaval_smj func FF: 36 figures of 9 ports, largest difference +0.6 ps (res_tvalid clock-to-output late, rise), tolerance 5 ps: PASS

Release 1.0.1: layout run 11
============================

``make handoff`` and ``make liberty-check THREADS=4`` in the main build folder
on 2026-12-21 at 08:30, on the layouts of commit 84fce1d (the final DEF of
both levels the same as in that commit's ``make signoff`` from an empty build
folder in a clean clone). From this layout run on, the views' parasitics come
from the extraction that sign-off uses (``extract_wires`` in the flow), and the
flat sessions read the same extraction. Same check and ports as below,
tolerance 5 ps.

SS, PASS, largest difference +1.0 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -236.9        -236.9     -0.0
   a_data[5]          clk       setup                  fall       -231.1        -231.1     +0.0
   a_data[5]          clk       hold                   rise       330.2         330.2      +0.0
   a_data[5]          clk       hold                   fall       330.3         330.3      -0.0
   b_valid[3]         clk       setup                  rise       -140.5        -140.5     -0.0
   b_valid[3]         clk       setup                  fall       -138.3        -138.3     +0.0
   b_valid[3]         clk       hold                   rise       232.4         232.4      -0.0
   b_valid[3]         clk       hold                   fall       243.8         243.8      +0.0
   res_tready         clk       setup                  rise       -44.6         -44.6      +0.0
   res_tready         clk       setup                  fall       -24.2         -24.2      -0.0
   res_tready         clk       hold                   rise       298.7         298.7      +0.0
   res_tready         clk       hold                   fall       290.4         290.4      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       30.3          30.3       +0.0
   ring_in_data[17]   ring_clk  setup                  fall       36.2          36.2       +0.0
   ring_in_data[17]   ring_clk  hold                   rise       22.0          22.0       +0.0
   ring_in_data[17]   ring_clk  hold                   fall       22.5          22.5       -0.0
   a_credit[1]        clk       clock-to-output late   rise       659.9         659.2      +0.6
   a_credit[1]        clk       clock-to-output late   fall       652.0         651.6      +0.4
   a_credit[1]        clk       clock-to-output early  rise       577.8         578.0      -0.1
   a_credit[1]        clk       clock-to-output early  fall       571.3         571.5      -0.2
   b_ready[2]         clk       clock-to-output late   rise       600.1         599.4      +0.6
   b_ready[2]         clk       clock-to-output late   fall       592.2         591.4      +0.8
   b_ready[2]         clk       clock-to-output early  rise       525.1         525.1      -0.0
   b_ready[2]         clk       clock-to-output early  fall       517.5         517.5      -0.0
   res_tdata[200]     clk       clock-to-output late   rise       659.9         659.4      +0.5
   res_tdata[200]     clk       clock-to-output late   fall       646.2         645.8      +0.4
   res_tdata[200]     clk       clock-to-output early  rise       571.3         571.5      -0.3
   res_tdata[200]     clk       clock-to-output early  fall       559.0         559.4      -0.5
   res_tvalid         clk       clock-to-output late   rise       700.4         699.6      +0.8
   res_tvalid         clk       clock-to-output late   fall       693.9         692.9      +1.0
   res_tvalid         clk       clock-to-output early  rise       609.7         609.8      -0.1
   res_tvalid         clk       clock-to-output early  fall       603.2         603.4      -0.2
   ring_out_data[10]  ring_clk  clock-to-output late   rise       325.9         325.8      +0.1
   ring_out_data[10]  ring_clk  clock-to-output late   fall       303.6         303.7      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  rise       287.0         287.2      -0.2
   ring_out_data[10]  ring_clk  clock-to-output early  fall       266.9         267.1      -0.2

   Liberty view against flat timing, kaval_smj func SS: 36 figures of 9 ports, largest difference +1.0 ps (res_tvalid clock-to-output late, fall), tolerance 5 ps: PASS

FF, PASS, largest difference +0.6 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -186.7        -186.7     -0.0
   a_data[5]          clk       setup                  fall       -189.7        -189.7     +0.0
   a_data[5]          clk       hold                   rise       245.7         245.7      +0.0
   a_data[5]          clk       hold                   fall       250.2         250.1      +0.0
   b_valid[3]         clk       setup                  rise       -131.9        -131.9     +0.0
   b_valid[3]         clk       setup                  fall       -123.2        -123.2     +0.0
   b_valid[3]         clk       hold                   rise       191.6         191.6      +0.0
   b_valid[3]         clk       hold                   fall       192.3         192.3      +0.0
   res_tready         clk       setup                  rise       -76.2         -76.2      +0.0
   res_tready         clk       setup                  fall       -71.8         -71.8      +0.0
   res_tready         clk       hold                   rise       232.7         232.7      -0.0
   res_tready         clk       hold                   fall       230.5         230.5      -0.0
   ring_in_data[17]   ring_clk  setup                  rise       -3.0          -3.0       +0.0
   ring_in_data[17]   ring_clk  setup                  fall       -6.8          -6.8       -0.0
   ring_in_data[17]   ring_clk  hold                   rise       32.2          32.2       +0.0
   ring_in_data[17]   ring_clk  hold                   fall       38.6          38.6       +0.0
   a_credit[1]        clk       clock-to-output late   rise       425.1         424.9      +0.2
   a_credit[1]        clk       clock-to-output late   fall       421.8         421.6      +0.1
   a_credit[1]        clk       clock-to-output early  rise       372.8         372.9      -0.2
   a_credit[1]        clk       clock-to-output early  fall       370.0         370.2      -0.2
   b_ready[2]         clk       clock-to-output late   rise       384.5         384.1      +0.4
   b_ready[2]         clk       clock-to-output late   fall       383.1         382.6      +0.5
   b_ready[2]         clk       clock-to-output early  rise       336.2         336.2      -0.0
   b_ready[2]         clk       clock-to-output early  fall       334.8         334.8      -0.0
   res_tdata[200]     clk       clock-to-output late   rise       416.7         416.4      +0.3
   res_tdata[200]     clk       clock-to-output late   fall       414.3         414.0      +0.3
   res_tdata[200]     clk       clock-to-output early  rise       361.9         362.1      -0.3
   res_tdata[200]     clk       clock-to-output early  fall       359.6         359.8      -0.2
   res_tvalid         clk       clock-to-output late   rise       446.0         445.4      +0.6
   res_tvalid         clk       clock-to-output late   fall       442.3         441.7      +0.6
   res_tvalid         clk       clock-to-output early  rise       388.8         388.9      -0.1
   res_tvalid         clk       clock-to-output early  fall       385.5         385.5      -0.1
   ring_out_data[10]  ring_clk  clock-to-output late   rise       175.0         175.1      -0.1
   ring_out_data[10]  ring_clk  clock-to-output late   fall       170.5         170.6      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  rise       154.3         154.4      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  fall       150.2         150.3      -0.1

   Liberty view against flat timing, kaval_smj func FF: 36 figures of 9 ports, largest difference +0.6 ps (res_tvalid clock-to-output late, fall), tolerance 5 ps: PASS

The SS view's minimum period of ``clk`` is 863.3 ps (909 ps less the top's
worst setup on these parasitics, +45.7 ps); release 1.0.1's first layouts
gave 911.3 ps on laypnr's extraction.

Release 1.0.1: layout run 10
============================

``make handoff`` and ``make liberty-check THREADS=4`` in the main build folder
on 2026-12-21, 03:26 to 03:27, on the layouts of commit 013490f; the same
commit's ``make signoff`` from an empty build folder in a clean clone built
the same final DEF of both levels (same sha256). Same check as below, with
the same ports; each corner's session is the top's Liberty view as one cell
in a wrapper against the top's netlist timed flat with the four pipes'
netlists and every instance's parasitics, tolerance 5 ps.

SS, PASS, largest difference +1.1 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -212.7        -212.7     -0.0
   a_data[5]          clk       setup                  fall       -200.6        -200.6     -0.0
   a_data[5]          clk       hold                   rise       318.8         318.8      -0.0
   a_data[5]          clk       hold                   fall       313.8         313.8      +0.0
   b_valid[3]         clk       setup                  rise       -147.3        -147.3     -0.0
   b_valid[3]         clk       setup                  fall       -117.2        -117.3     +0.0
   b_valid[3]         clk       hold                   rise       258.6         258.6      +0.0
   b_valid[3]         clk       hold                   fall       239.3         239.3      -0.0
   res_tready         clk       setup                  rise       -53.6         -53.6      +0.0
   res_tready         clk       setup                  fall       -45.7         -45.7      +0.0
   res_tready         clk       hold                   rise       342.8         342.8      -0.0
   res_tready         clk       hold                   fall       333.1         333.1      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       105.6         105.6      -0.0
   ring_in_data[17]   ring_clk  setup                  fall       115.3         115.3      +0.0
   ring_in_data[17]   ring_clk  hold                   rise       -61.2         -61.2      -0.0
   ring_in_data[17]   ring_clk  hold                   fall       -64.5         -64.5      +0.0
   a_credit[1]        clk       clock-to-output late   rise       721.3         720.6      +0.7
   a_credit[1]        clk       clock-to-output late   fall       717.3         716.6      +0.7
   a_credit[1]        clk       clock-to-output early  rise       631.2         631.3      -0.1
   a_credit[1]        clk       clock-to-output early  fall       627.6         627.7      -0.1
   b_ready[2]         clk       clock-to-output late   rise       641.5         640.9      +0.6
   b_ready[2]         clk       clock-to-output late   fall       624.1         623.5      +0.5
   b_ready[2]         clk       clock-to-output early  rise       558.7         559.0      -0.2
   b_ready[2]         clk       clock-to-output early  fall       543.3         543.5      -0.2
   res_tdata[200]     clk       clock-to-output late   rise       700.1         699.7      +0.3
   res_tdata[200]     clk       clock-to-output late   fall       684.6         684.2      +0.4
   res_tdata[200]     clk       clock-to-output early  rise       606.5         607.2      -0.7
   res_tdata[200]     clk       clock-to-output early  fall       592.6         593.2      -0.5
   res_tvalid         clk       clock-to-output late   rise       734.5         733.8      +0.7
   res_tvalid         clk       clock-to-output late   fall       738.2         737.1      +1.1
   res_tvalid         clk       clock-to-output early  rise       636.4         636.6      -0.1
   res_tvalid         clk       clock-to-output early  fall       639.7         639.8      -0.2
   ring_out_data[10]  ring_clk  clock-to-output late   rise       236.7         236.7      -0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       231.6         231.6      +0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       208.8         208.9      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  fall       204.0         204.0      -0.0

FF, PASS, largest difference +0.6 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -183.6        -183.6     +0.0
   a_data[5]          clk       setup                  fall       -186.1        -186.0     -0.0
   a_data[5]          clk       hold                   rise       248.5         248.5      +0.0
   a_data[5]          clk       hold                   fall       254.4         254.4      +0.0
   b_valid[3]         clk       setup                  rise       -156.3        -156.3     +0.0
   b_valid[3]         clk       setup                  fall       -157.4        -157.4     -0.0
   b_valid[3]         clk       hold                   rise       224.8         224.8      -0.0
   b_valid[3]         clk       hold                   fall       231.0         231.0      +0.0
   res_tready         clk       setup                  rise       -84.9         -84.9      -0.0
   res_tready         clk       setup                  fall       -83.1         -83.1      +0.0
   res_tready         clk       hold                   rise       255.1         255.1      +0.0
   res_tready         clk       hold                   fall       251.3         251.3      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       46.0          46.0       -0.0
   ring_in_data[17]   ring_clk  setup                  fall       42.8          42.8       -0.0
   ring_in_data[17]   ring_clk  hold                   rise       -22.4         -22.4      -0.0
   ring_in_data[17]   ring_clk  hold                   fall       -17.2         -17.2      -0.0
   a_credit[1]        clk       clock-to-output late   rise       470.7         470.1      +0.5
   a_credit[1]        clk       clock-to-output late   fall       464.5         464.0      +0.5
   a_credit[1]        clk       clock-to-output early  rise       412.4         412.5      -0.1
   a_credit[1]        clk       clock-to-output early  fall       407.0         407.1      -0.1
   b_ready[2]         clk       clock-to-output late   rise       409.9         409.6      +0.3
   b_ready[2]         clk       clock-to-output late   fall       407.8         407.4      +0.3
   b_ready[2]         clk       clock-to-output early  rise       357.4         357.6      -0.2
   b_ready[2]         clk       clock-to-output early  fall       355.6         355.8      -0.2
   res_tdata[200]     clk       clock-to-output late   rise       434.4         434.2      +0.3
   res_tdata[200]     clk       clock-to-output late   fall       432.3         431.9      +0.4
   res_tdata[200]     clk       clock-to-output early  rise       378.1         378.3      -0.2
   res_tdata[200]     clk       clock-to-output early  fall       375.9         376.1      -0.2
   res_tvalid         clk       clock-to-output late   rise       461.1         460.6      +0.4
   res_tvalid         clk       clock-to-output late   fall       460.8         460.2      +0.6
   res_tvalid         clk       clock-to-output early  rise       401.2         401.3      -0.1
   res_tvalid         clk       clock-to-output early  fall       401.0         401.1      -0.1
   ring_out_data[10]  ring_clk  clock-to-output late   rise       118.5         118.5      +0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       117.0         117.0      +0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       104.4         104.4      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  fall       103.1         103.1      -0.0


Run 9: the final layouts
========================

The hand-off of run 9 was collected by ``make layout handoff`` in a clean
clone of commit 72cc2e9 with an empty build folder (18:22 to 18:28; the
``MANIFEST`` of each level names commit 72cc2e9 and 12 files). The same
commit's ``make signoff`` from an empty build folder built the same layouts:
the top's final DEF, LEF, netlist, SS and FF Liberty views and SS parasitics
and the pipe's final DEF, routed LEF and netlist have the same sha256 in both
build folders (compared on those files only).

Liberty view against flat timing
--------------------------------

``make liberty-check THREADS=4 CHECK_THREADS=3`` in that clone, 18:42 to 18:43
(43 s for both corners on 3 threads), the same check as for run 8 below: the
top's Liberty view of each corner as one cell in a wrapper against the top's
netlist timed flat with the four pipes' netlists and the parasitics of every
instance, under the functional constraints that the views were written from,
tolerance 5 ps. ``THREADS=4`` is the value that the build was made with: the
synthesis stamps hold it, and another value would have synthesized and laid
out both levels again. Make ran with a stamp command that computes each stamp
and compares it without writing it (every one was the same), and no file of
the build outside ``checks/`` changed (sizes and times listed before and
after). In both flat sessions the 830 drivers without parasitics drive no
load.

SS, PASS, largest difference +0.9 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -199.8        -199.8     +0.0
   a_data[5]          clk       setup                  fall       -226.9        -226.9     +0.0
   a_data[5]          clk       hold                   rise       299.9         299.9      -0.0
   a_data[5]          clk       hold                   fall       334.6         334.6      +0.0
   b_valid[3]         clk       setup                  rise       -133.8        -133.8     +0.0
   b_valid[3]         clk       setup                  fall       -127.7        -127.7     +0.0
   b_valid[3]         clk       hold                   rise       238.7         238.7      +0.0
   b_valid[3]         clk       hold                   fall       239.0         239.0      -0.0
   res_tready         clk       setup                  rise       -68.8         -68.8      -0.0
   res_tready         clk       setup                  fall       -44.6         -44.6      +0.0
   res_tready         clk       hold                   rise       314.3         314.3      +0.0
   res_tready         clk       hold                   fall       317.3         317.3      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       80.5          80.6       -0.0
   ring_in_data[17]   ring_clk  setup                  fall       86.5          86.5       +0.0
   ring_in_data[17]   ring_clk  hold                   rise       -40.2         -40.2      +0.0
   ring_in_data[17]   ring_clk  hold                   fall       -39.8         -39.8      -0.0
   a_credit[1]        clk       clock-to-output late   rise       673.1         672.2      +0.9
   a_credit[1]        clk       clock-to-output late   fall       673.4         672.6      +0.8
   a_credit[1]        clk       clock-to-output early  rise       584.3         584.6      -0.3
   a_credit[1]        clk       clock-to-output early  fall       584.6         584.9      -0.2
   b_ready[2]         clk       clock-to-output late   rise       630.5         629.9      +0.6
   b_ready[2]         clk       clock-to-output late   fall       613.1         612.6      +0.6
   b_ready[2]         clk       clock-to-output early  rise       549.5         549.7      -0.2
   b_ready[2]         clk       clock-to-output early  fall       534.1         534.3      -0.2
   res_tdata[200]     clk       clock-to-output late   rise       672.3         671.9      +0.5
   res_tdata[200]     clk       clock-to-output late   fall       659.6         659.1      +0.5
   res_tdata[200]     clk       clock-to-output early  rise       581.1         581.2      -0.1
   res_tdata[200]     clk       clock-to-output early  fall       570.0         570.0      -0.0
   res_tvalid         clk       clock-to-output late   rise       741.2         740.5      +0.8
   res_tvalid         clk       clock-to-output late   fall       738.5         737.6      +0.8
   res_tvalid         clk       clock-to-output early  rise       644.3         644.7      -0.4
   res_tvalid         clk       clock-to-output early  fall       641.4         641.9      -0.5
   ring_out_data[10]  ring_clk  clock-to-output late   rise       233.8         233.9      -0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       228.3         228.3      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       205.0         205.1      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  fall       199.9         199.9      -0.1

FF, PASS, largest difference +0.6 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -178.1        -178.1     +0.0
   a_data[5]          clk       setup                  fall       -185.7        -185.6     -0.0
   a_data[5]          clk       hold                   rise       239.1         239.1      -0.0
   a_data[5]          clk       hold                   fall       251.6         251.6      +0.0
   b_valid[3]         clk       setup                  rise       -97.7         -97.7      +0.0
   b_valid[3]         clk       setup                  fall       -83.7         -83.7      +0.0
   b_valid[3]         clk       hold                   rise       165.8         165.7      +0.0
   b_valid[3]         clk       hold                   fall       158.6         158.6      +0.0
   res_tready         clk       setup                  rise       -85.4         -85.4      +0.0
   res_tready         clk       setup                  fall       -78.2         -78.2      +0.0
   res_tready         clk       hold                   rise       237.7         237.7      -0.0
   res_tready         clk       hold                   fall       239.5         239.5      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       33.6          33.6       +0.0
   ring_in_data[17]   ring_clk  setup                  fall       29.8          29.8       +0.0
   ring_in_data[17]   ring_clk  hold                   rise       -11.8         -11.8      +0.0
   ring_in_data[17]   ring_clk  hold                   fall       -5.1          -5.1       -0.0
   a_credit[1]        clk       clock-to-output late   rise       451.0         450.5      +0.5
   a_credit[1]        clk       clock-to-output late   fall       457.7         457.2      +0.4
   a_credit[1]        clk       clock-to-output early  rise       393.0         393.0      -0.1
   a_credit[1]        clk       clock-to-output early  fall       398.9         399.0      -0.1
   b_ready[2]         clk       clock-to-output late   rise       394.3         393.9      +0.3
   b_ready[2]         clk       clock-to-output late   fall       392.0         391.7      +0.3
   b_ready[2]         clk       clock-to-output early  rise       343.9         344.1      -0.2
   b_ready[2]         clk       clock-to-output early  fall       341.9         342.1      -0.2
   res_tdata[200]     clk       clock-to-output late   rise       415.7         415.4      +0.3
   res_tdata[200]     clk       clock-to-output late   fall       414.1         413.8      +0.3
   res_tdata[200]     clk       clock-to-output early  rise       360.8         361.1      -0.3
   res_tdata[200]     clk       clock-to-output early  fall       359.3         359.6      -0.3
   res_tvalid         clk       clock-to-output late   rise       456.8         456.1      +0.6
   res_tvalid         clk       clock-to-output late   fall       457.0         456.4      +0.6
   res_tvalid         clk       clock-to-output early  rise       398.1         398.2      -0.1
   res_tvalid         clk       clock-to-output early  fall       398.4         398.5      -0.1
   ring_out_data[10]  ring_clk  clock-to-output late   rise       116.9         116.9      +0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       115.5         115.5      +0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       102.6         102.6      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  fall       101.3         101.3      -0.0

The inputs agree to within 0.05 ps (every difference rounds to 0.0). The
outputs differ by up to 0.9 ps at SS and 0.6 ps at FF: the view's late
clock-to-output times are up to 0.9 ps later and its early ones up to 0.5 ps
earlier than flat, as in run 8. The figures themselves differ from run 8's: at
SS the hold time of ``a_data[5]`` falling rose from 288.6 to 334.6 ps and the
late clock-to-output of ``res_tvalid`` rising from 706.0 to 741.2 ps. The
check on a bad input (the SS view against FF timing) and the derate comparison
were not run again on run 9.

Hand-off constraints
--------------------

The same ``make handoff`` wrote each level's constraints of each mode and
read each file back alone on the layout; every port's slack and the worst
slacks were the same as from the level's own constraints, in each of the four
comparisons (582 ports of the pipe, 1,632 of the top).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Commands
     - Worst setup and hold slack over SS, TT and FF (ps)
   * - ``smj_pipe``, func
     - 20
     - +29.2, +1.1
   * - ``smj_pipe``, shift
     - 20
     - +5,673.0, +1.1
   * - ``kaval_smj``, func
     - 39
     - +5.9, +9.6
   * - ``kaval_smj``, shift
     - 39
     - +450.4, +9.6

As in run 8, these sessions time the layout flow's netlists with the pipe's
Liberty views and the flow's extraction, so their slacks are not the
sign-off's. The top's constraints of run 9 take ``u_result_buffer.meta[882]``
as the reference register of ``clk`` and ``u_ring_node.ring_out_data[57]`` as
that of ``ring_clk``; the mean arrivals from the clock pins that the files
state are 460.9, 360.9 and 309.2 ps at SS, TT and FF for ``clk`` and 53.9,
41.0 and 34.6 ps for ``ring_clk``.

Run 8: the earlier record
=========================

What was run on the build of layout run 8 of the top and of the pipe's layout
of the same commit (21d9a37): the cache folder ``build2`` that ``build`` linked
to then. The targets ran on a hard-linked copy of that folder, with make told to
take every layout and synthesis file as made (``-o``), because the copy's
content stamps name the original folder and would have started the layout
again. The views, netlists and parasitics read here are those of the layout
flow (the finish stage's ``final.v``, the views' own extraction at each
corner), not those of a whole sign-off run, since no whole run of run 8
was made.

Liberty view against flat timing
--------------------------------

``make liberty-check`` (``scripts/liberty_vs_flat.py``): at SS and at FF the
top's Liberty view of that corner is timed as one cell in a wrapper, and the
top's netlist is timed flat with the four pipes' netlists and the parasitics
of every instance (``read_spef -path`` for each pipe), both under the
functional constraints that the views were written from (no driving cell,
4 fF on every output). Inputs give setup and hold at the pin, outputs the late
and early clock-to-output delay, for rising and falling data, from the clock
edge at the top's clock pin and without the clock uncertainty. The tolerance
is 5 ps. Each corner took about 25 s on 2 threads; in both flat sessions the
830 drivers without parasitics drive no load.

SS, PASS, largest difference +0.8 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -178.6        -178.6     +0.0
   a_data[5]          clk       setup                  fall       -192.9        -192.9     -0.0
   a_data[5]          clk       hold                   rise       266.7         266.7      -0.0
   a_data[5]          clk       hold                   fall       288.6         288.6      +0.0
   b_valid[3]         clk       setup                  rise       -128.3        -128.3     -0.0
   b_valid[3]         clk       setup                  fall       -124.9        -124.9     -0.0
   b_valid[3]         clk       hold                   rise       224.9         224.9      +0.0
   b_valid[3]         clk       hold                   fall       230.8         230.8      +0.0
   res_tready         clk       setup                  rise       -41.4         -41.4      +0.0
   res_tready         clk       setup                  fall       -29.1         -29.1      +0.0
   res_tready         clk       hold                   rise       284.9         284.9      -0.0
   res_tready         clk       hold                   fall       287.5         287.5      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       98.8          98.8       -0.0
   ring_in_data[17]   ring_clk  setup                  fall       104.3         104.3      +0.0
   ring_in_data[17]   ring_clk  hold                   rise       -55.4         -55.4      -0.0
   ring_in_data[17]   ring_clk  hold                   fall       -54.7         -54.7      -0.0
   a_credit[1]        clk       clock-to-output late   rise       706.3         705.5      +0.8
   a_credit[1]        clk       clock-to-output late   fall       709.7         709.2      +0.6
   a_credit[1]        clk       clock-to-output early  rise       616.6         616.8      -0.2
   a_credit[1]        clk       clock-to-output early  fall       619.2         619.5      -0.2
   b_ready[2]         clk       clock-to-output late   rise       639.0         638.4      +0.6
   b_ready[2]         clk       clock-to-output late   fall       617.6         617.1      +0.6
   b_ready[2]         clk       clock-to-output early  rise       561.6         561.9      -0.3
   b_ready[2]         clk       clock-to-output early  fall       542.1         542.4      -0.3
   res_tdata[200]     clk       clock-to-output late   rise       682.2         681.4      +0.8
   res_tdata[200]     clk       clock-to-output late   fall       668.8         668.0      +0.8
   res_tdata[200]     clk       clock-to-output early  rise       592.0         592.2      -0.2
   res_tdata[200]     clk       clock-to-output early  fall       580.3         580.6      -0.3
   res_tvalid         clk       clock-to-output late   rise       706.0         705.4      +0.6
   res_tvalid         clk       clock-to-output late   fall       693.5         692.8      +0.6
   res_tvalid         clk       clock-to-output early  rise       613.7         614.1      -0.4
   res_tvalid         clk       clock-to-output early  fall       602.4         602.6      -0.3
   ring_out_data[10]  ring_clk  clock-to-output late   rise       237.0         237.0      -0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       232.3         232.4      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       208.2         208.2      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  fall       203.7         203.8      -0.1

FF, PASS, largest difference +0.5 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -164.4        -164.4     -0.0
   a_data[5]          clk       setup                  fall       -169.1        -169.1     -0.0
   a_data[5]          clk       hold                   rise       221.9         221.9      -0.0
   a_data[5]          clk       hold                   fall       232.2         232.2      +0.0
   b_valid[3]         clk       setup                  rise       -104.0        -104.0     -0.0
   b_valid[3]         clk       setup                  fall       -99.8         -99.8      -0.0
   b_valid[3]         clk       hold                   rise       170.0         170.0      +0.0
   b_valid[3]         clk       hold                   fall       169.6         169.6      +0.0
   res_tready         clk       setup                  rise       -71.0         -71.1      +0.0
   res_tready         clk       setup                  fall       -63.5         -63.5      +0.0
   res_tready         clk       hold                   rise       222.8         222.7      +0.0
   res_tready         clk       hold                   fall       226.8         226.8      -0.0
   ring_in_data[17]   ring_clk  setup                  rise       41.4          41.4       -0.0
   ring_in_data[17]   ring_clk  setup                  fall       37.4          37.4       -0.0
   ring_in_data[17]   ring_clk  hold                   rise       -18.2         -18.2      -0.0
   ring_in_data[17]   ring_clk  hold                   fall       -11.0         -11.0      +0.0
   a_credit[1]        clk       clock-to-output late   rise       472.5         472.1      +0.4
   a_credit[1]        clk       clock-to-output late   fall       480.9         480.6      +0.3
   a_credit[1]        clk       clock-to-output early  rise       413.6         413.6      -0.1
   a_credit[1]        clk       clock-to-output early  fall       421.0         421.2      -0.2
   b_ready[2]         clk       clock-to-output late   rise       400.3         400.0      +0.3
   b_ready[2]         clk       clock-to-output late   fall       396.7         396.4      +0.3
   b_ready[2]         clk       clock-to-output early  rise       350.6         350.9      -0.2
   b_ready[2]         clk       clock-to-output early  fall       347.4         347.6      -0.2
   res_tdata[200]     clk       clock-to-output late   rise       416.2         415.7      +0.5
   res_tdata[200]     clk       clock-to-output late   fall       415.5         415.0      +0.5
   res_tdata[200]     clk       clock-to-output early  rise       362.0         362.2      -0.1
   res_tdata[200]     clk       clock-to-output early  fall       361.2         361.3      -0.2
   res_tvalid         clk       clock-to-output late   rise       433.8         433.4      +0.3
   res_tvalid         clk       clock-to-output late   fall       433.1         432.7      +0.3
   res_tvalid         clk       clock-to-output early  rise       377.3         377.7      -0.3
   res_tvalid         clk       clock-to-output early  fall       376.9         377.2      -0.3
   ring_out_data[10]  ring_clk  clock-to-output late   rise       118.7         118.7      +0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       117.1         117.1      +0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       104.2         104.2      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  fall       102.8         102.8      -0.0

The inputs agree to 0.1 ps: their paths end at the top's own port registers,
whose clock tree the view holds. The outputs differ by up to 0.8 ps, where the
view's tables take the output load as a lumped capacitance.

The check on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~

The same script, with the SS view against the flat timing at FF (FF
libraries and parasitics), failed as it should: all 36 figures beyond the
tolerance, exit status 1. Some of its rows and its verdict::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -178.6        -164.4     -14.2
   a_data[5]          clk       setup                  fall       -192.9        -169.1     -23.8
   a_data[5]          clk       hold                   rise       266.7         221.9      +44.8
   a_data[5]          clk       hold                   fall       288.6         232.2      +56.4
   a_credit[1]        clk       clock-to-output late   rise       706.3         472.1      +234.2
   a_credit[1]        clk       clock-to-output late   fall       709.7         480.6      +229.1
   a_credit[1]        clk       clock-to-output early  rise       616.6         413.6      +202.9
   a_credit[1]        clk       clock-to-output early  fall       619.2         421.2      +198.1

   Liberty view against flat timing, kaval_smj func FF: 36 figures of 9 ports, largest difference +272.6 ps
   (res_tvalid clock-to-output late, rise), tolerance 5 ps: FAIL

Derates in the views
~~~~~~~~~~~~~~~~~~~~

The views hold their delay arcs without the 5% cell derates of the
constraints they were written from, and their setup and hold arcs with them.
Timed under the constraints' derates (late 1.05, early 0.95), the SS view gives
709.7 ps late and 619.2 ps early for ``a_credit[1]`` falling, against 709.2
and 619.5 ps flat; with the derates set to 1.0 the same view gives 675.9 and
651.8 ps. A reader of the views has to derate the block's arcs as the block's
constraints do, or its clock-to-output times come out about 5% short (late)
and long (early). The rising setup figure of ``a_data[5]`` was the same with
and without the derates (hold was not tried).

Hand-off constraints
--------------------

``make handoff`` wrote each level's constraints of each mode with
``scripts/handoff_sdc.py`` and read each file back alone (no mode in the
environment) on the same layout: the slack of every port at its worst corner
(582 ports of the pipe, 1,632 of the top) and the worst slacks were the same
as from the level's own constraints in that mode.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Commands
     - Worst setup and hold slack over SS, TT and FF (ps)
   * - ``smj_pipe``, func
     - 20
     - +29.3, +1.1
   * - ``smj_pipe``, shift
     - 20
     - +5,673.2, +1.1
   * - ``kaval_smj``, func
     - 39
     - +28.3, +10.1
   * - ``kaval_smj``, shift
     - 39
     - +462.1, +10.1

These sessions time the layout flow's netlists with the pipe's Liberty views
and the flow's extraction, so their slacks are not the sign-off's.

The comparison failed three times before the files were right, each time on a
fault of the writer: the second interpreter, in which the constraints are
evaluated, did not see the mode (no case analysis on ``scan_en``; 5,980 port
slacks differed); two slacks of INF were compared as numbers; and the
reference register taken after the constraints had been read differed from
the one that the constraints chose while being read, before their derates (up
to 0.05 ps on every port). A file of the functional mode checked against the
shift mode (``--check``) failed the pipe's comparison on 1,164 port slacks.

The MANIFEST of each level lists 12 files: GDS, LEF, netlist, scan chain
order, Liberty and parasitics at SS, TT and FF, and the constraints of both
modes. A second ``make handoff`` right after the first redid nothing.
