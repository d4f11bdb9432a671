Integration notes
=================

Murre-TFP is delivered as one flat hard block, ``murre_tfp``, for IHP
SG13G2. Its outline is an L, and the link receiver sits in the notch at its
lower right. The block routes its signals on Metal1 to Metal5 and its power
grid on Metal5 and TopMetal1. TopMetal2 is left to the chip over the whole
outline, and the chip feeds the block's TopMetal1 straps from TopMetal2
straps of its own.

The figures on this page come from run R24, the release run, whose record
names the commits that built it. The figures sit in the tables below, each
of which names its run and source, so that a later run replaces them table
by table: ``make reports`` writes the timing and drop reports into
``build/flow/reports/signoff/``, and the pin table is written by
``scripts/pin_table.py`` (here from R24's final database). The block is
signed off by the sign-off tool (``signoff run --release``: SIGNOFF PASS);
the project's own clock aims for the clk spread and the SRAM clock lead are
open, as the README lists.

Outline and keep-outs
---------------------

The outline is the polygon below, in µm from the block's origin at the lower
left corner. The notch, 891.84 µm wide and 737.1 µm high, is outside the
block. The outline was fixed at RTL freeze and does not change between
runs.

.. list-table::
   :header-rows: 1

   * - Corner
     - x, µm
     - y, µm
   * - lower left
     - 0
     - 0
   * - lower right of the lower arm
     - 1337.76
     - 0
   * - inner corner of the notch
     - 1337.76
     - 737.1
   * - lower right of the upper arm
     - 2229.6
     - 737.1
   * - upper right
     - 2229.6
     - 1640.52
   * - upper left
     - 0
     - 1640.52

The abstract obstructs Metal1 to TopMetal1 over the L and declares the L as
an OVERLAP polygon, so the notch and TopMetal2 stay free for the chip. Over
the block the chip may route on TopMetal2 only. In run R24 every drawn layer
of the GDS (34 of 34) lies inside the outline, and the abstract offers VDD
and VSS on TopMetal1 only, as reported by ``scripts/outline_shapes.py`` on
the final DEF, GDS and abstract.

.. list-table:: Keep-outs (run R24)
   :header-rows: 1

   * - Where
     - Layer
     - Clearance
   * - beyond the outline
     - all
     - none, since no shape of the block crosses the outline
   * - along every edge
     - all
     - the layer's spacing from the outline, because shapes of the block
       reach the edge: signal pins on Metal3 and Metal4, Metal5 straps on
       the left edge and the right edge of the upper arm, TopMetal1 straps on
       the top edge and the bottom edge of the lower arm, and the SRAMs
       placed against the left and bottom edges
   * - the notch
     - all
     - free for the link receiver

Pins
----

Every signal pin is a rectangle on a routing track that reaches 1 µm into
the block. Hit inputs and ``clk`` enter on the notch's left and top edges,
facing the receiver. Track output, ``busy`` and ``frame_lost`` leave on the
top edge at the upper right, and AXI4-Lite, resets, scan and test ports are
on the left edge between stations 1 and 2. Positions are the pin centres,
measured along the edge from the block's origin (y on a vertical edge, x on
a horizontal one).

A budget is the time that the chip may spend outside the block, counted
from the mean arrival of the clock at the block's registers (Clocks below),
for an input from the launching edge and for an output up to the capturing
edge. Every minimum delay is 0. The block was timed with ``sg13g2_buf_4``
driving every input and 20 fF on every output. In shift mode every port
except the clocks and test controls has a budget of 10.0 ns against the
20 MHz shift clock. The constraints of both modes are in :doc:`constraints`.

