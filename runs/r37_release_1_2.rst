R37 and R38 Release 1.2 closing run and the tree wire of the rule nets
=====================================================================

R37 is ``make signoff THREADS=8`` in a fresh clone of commit f0f5ce4 with
an empty build folder, from synthesis through GDS, views, the sign-off run,
the project's own checks and the reports. It started at 09:26 UTC. It is
the first run of the whole release 1.2 flow: the tree built on the measured
clock wire with the fanout split, memory retaps, the leaf rounds and the
final leaf pass, the rule ``clock_trunk`` on clock nets of 50 µm or more,
global route on the fitted layers, and ECO rounds that reroute each rule
net whole.

Commits after f0f5ce4 add ``scripts/spef_compare.py`` and its CI step,
the ``--tree-rule`` option of ``scripts/clock_wire_rc.py`` (which writes
``flow/clock_wire.tcl`` only when asked, and was not asked on main),
documents and records. None of them is an input of a flow stage of R37.

Stages
------

Placement was byte for byte R29's (``3_place.odb``, md5 221ff8d9), as in
R34 and R35.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Figures (slow corner unless named)
   * - Tree
     - 3,511 s
     - clk 1.832 to 2.242 ns (mean 1.973, spread 0.410), ``axi_aclk`` 1.984
       to 2.028 ns, trees apart +0.016 ns slow and +0.037 ns fast; SRAM
       leads 0.630 to 0.820 ns; 21 nets split under the fanout limit, 10
       early leaves delayed in full by the final leaf pass, 249 nets on
       the rule; setup +0.352 ns, hold +0.117 / fast +0.043 ns; 69,100
       cells, 934,031 µm²
   * - Global route
     - 685 s
     - no gcell over capacity; setup −0.012 ns (TNS −0.012 ns), hold
       +0.072 / fast +0.025 ns; estimate against the tree stage +0.054 to
       +0.165 ns (mean +0.095) slow, +0.021 to +0.080 ns (mean +0.046) fast
   * - Detailed route
     - 4,064 s
     - 0 router violations; 24 antenna nets before the diodes, 0 after
   * - ECO round 1
     - extraction 91 s, round 1,327 s, antennas 2,319 s
     - clk 1.759 to 2.231 ns after extraction (spread 0.472 ns); 176 clock
       nets more than 0.38 ns ahead of the latest register, 176 trim
       buffers; setup −0.160 ns and fast hold −0.015 ns before the repair;
       217 cells new or resized, 666 nets routed again, 6 antenna nets
       before the diodes, 0 after, 0 router violations
   * - ECO round 2
     - 98 s, 1,102 s, 19 s
     - clk 1.849 to 2.231 ns; 6 trim buffers; setup +0.169, fast hold
       +0.003 ns before the repair; 18 cells, 285 nets routed again
   * - ECO round 3
     - 64 s, 1,000 s, 20 s
     - clk 1.852 to 2.231 ns (spread 0.379 ns); no net to trim; 2 cells,
       253 nets routed again
   * - Last ECO stage
     - 66 s, 1,047 s, antennas 1,948 s
     - 18 drivers upsized, 1 net buffered, 65 input hold cells, no clock
       pin buffer; 430 nets routed again, 0 router violations, 0 antenna
       nets after the diodes
   * - Final
     - 197 s
     - 69,772 cells, 941,015 µm², 59.6% of the L; setup +0.146, hold
       +0.189 / fast +0.012 ns in the flow's own report

Final took 197 s, GDS 8 s, and the views 129, 132 and 168 s,
one corner a session. R37 reached the end of its views at 14:36 UTC, 5 h
10 min after its start (R29: 3 h 11 min). Of the difference, the tree
stage took 24 min more than R29's, detailed route 19 min more, and the
antenna stages of the first ECO round and of the last ECO stage 71 min
together: since 1d2d340 each reroutes every rule net whole. The sign-off
run of ``make signoff`` started at 14:37.