The antenna columns give what the abstract would carry as ANTENNAGATEAREA
and ANTENNADIFFAREA. The gate area is the gate oxide inside the block that
the pin's net reaches. The diffusion area is that of the antenna diodes on
an input's net, or of the cell that drives an output. For a bus the largest
bit is given. Every switching port connects to one buffer or delay cell of
its own, so an input's net reaches that cell's gate only, and no input net
of run R24 carries a diode. The abstract written by ``write_abstract_lef``
carries no antenna values, so the chip's antenna check does not see these
gates. The chip protects them with an ``sg13g2_antennanp`` diode beside each
input pin of the block, placed before global routing.

The table is written by ``openroad -python -no_splash scripts/pin_table.py
build/flow/6_final.odb --out build/flow/reports/pin_table.rst`` from the
pins and cells of the final database and the functional constraints
(run R24).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - Along the edge, µm
     - Budget, ns
     - Gate area, µm²
     - Diffusion area, µm²
   * - ``hit_data[63:0]``
     - input
     - notch, left edge
     - Metal3
     - 15.54 to 700.14
     - 3.0 against ``clk``
     - 0.1092
     -
   * - ``clk``
     - input
     - notch, left edge
     - Metal3
     - 710.64
     - clock
     - 2.9016
     -
   * - ``hit_last``
     - input
     - notch, left edge
     - Metal3
     - 721.56
     - 3.0 against ``clk``
     - 0.2132
     -
   * - ``hit_ready``
     - output
     - notch, top edge
     - Metal4
     - 1348.32
     - 3.0 against ``clk``
     -
     - 0.7068
   * - ``hit_valid``
     - input
     - notch, top edge
     - Metal4
     - 1349.28
     - 3.0 against ``clk``
     - 0.2132
     -
   * - ``hit_data[127:64]``
     - input
     - notch, top edge
     - Metal4
     - 1350.72 to 1424.16
     - 3.0 against ``clk``
     - 0.1092
     -
   * - ``busy``
     - output
     - top
     - Metal4
     - 1812.00
     - 4.6 against ``clk``
     -
     - 0.7068
   * - ``frame_lost``
     - output
     - top
     - Metal4
     - 1818.24
     - 4.6 against ``clk``
     -
     - 0.7068
   * - ``trk_data[63:0]``
     - output
     - top
     - Metal4
     - 1824.00 to 2198.88
     - 4.3 against ``clk``
     -
     - 0.7068
   * - ``trk_last``
     - output
     - top
     - Metal4
     - 2204.64
     - 4.3 against ``clk``
     -
     - 0.7068
   * - ``trk_ready``
     - input
     - top
     - Metal4
     - 2210.88
     - 4.3 against ``clk``
     - 0.1092
     -
   * - ``trk_valid``
     - output
     - top
     - Metal4
     - 2216.64
     - 4.3 against ``clk``
     -
     - 0.7068
   * - ``axi_aclk``
     - input
     - left
     - Metal3
     - 741.72
     - clock
     - 0.2132
     -
   * - ``axi_aresetn``
     - input
     - left
     - Metal3
     - 745.50
     - at most 8.51 (max delay)
     - 0.2132
     -
   * - ``rst_n``
     - input
     - left
     - Metal3
     - 749.28
     - at most 8.51 (max delay)
     - 0.2132
     -
   * - ``s_axi_araddr[11:0]``
     - input
     - left
     - Metal3
     - 753.06 to 794.64
     - 7.7 against ``axi_aclk``
     - 0.1092
     -
   * - ``s_axi_arready``
     - output
     - left
     - Metal3
     - 798.42
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_arvalid``
     - input
     - left
     - Metal3
     - 802.20
     - 7.7 against ``axi_aclk``
     - 0.2132
     -
   * - ``s_axi_awaddr[11:0]``
     - input
     - left
     - Metal3
     - 805.98 to 847.56
     - 7.7 against ``axi_aclk``
     - 0.1092
     -
   * - ``s_axi_awready``
     - output
     - left
     - Metal3
     - 851.34
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_awvalid``
     - input
     - left
     - Metal3
     - 855.12
     - 7.7 against ``axi_aclk``
     - 0.2132
     -
   * - ``s_axi_bready``
     - input
     - left
     - Metal3
     - 858.90
     - 7.7 against ``axi_aclk``
     - 0.2132
     -
   * - ``s_axi_bresp[1:0]``
     - output
     - left
     - Metal3
     - 862.68 to 866.46
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_bvalid``
     - output
     - left
     - Metal3
     - 870.24
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_rdata[31:0]``
     - output
     - left
     - Metal3
     - 874.02 to 991.20
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_rready``
     - input
     - left
     - Metal3
     - 994.98
     - 7.7 against ``axi_aclk``
     - 0.2132
     -
   * - ``s_axi_rresp[1:0]``
     - output
     - left
     - Metal3
     - 998.76 to 1002.54
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_rvalid``
     - output
     - left
     - Metal3
     - 1006.32
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_wdata[31:0]``
     - input
     - left
     - Metal3
     - 1010.10 to 1127.28
     - 7.7 against ``axi_aclk``
     - 0.2132
     -
   * - ``s_axi_wready``
     - output
     - left
     - Metal3
     - 1131.06
     - 7.7 against ``axi_aclk``
     -
     - 0.7068
   * - ``s_axi_wstrb[3:0]``
     - input
     - left
     - Metal3
     - 1134.84 to 1146.18
     - 7.7 against ``axi_aclk``
     - 0.2132
     -
   * - ``s_axi_wvalid``
     - input
     - left
     - Metal3
     - 1149.96
     - 7.7 against ``axi_aclk``
     - 0.2132
     -
   * - ``scan_en``
     - input
     - left
     - Metal3
     - 1153.74
     - 1.702 against ``clk``
     - 0.2132
     -
   * - ``scan_in[15:0]``
     - input
     - left
     - Metal3
     - 1157.52 to 1214.22
     - 1.702 against ``clk``
     - 0.1092
     -
   * - ``scan_out[15:0]``
     - output
     - left
     - Metal3
     - 1218.00 to 1274.70
     - 1.702 against ``clk``
     -
     - 0.7068
   * - ``test_mode``
     - input
     - left
     - Metal3
     - 1278.48
     - 1.702 against ``clk``
     - 0.2132
     -