The ECO rounds added 182 trim buffers, against the aim of 100. The tree
stage left the two latest registers, ``u_hit.mask_rdata[4]`` and
``u_hit.mask_rdata[24]``, 0.035 ns behind all others (2.242 ns, the next
2.235): their branch passes the delay chain ``delaybuf_10`` to
``delaybuf_13`` and five leaf-round buffers (``clk_trim_186`` to
``clk_trim_190``) on two channel leaves of ``clk_regs``. After extraction
they are still the latest (2.231 ns; the next 2.196), and every register
more than 0.38 ns ahead of them was trimmed.

Model error at detailed route
-----------------------------

Each register's clock arrival on R37's detailed-route database with the
first ECO round's extraction (``eco_slow.spef``, ``eco_fast.spef``, read in
OpenSTA one corner each, before any ECO change), against the tree stage's
``reports/cts_arrivals.txt``, all 5,552 registers:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Slow, ns
     - Fast, ns
   * - extraction against the tree stage
     - −0.143 to +0.015 (mean −0.041, sd 0.033)
     - −0.031 to +0.078 (mean +0.015, sd 0.019)
   * - extraction against global route
     - −0.220 to −0.062 (mean −0.136)
     - −0.064 to +0.024 (mean −0.030)
   * - R31, extraction against the tree stage
     - −0.113 to +0.153 (mean +0.011, sd 0.060)
     - −0.035 to +0.236 (mean +0.057, sd 0.051)

The fanout split removed R31's largest errors: there the gated roots with
16 and 32 loads read up to 0.19 ns more wire delay after routing than
estimated (``clknet_0_u_builder.pair_clk``, 474 µm, 32 loads: 0.013 ns
estimated, 0.201 ns extracted). In R37 the worst register,
``u_hit.seg_data[97]``, is 0.143 ns early at the slow corner.

The same arrivals taken net by net (a session on ``4_cts.odb`` with the
tree stage's estimate and one on ``5_2_drt.odb`` with the extraction, each
driver's and each load's arrival compared) give the cause:

.. list-table::
   :header-rows: 1

   * - Nets
     - Driver delay, extraction minus estimate, slow
     - Wire delay to each load, slow
   * - leaves and nets without the rule, under 500 µm
     - −0.017 to +0.032 ns, mean 0.000
     - −0.011 to +0.015 ns, mean +0.001
   * - rule nets, 200 to 500 µm (111 nets)
     - −0.048 to +0.004 ns, mean −0.012
     - −0.001 to +0.028 ns, mean +0.008
   * - rule nets, 500 µm and more (42 nets)
     - −0.050 to −0.003 ns, mean −0.022
     - 0.000 to +0.070 ns, mean +0.015

The leaves are modelled well. The rule nets' drivers see less load than
estimated and their wires more resistance. The fit of the routed clock
nets by rule (``scripts/clock_wire_rc.py --rule``) on the same extraction
gives the reason:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Length
     - Vias
     - r without vias, with them (ohm/µm)
     - c slow, fast (fF/µm)
   * - the 249 rule nets
     - 89,521 µm
     - 4,850
     - 0.445, 1.536
     - 0.144, 0.113
   * - the 1,154 others
     - 103,627 µm
     - 16,055
     - 0.436, 3.547
     - 0.181, 0.142
   * - the tree stage's wire (fitted on R29, all clock nets)
     -
     -
     - 0.439
     - 0.183, 0.144

The rule's double spacing takes a fifth off the capacitance, and the rule
nets change layer every 18 µm on average, so that their vias triple their
resistance. At the leaves the vias sit at the register pins, where they
add little delay; along a trunk they are in series with the whole load.

The tree wire of the rule nets, on R37's tree
---------------------------------------------

Before building a tree on another wire, the estimate alone was tried on
R37's tree stage database: the tree stage's placement estimate with other
clock wires, each register against the same extraction. The values come
from the fit above, and the variants test how much each matters.