Clocks
------

``clk`` is the 117.5 MHz word clock of the link receiver. ``axi_aclk`` is
``clk`` divided by two outside the block, and its rising edges must reach
the block's port together with every second rising edge of ``clk``. Both
trees inside the block start at their port. The chip balances its own tree
by treating each clock port as one sink with the insertion delay below.
That delay is the mean arrival of the clock at the block's registers,
measured from the port with the constraints' ``sg13g2_buf_4`` driving it,
and the same mean is the reference of every port budget.

.. list-table:: Insertion delay, func mode, from the port to the registers (run R24, ``make reports``)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean, ns
     - Earliest, ns
     - Latest, ns
   * - ``clk``
     - slow
     - 5,443
     - 2.658
     - 2.514
     - 2.973
   * - ``clk``
     - typ
     - 5,443
     - 1.661
     - 1.578
     - 1.848
   * - ``clk``
     - fast (estimate)
     - 5,443
     - 1.080
     - 1.007
     - 1.206
   * - ``axi_aclk``
     - slow
     - 108
     - 2.584
     - 2.577
     - 2.596
   * - ``axi_aclk``
     - typ
     - 108
     - 1.601
     - 1.596
     - 1.608
   * - ``axi_aclk``
     - fast (estimate)
     - 108
     - 1.058
     - 1.055
     - 1.062

The SRAMs are clocked early inside the block, so that their read access and
their address hold fit the cycle. Their clock pins lead the mean of the
``clk`` tree as below. The lead is the block's own and needs nothing from
the chip.