.. list-table::
   :header-rows: 1

   * - Variant
     - r (ohm/µm)
     - c slow, fast (fF/µm)
     - Slow, ns
     - Fast, ns
   * - the tree stage of R37 (R29's fit, all clock nets)
     - 0.439
     - 0.183, 0.144
     - −0.143 to +0.015
     - −0.031 to +0.078
   * - a, rule nets' capacitance
     - 0.445
     - 0.144, 0.113
     - −0.002 to +0.153
     - −0.001 to +0.123
   * - b
     - 0.8
     - 0.144, 0.113
     - −0.004 to +0.125
     - −0.002 to +0.089
   * - c
     - 1.2
     - 0.144, 0.113
     - −0.011 to +0.103
     - −0.036 to +0.071
   * - d, the rule nets' fit with their vias
     - 1.536
     - 0.144, 0.113
     - −0.049 to +0.083 (sd 0.022)
     - −0.075 to +0.051 (sd 0.019)
   * - e
     - 1.536
     - 0.160, 0.126
     - −0.120 to +0.041
     - −0.105 to +0.034
   * - f
     - 2.0
     - 0.144, 0.113
     - −0.103 to +0.077
     - −0.130 to +0.027
   * - g
     - 1.2
     - 0.160, 0.126
     - −0.079 to +0.049
     - −0.063 to +0.053

Variant d is the measured wire of the rule nets, vias counted, with no
value chosen to fit the result, and it estimates R37's tree within 0.083 ns
at slow and 0.075 ns at fast. Variant g reads closer, but its values were
picked between measured ones; d is the wire that trial R38 builds a tree on.
``scripts/clock_wire_rc.py --tree-rule clock_trunk`` writes it.

Fast parasitics scaled once
---------------------------

``python3 scripts/spef_compare.py`` on R37's final SPEF files: the flow's
``6_final_fast.spef`` against the views' ``murre_tfp_fast.spef`` with
``--ratio 1``, and against the flow's unscaled ``6_final.spef`` with
``--ratio 0.88``. Net ``clknet_leaf_8_clk`` reads 0.265288 pF extracted,
0.233453 pF in the flow's fast SPEF and 0.233453 pF in the views' (ratio
0.88000 and 1.00000). Over all 69,741 nets the largest difference from
either ratio is 1e-5 of the value, the rounding of the files, and neither
file holds a net that the other lacks. The ECO rounds' fast-corner hold
repair therefore saw the load that the views and sign-off see.

Release 1.2 aims on R37's final database
----------------------------------------

``scripts/targets.py`` as ``make check_targets`` runs it (views' slow and
fast SPEF, the tree stage's arrivals, the detailed-route database), run on
R37's build at 14:54 UTC while its sign-off run went on:

.. list-table::
   :header-rows: 1

   * - Aim
     - Bound
     - R37
   * - ``clk`` insertion, latest register, slow
     - at most 2.3 ns
     - 2.228 ns (earliest 1.848, mean 1.956), met
   * - ``clk`` spread, slow
     - at most 0.4 ns
     - 0.380 ns, met (fast 0.207 ns)
   * - trees apart at the registers
     - within 0.1 ns
     - −0.005 ns slow, +0.005 ns fast, met
   * - clock cells added after detailed route
     - at most 100
     - 182 trim buffers (176 in round 1, 6 in round 2), missed
   * - model error, slow
     - at most 0.1 ns
     - worst 0.144 ns at ``u_builder.g_slot[3].fields[42]``, mean 0.056 ns,
       997 of 5,552 registers over, missed
   * - model error, fast
     - at most 0.1 ns
     - worst 0.087 ns, mean 0.028 ns, met
   * - SRAM clock ahead of its registers, slow
     - 0.5 to 1.0 ns
     - stations 0.600 to 0.923 ns, met; mask memories 0.693 to 1.058 ns,
       missed: the two latest registers of the block, ``u_hit.mask_rdata[4]``
       and ``[24]``, read the mask memories
   * - cell area
     - at most 958,241 µm²
     - 941,015 µm², met (flow report)
   * - clock fanout
     - at most 8
     - 8, 0 of 1,672 nets over, met

The model error of the final database includes the trim buffers that the
ECO rounds put on 182 nets, which is why it differs from the figure at
detailed route (0.143 ns). Power, clock power and the sign-off verdict
come from the sign-off run, which had not ended when this record was
written.

R38: a tree on the rule nets' wire
----------------------------------

R38 is trial branch ``trial`` on 840f562: ``flow/clock_wire.tcl`` written by
``scripts/clock_wire_rc.py --tree-rule clock_trunk`` from R37's detailed
route and first-round extraction (tree wire 1.536 ohm/µm, 0.144 / 0.113
fF/µm; layers and vias fitted on all of R37's clock nets), and the tree
stage, global route and detailed route run by make at ``THREADS=8`` on
R37's placement beside R37, from 12:27 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - R38
     - R37
   * - Tree (2,120 s)
     - clk 1.695 to 2.075 ns (spread 0.380), trees −0.048 / −0.035 ns,
       leads 0.712 to 0.795 ns, 228 rule nets, setup +0.427 ns
     - clk 1.832 to 2.242 ns (spread 0.410), leads 0.630 to 0.820 ns,
       setup +0.352 ns
   * - Global route (873 s)
     - no overflow, setup −0.018 ns, hold +0.131 / fast +0.031 ns
     - no overflow, setup −0.012 ns
   * - Detailed route (3,349 s)
     - 0 violations, 0 antenna nets
     - 0 violations
   * - Extraction against the tree stage
     - −0.076 to +0.222 ns slow, −0.068 to +0.074 ns fast; clk 1.697 to
       2.273 ns (spread 0.576)
     - −0.143 to +0.015 ns slow, −0.031 to +0.078 ns fast

Net by net, R38's rule nets now match their extraction (driver delay
−0.016 to +0.060 ns, wire delay −0.055 to +0.026 ns), but the leaf
``clknet_leaf_8_clk``, 1,461 µm long without the rule, which clocks the
station 0 memories, extracts 0.098 ns slower in its wire at slow than the
tree stage estimated on the rule nets' wire, and its registers
(``u_store.read_data``) are the 0.222 ns outliers. One clock wire for all
clock nets cannot serve both the rule nets and a long leaf; the estimator
takes one clock wire for every clock net. R38 was not taken further and
``flow/clock_wire.tcl`` on main stays the fit on R29.

The three attempts at the model error
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Worst model error, slow / fast
   * - R31
     - the tree on the wire measured on R29
     - 0.153 / 0.236 ns (detailed route)
   * - R37
     - R31 with roots over fanout 8 split, memory retaps, the final leaf
       pass and the rule only from 50 µm
     - 0.143 / 0.078 ns (detailed route), 0.144 / 0.087 ns (final)
   * - R38
     - R37 with the tree wire of the rule nets, vias counted
     - 0.222 / 0.074 ns (detailed route)

The best is R37's. The remaining cause is that the estimator gives all clock
nets one wire while the routed rule nets and the long leaves differ in
capacitance by a fifth and in resistance, vias counted, by a factor of two
(1.54 against 3.55 ohm/µm). A fourth attempt would put the rule on every
long clock net, leaves too, so that one wire serves all the long nets, or
estimate the tree from a clock-only global route; neither has run.

Pictures
--------

``runs/r37_cts_tree.png`` is the tree after the tree stage
(``reports/4_cts_tree.png``, written by ``flow/clock_tree.py``), and
``runs/r37_final.png`` the final layout (``reports/6_final.png``).

.. image:: r37_cts_tree.png

.. image:: r37_final.png

Tree structure
--------------

``clk``'s tree on R37's final database, from ``reports/6_final_tree.txt`` (``flow/clock_tree.py``): levels, cells and masters, the rule nets and the wire of each level, and the sinks per leaf. The level table after the tree stage (``4_cts_tree.txt``) has 182 cells fewer, at levels 9 to 13: the trim buffers.

::

   clk: port at (1337.3, 710.6) um, 5443 registers, 10 memories
   level  cells  rule nets   hpwl um  cells by master
       0             1 / 1       526  port clk
       1      2      1 / 2       484  2 x sg13g2_buf_16
       2      3      2 / 3       626  3 x sg13g2_buf_16
       3      4      2 / 4      2238  3 x sg13g2_buf_16, 1 x sg13g2_buf_8
       4      8      2 / 8       766  4 x sg13g2_buf_16, 2 x sg13g2_buf_2, 2 x sg13g2_slgcp_1
       5      9      5 / 9      2592  6 x sg13g2_buf_16, 3 x sg13g2_buf_2
       6     15     11 / 15     6697  8 x sg13g2_buf_16, 4 x sg13g2_buf_8, 3 x sg13g2_buf_2
       7     53     41 / 53    11842  37 x sg13g2_buf_8, 7 x sg13g2_buf_16, 6 x sg13g2_buf_2, 3 x sg13g2_slgcp_1
       8    156     42 / 156   12324  65 x sg13g2_buf_2, 53 x sg13g2_buf_8, 32 x sg13g2_buf_16, 6 x sg13g2_slgcp_1
       9    284     35 / 284   27934  177 x sg13g2_buf_8, 49 x sg13g2_buf_4, 30 x sg13g2_buf_16, 15 x sg13g2_slgcp_1, 13 x sg13g2_buf_2
      10    259     71 / 259   31129  109 x sg13g2_buf_16, 93 x sg13g2_buf_8, 25 x sg13g2_buf_4, 24 x sg13g2_buf_2, 8 x sg13g2_slgcp_1
      11    417     31 / 417   36106  161 x sg13g2_buf_8, 153 x sg13g2_buf_16, 52 x sg13g2_buf_4, 50 x sg13g2_buf_2, 1 x sg13g2_slgcp_1
      12    354      1 / 354   29863  251 x sg13g2_buf_16, 61 x sg13g2_buf_4, 36 x sg13g2_buf_8, 6 x sg13g2_buf_2
      13     55      0 / 55     3604  43 x sg13g2_buf_4, 6 x sg13g2_buf_8, 4 x sg13g2_buf_16, 2 x sg13g2_buf_2
      14      2      0 / 2        93  2 x sg13g2_buf_8
   rules on the tree: clock_trunk
   leaves 976, sinks per leaf min 1, mean 5.6, max 8

Sign-off of R37
---------------

``signoff run signoff/murre_tfp.toml --record -j 8 --out
build/signoff/record`` on R37's database, from a checkout of 840f562 (the
same flow, views and sign-off inputs as f0f5ce4) with its build folder
linked to R37's, ran from 14:37 to 15:47 UTC beside the sign-off run of
``make signoff``. DRC took 4,172 s. It ended::

   PASS  drc          3 of 3 items passed, 4172 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail clock_power_mw: 12.624 (at most 12.5)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL murre_tfp (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: setup +0.146 ns and hold +0.012 ns worst over
modes and corners, total power 46.868 mW (aim 47.0; R29 49.9), of which
the clock trees 12.624 mW (aim 12.5; R29 15.7), registers 15.285,
SRAMs 14.989 and logic 3.970 mW; cell area 941,010 µm²; clock skew
0.380 ns and clock slew 88.7 ps at typical. The clock power misses its aim
by 0.124 mW, 1%. The 182 trim buffers of the ECO rounds are part of it.
The figures it wrote into that checkout's ``runs/signoff.csv`` were not
committed: the record is to be taken when it is the only open item.