.. list-table:: SRAM clock lead on the clk mean, func mode (run R24, ``make reports``)
   :header-rows: 1

   * - SRAMs
     - Slow, ns
     - Typ, ns
     - Fast, ns (estimate)
   * - ``u_hit.u_mask[0]``, ``u_hit.u_mask[1]``
     - 0.881
     - 0.530
     - 0.323
   * - ``u_store.u_bank_0_0``, ``u_store.u_bank_0_1``
     - 0.387
     - 0.233
     - 0.155
   * - ``u_store.u_bank_1_0``, ``u_store.u_bank_1_1``
     - 0.189
     - 0.147
     - 0.115
   * - ``u_store.u_bank_2_0``, ``u_store.u_bank_2_1``
     - 0.839
     - 0.523
     - 0.335
   * - ``u_store.u_bank_3_0``, ``u_store.u_bank_3_1``
     - 0.855
     - 0.534
     - 0.336

The project aims at a lead of 0.5 to 1.0 ns on each memory's own read-data
registers at the slow corner. In run R24 station 0's memories lead theirs
by 0.33 to 0.39 ns, station 1's by 0.35 to 0.40 ns and the mask memories
theirs by 0.77 to 1.09 ns, so those six miss that aim (``make checks``);
sign-off's setup and hold pass on every memory path.

In shift mode the tester drives one 20 MHz clock into both clock ports, and
its mean arrival at the registers is the same as that of ``clk`` in func
mode (2.656 ns at the slow corner in run R24).

Timing
------

The block is timed one corner at a time with its own extracted parasitics,
5% derates on cells and nets, a setup uncertainty of 0.26 ns and a hold
uncertainty of 0.05 ns. The fast corner uses the SRAMs' timing
characterized at −55 °C in place of −40 °C, so its figures are estimates.

.. list-table:: Worst slack by mode and corner (run R24, ``make reports``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, ns
     - Setup TNS, ns
     - Failing endpoints
     - Hold WNS, ns
   * - func
     - slow
     - +0.093
     - 0
     - 0
     - +0.075
   * - func
     - typ
     - +2.249
     - 0
     - 0
     - +0.074
   * - func
     - fast (estimate)
     - +2.860
     - 0
     - 0
     - +0.030
   * - shift
     - slow
     - +35.405
     - 0
     - 0
     - +0.075
   * - shift
     - typ
     - +37.125
     - 0
     - 0
     - +0.074
   * - shift
     - fast (estimate)
     - +38.157
     - 0
     - 0
     - +0.030

No endpoint fails in either mode at any corner. At the slow and typical
corners the figures equal those of the sign-off run within 1 ps; at the
fast corner, from the flow's own fast SPEF, setup reads +2.860 against
+2.807 ns there and hold +0.030 against +0.027 ns. The timing models of the views hold
the block's own delays and clock tree, each written with only its own
corner loaded.

Resets
------

``rst_n`` and ``axi_aresetn`` are asynchronous and active low. Each is taken
into the block through a two-flop synchronizer on ``axi_aclk``, so either
may be asserted alone at any time, with traffic running, and released
without regard to the clocks. A reset must stay low for at least four
``axi_aclk`` cycles. It acts at clock edges, so both clocks must run while
it is low. Each port is bounded to one ``clk`` period (8.51 ns) from the pin
to its synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect at the ports
   * - ``rst_n``
     - At the second ``axi_aclk`` edge the AXI engine drops its ready
       outputs and ``hit_ready``, ``trk_valid``, ``busy`` and
       ``frame_lost`` fall. The core pipeline, store, counters and
       configuration are cleared. An AXI transaction in progress is
       answered with SLVERR. After the release the core clears the mask
       SRAMs in 64 cycles, then ``hit_ready`` rises and the engine accepts
       transactions again.
   * - ``axi_aresetn``
     - Two ``axi_aclk`` edges after the assertion the AXI engine is idle
       with every ready and valid output 0. A request already passed to the
       core completes and its response is discarded. The core keeps
       running, with its configuration.

The full behaviour, including a receiver that is in mid-frame when the core
reset ends, is in :doc:`interface` (Resets).

Test
----

Full scan uses 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds the 108 registers on ``axi_aclk`` next to ``scan_in[0]``, followed by
239 on ``clk``, and every other chain is on ``clk`` alone. In functional mode ``scan_en`` and ``test_mode`` must
be held at 0. In shift mode both are 1 and both clock ports carry the shift
clock. ``test_mode`` at 1 routes both reset ports past their synchronizers,
so the tester controls the resets directly, and ``scan_en`` at 1 opens every
clock gate.

.. list-table:: Scan chains (run R24)
   :header-rows: 1

   * - Chains
     - Clock in func mode
     - Flip-flops each
   * - 0
     - ``axi_aclk``, then ``clk``
     - 347 (108 and 239)
   * - 1 to 14
     - ``clk``
     - 347
   * - 15
     - ``clk``
     - 346

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 µm wide, 29
for VDD and 30 for VSS. The straps of each net repeat every 75.6 µm, the
first VSS strap at x = 13.6 µm and the first VDD strap at x = 51.4 µm, and
they run the whole height of each arm. The SRAMs' VDDARRAY pins are joined
to VDD inside the block.

The chip must lay horizontal TopMetal2 straps of each net across the whole
block and join them to the block's straps of the same net with TopVia2 at
every crossing. The sign-off run judges the block with chip straps every
100 µm for each net, the first VDD strap 25 µm and the first VSS strap
75 µm above the block's bottom edge, which gives 397 feed points for VDD and
396 for VSS. The points are listed in ``signoff/murre_tfp.sources.toml``,
written by ``flow/power_sources.py`` from the database's straps.

The static drop limit of 3% on each rail covers the whole path from the
chip's pads to a cell, and the drops of the two levels add. The limit is
shared out as below. The block's share is the figure that the chip may rely
on. Sign-off judges the block against the whole 3%, so the share is not a
sign-off bar, and the drop reports of ``make reports`` are read against it.

.. list-table:: Static drop budget of each rail, at 1.20 V
   :header-rows: 1

   * - Level
     - Path
     - Share
     - mV
   * - block
     - from the TopMetal2 crossings to the supply pin of any cell, through
       TopMetal1, Metal5 and the Metal1 rails
     - 0.5%
     - 6
   * - chip
     - from the pads to the TopMetal2 crossings, TopMetal2 included
     - 2.5%
     - 30
   * - rail
     - from the pads to the supply pin of any cell
     - 3%
     - 36

The chip may lay its straps up to 400 µm apart. At every pitch in the table
below the first VDD strap lies a quarter pitch and the first VSS strap three
quarters of a pitch above the block's bottom edge. ``make reports`` solves
the 100 µm pitch from the sign-off feed points (session ``ir``), and the
200 µm and 400 µm pitches from feed points that ``flow/power_sources.py
--pitch`` writes into ``build/flow/reports/signoff/`` (sessions ``ir_200``
and ``ir_400``), each in a session of its own with the same analysis. A
wider pitch lengthens the path along the block's TopMetal1 straps between
crossings, and the drop at 400 µm is about 1.3 times that at 100 µm. With
straps at other positions, or a pitch beyond 400 µm, the drop must be judged
again with feed points at the chip's own crossings.

.. list-table:: Worst static drop in the block by chip strap pitch, func mode, typ corner, 1.20 V (measured on the baseline build of 1c36753, routed database before the ECO rounds, ``make reports``)
   :header-rows: 1

   * - Pitch, µm
     - Feed points, VDD and VSS
     - VDD, mV
     - VDD, %
     - VSS, mV
     - VSS, %
   * - 100
     - 397 and 396
     - 2.33
     - 0.194
     - 2.21
     - 0.184
   * - 200
     - 184 and 204
     - 2.34
     - 0.195
     - 2.30
     - 0.192
   * - 400
     - 92 and 96
     - 3.00
     - 0.250
     - 2.83
     - 0.236

The figures by pitch were solved on the routed database before the ECO
rounds, with its slow-corner extraction in place of the typical one and at
the reports' default activity (0.1 transitions per clock cycle at every
input). That gives 126.5 mW, about two and a half times the power of the
workload, so the figures overstate the block's drop. They have not yet been
measured on a final database at the workload's activity.

.. list-table:: Power and static drop, func mode, typ corner, 1.20 V (run R24, ``make reports``)
   :header-rows: 1

   * - Figure
     - Value
   * - power on the sustained workload
     - 47.8 mW (SRAMs 15.0, clock 13.6, registers 15.2, logic 4.0)
   * - leakage
     - 0.014 mW
   * - worst drop on VDD
     - 1.49 mV, 0.124% (Metal1 at x = 1336.80, y = 638.82 µm)
   * - worst drop on VSS
     - 0.80 mV, 0.066% (Metal1 at x = 1398.96, y = 1194.87 µm)

The power is that of the testbench's sustained workload, with the activity
of every pin from the sign-off run's simulation of the final netlist at
117.5 MHz, and with extracted parasitics. The drop is solved with the
technology LEF's sheet and via resistances, the feed points as ideal
sources and no resistance of the chip's own grid.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``, and ``make check_views`` reads them back and
compares their timing with the last sign-off run. The GDS is
``build/flow/6_final.gds``. None of the views reads a file from outside the
views folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``murre_tfp.lef``
     - abstract: the L as an OVERLAP polygon, signal pins on their edges,
       VDD and VSS on their TopMetal1 straps only, and Metal1 to TopMetal1
       obstructed over the L; TopMetal2 is free
   * - ``murre_tfp.v``, ``murre_tfp.pg.v``
     - netlist without fill cells, without and with supply pins
   * - ``murre_tfp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the ``func`` mode, each written in a session of its
       own from constraints without a driving cell
   * - ``murre_tfp_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics
   * - ``murre_tfp_CORNER.func.sdc``, ``murre_tfp_CORNER.shift.sdc``
     - the constraints of each mode for that corner, self-contained

The kit's extraction rules are nominal, so the slow SPEF carries 12% more
capacitance and the fast one 12% less.

The constraints of each mode are written by ``flow/handoff_sdc.tcl`` and
read with nothing else. Each port budget is a delay against the clock port.
It is counted from the mean arrival of the clock at the block's registers,
the SRAMs left out, measured at that file's corner from the final database
and that corner's SPEF, with ``sg13g2_buf_4`` driving the clock port. An
input delay is the budget plus that mean and an output delay the budget
minus it, so the SDC, SPEF and Liberty of one corner must be used together.
Sign-off takes the late and early arrival of the register nearest the mean.
Its input slacks are therefore smaller, and its output slacks larger, by up
to 5% of the insertion delay (0.13 ns at the slow corner). The
means that the files of run R24 assume are written in the header of each
file and are given below.

.. list-table:: Mean clock arrival assumed by the hand-off SDC (run R24)
   :header-rows: 1

   * - Corner
     - ``clk``, func, ns
     - ``axi_aclk``, func, ns
     - Shift clock, ns
   * - slow
     - 2.658
     - 2.584
     - 2.656
   * - typ
     - 1.661
     - 1.601
     - 1.660
   * - fast (estimate)
     - 1.106
     - 1.070
     - 1.105

What the views and checks leave out
-----------------------------------

- The abstract carries no antenna values. The gate and diffusion areas of
  the pins are in the pin table.
- The DRC deck does not check density. The chip's fill and density check
  must cover the block's area.
- The SRAMs are black boxes in DRC and LVS. Only their edges and their
  connections to the block are checked, and their insides are the kit's.
- The fast corner uses the SRAMs' timing characterized at −55 °C in place
  of −40 °C, since the kit has no −40 °C view of them. Every fast-corner
  figure on this page is therefore an estimate, and so is the fast timing
  model.
- The drop figures hold for the feed points named above only.
