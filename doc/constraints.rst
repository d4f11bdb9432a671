Constraints
===========

Murre-TFP is timed in two modes. In ``func`` the core runs on ``clk`` at
117.5 MHz and the AXI4-Lite engine on ``axi_aclk`` at 58.75 MHz. In ``shift``
the tester drives one 20 MHz clock into both clock ports and the scan chains
shift. Each mode has its own SDC file in ``constraints/``, and both source a
shared file for uncertainty, derates and the port environment.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``murre_tfp.func.sdc``
     - functional clocks, case analysis, port budgets, reset bounds
   * - ``murre_tfp.shift.sdc``
     - shift clock, case analysis, tester budgets
   * - ``murre_tfp.common.sdc``
     - uncertainty, derates, drivers and loads, propagated clocks

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 38

   * - Clock
     - Mode
     - Port
     - Period, waveform
     - Note
   * - ``clk``
     - func
     - ``clk``
     - 8.51 ns, {0 4.255}
     - core clock
   * - ``axi_aclk``
     - func
     - ``axi_aclk``
     - 17.02 ns, {0 8.51}
     - ``clk`` divided by two outside the block
   * - ``shift_clk``
     - shift
     - ``clk``, ``axi_aclk``
     - 50 ns, {0 25}
     - tester shift clock

``axi_aclk`` is created on its own port rather than derived, because the
divider lies outside the block. Its rising edges coincide with every second
rising edge of ``clk``, so both clocks start at 0 and every path between them
is timed as a synchronous path. A path from ``clk`` to ``axi_aclk`` or back
therefore has one ``clk`` period, 8.51 ns. The sign-off configuration lists
the pair as related clocks, so the crossings check treats the request,
response and ``core_ready`` registers between the two as timed paths.

Every clock has a setup uncertainty of 0.26 ns and a hold uncertainty of
0.05 ns. Paths between ``clk`` and ``axi_aclk`` carry more, for the arrival
difference of the two ports (below). Cell and net delays are derated by 5% in
both directions (0.95 early, 1.05 late). The SRAM macros have Liberty views at
all three corners, so they need no extra derate. Clocks are ideal until the tree is built and propagated
afterwards.

Arrival difference of the clock ports
-------------------------------------

The chip makes ``axi_aclk`` from ``clk`` with a divide-by-two flop, so the
edges of the two clocks can reach the block's ports apart. The chip must
deliver each rising edge of ``axi_aclk`` within 0.15 ns of the coinciding
rising edge of ``clk``, early or late, at every corner. The figure is made
up of two parts.

- The divider's clock-to-output delay is 0.13 ns at the fast corner,
  0.20 ns at the typical and 0.31 ns at the slow one (``sg13g2_dfrbp_1``
  driving an ``sg13g2_buf_4``). The chip hides it behind an equal delay of
  standard cells in the ``clk`` branch. Cell delays change by the same
  factor between corners within about 3%, so a delay that matches at the
  typical corner stays within 0.01 ns at the others.
- The two branches from the divider to the ports are built alike, and each
  may be up to 1.4 ns long. On-chip variation of 5%, early on one branch and
  late on the other, parts them by up to 0.14 ns.

Together the two parts give the 0.15 ns.

The block times this as clock uncertainty between the two clocks, in both
directions. OpenSTA replaces a clock's own uncertainty with the inter-clock
figure on those paths, so the figure is the sum.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths
     - Setup, ns
     - Hold, ns
   * - within ``clk`` or within ``axi_aclk``
     - 0.26
     - 0.05
   * - ``clk`` to ``axi_aclk`` and ``axi_aclk`` to ``clk``
     - 0.26 + 0.15 = 0.41
     - 0.05 + 0.15 = 0.20

The crossings have setup slack to spare. On run R28 (commit 1c36753),
after clock tree synthesis and with placement estimates of the wires, the
worst crossing had 1.365 ns of setup slack at the slow corner with the
0.15 ns included, on ``axi_aclk`` to ``clk``. The same budget takes the
worst crossing hold at the fast corner from +0.065 to −0.085 ns, and the
flow's hold repair, which reads the same constraints, closes it with delay
cells. On the final database of run R29 the worst crossing has +0.323 ns
of setup slack (slow corner, ``axi_aclk`` to ``clk``) and +0.047 ns of
hold slack (fast corner, ``clk`` to ``axi_aclk``), as the integration
notes list by corner. A budget that the chip can still meet was chosen over a larger one,
since each extra 0.1 ns costs delay cells on every short crossing.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4``, clock ports included, and every
output carries 20 fF. Each interface's budget holds for its inputs and outputs
alike, and every minimum delay is 0.

.. list-table:: func
   :header-rows: 1
   :widths: 18 46 14 22

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
   * - Hit input
     - ``hit_valid``, ``hit_data[127:0]``, ``hit_last``, ``hit_ready``
     - ``clk``
     - 3.0
   * - Track output
     - ``trk_ready``, ``trk_valid``, ``trk_data[63:0]``, ``trk_last``
     - ``clk``
     - 4.3
   * - Status
     - ``busy``, ``frame_lost``
     - ``clk``
     - 4.6
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_aclk``
     - 7.7
   * - Scan data
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 1.702
   * - Test controls
     - ``scan_en``, ``test_mode``
     - ``clk``
     - held at 0 (1.702 written)
   * - Resets
     - ``rst_n``, ``axi_aresetn``
     - ``clk``, ``axi_aclk``
     - bound of 8.51

.. list-table:: shift
   :header-rows: 1
   :widths: 18 46 14 22

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
   * - Every port
     - all inputs but the clocks and ``test_mode``, all outputs
     - ``shift_clk``
     - 10.0

A budget is the time that the logic outside the block takes, counted from the
mean arrival of the clock at the block's registers. Before the clock tree is
built the clocks are ideal and the delays are set against the clock alone
(``-clock clk``). Once the tree exists, ``at_mean_arrival`` from the sign-off
command's SDC library finds, for each clock, the register whose clock pin lies nearest to the
mean latency of all that clock's registers at every corner, and the delays are
set with that pin as ``-reference_pin``. The outside then launches and
captures at the same insertion delay as the block's own registers, so the
budget does not grow or shrink with the tree. A registered input of the hit
interface thus has 8.51 − 3.0 − 0.26 = 5.25 ns from the port to its register,
and an AXI input 17.02 − 7.7 − 0.26 = 9.06 ns.

In ``shift`` the tester switches ``scan_en`` between shift and capture, so
it is timed like any other input, from its port to the scan enables of 5,551
flops and the test enables of the clock gates. It has 50 − 10 − 0.26 =
39.74 ns for setup, and its hold is checked against the launching edge.

Scan data ports are timed in ``func`` as well, because the scan data pins of
the flops keep their setup and hold checks while ``scan_en`` is 0. They take a
fifth of the ``clk`` period, the same share of the period that the tester has
in ``shift`` (10 ns of 50 ns). The sign-off configuration states this budget
for ``scan_in`` and ``scan_out``.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 42 12 46

   * - Constraint
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func
     - functional setting of the test controls
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift
     - both reset ports pass their synchronizers for the whole test
   * - ``set_max_delay 8.51 -ignore_clock_latency -from`` ``rst_n``,
       ``axi_aresetn``
     - func
     - the resets are asserted asynchronously and reach only reset
       synchronizers, so they are bounded instead of timed against a clock
   * - ``set_false_path -hold -from`` ``rst_n``, ``axi_aresetn``
     - func
     - a hold check has no meaning for an asynchronous input

In ``func`` each reset reaches only the first stage of a synchronizer that
asserts it at ``axi_aclk`` edges: ``rst_n`` that of ``u_core_reset_axi`` and
``axi_aresetn`` that of ``u_axi_reset``. ``u_core_reset``, on ``clk``, is
cleared by the output of ``u_core_reset_axi``, not by the port. ``rst_n``
carries an input delay of 0 against ``clk`` and ``axi_aresetn`` one against
``axi_aclk``. The bound replaces every setup check from the ports, so the
delays have no effect on timing. Without them the timer would list the two
first stages as unconstrained endpoints, since a maximum delay alone does not
count as a constraint there.

There is no multicycle path, no false path inside one clock and no clock
group. In ``shift`` the resets reach every register through the bypass that
``test_mode`` selects, and they are timed as ordinary inputs with the tester's
10 ns.

Flow and sign-off
-----------------

Sign-off reads the SDC of each mode once, with ``clock_tree_built`` set to 1.
The flow reads ``murre_tfp.func.sdc`` before placement and must read it again
after clock tree synthesis, after setting ``::clock_tree_built`` to 1, so that
clocks are propagated and the port budgets move to the mean arrival before
timing repair.

The flow sets ``::test_controls_free`` to 1 before it reads the file. The
case analysis of ``func`` is then left out, and the shift paths between scan
flops and the reset bypass get setup and hold repair at the ``clk`` period.
``scan_en`` and ``test_mode`` are then timed as inputs with the window that
``shift`` gives them, 10 ns after a shift clock edge and 50 ns to the next.
Against ``clk`` that is a maximum input delay of 10 − 50 + 8.51 = −31.49 ns
and a minimum of 0. A path to a ``clk`` register then has 40 ns less the
setup uncertainty, and one to an ``axi_aclk`` register the same, because the
next ``axi_aclk`` edge after a ``clk`` edge is also 8.51 ns away. Hold is
checked on the launching edge, as in ``shift``. Paths to ``axi_aclk``
registers also carry the inter-clock uncertainty of 0.41 and 0.20 ns, which
makes the flow 0.15 ns stricter than sign-off there. The delays count from
the mean arrival of ``clk`` rather than of the shift clock at all
registers, and the two lie within 0.01 ns of each other. ``test_mode`` gets the same
window, since the tester sets it before a test and holds it throughout.
Sign-off holds both at 0 in ``func``, times ``scan_en`` in ``shift`` and
holds ``test_mode`` at 1 there.

On run R28 (commit 1c36753), after clock tree synthesis and with
placement estimates of the wires, the flow's view and sign-off's ``shift``
agree on ``scan_en`` within 1 ps. The worst setup slack is 33.449 ns in
the flow and 33.450 ns in ``shift`` at the slow corner, both to the test
enable of the clock gate ``u_builder.g_track[2].u_exit_gate``, and the worst
hold slack is 1.210 and 1.209 ns at slow and 0.466 ns in both at fast.

The scan ports exist in the RTL from the first synthesis, with ``scan_out``
tied low, so both SDC files can name them before the chains are stitched.

Clock tree wire model
---------------------

The tree stage builds, balances and repairs the clock trees on a wire model
measured on routed clock nets, set with ``set_wire_rc -clock`` for each
corner. The platform's clock wire, 2.49 ohm and 0.145 fF per µm, came from
other designs. ``scripts/clock_wire_rc.py`` fitted the resistance and
capacitance per µm of each layer on the 2,975 routed clock nets of release
1.1 (run R29), from the lengths that each net's wire has on each layer in
the final database and the totals of the views' slow and fast SPEF. The fit
is committed as ``flow/clock_wire.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Clock wire in R29
     - Resistance
     - Capacitance, slow
     - Capacitance, fast
   * - Metal2
     - 64,368 µm
     - 0.438 ohm/µm
     - 0.172 fF/µm
     - 0.135 fF/µm
   * - Metal3
     - 105,504 µm
     - 0.441 ohm/µm
     - 0.179 fF/µm
     - 0.140 fF/µm
   * - Metal4
     - 34,371 µm
     - 0.437 ohm/µm
     - 0.187 fF/µm
     - 0.147 fF/µm
   * - Metal5
     - 16,888 µm
     - 0.440 ohm/µm
     - 0.183 fF/µm
     - 0.143 fF/µm

Each via adds 20 ohm, fitted over the same nets. The tree's model is the wire
alone, 0.439 ohm and 0.183 fF per µm at the slow corner and 0.144 fF per µm
at the fast one. Counted along the wire, the 27,428 vias of R29's clock nets
would give 2.93 ohm per µm. Most of them stand at register pins, in series
with a few femtofarads, and spread along a trunk they would count five
times its resistance. The global-route stage estimates every net with the
fitted layer values and via resistance, in place of the platform's.

Metal2 to Metal5 have the same resistance per µm on this kit, and their
capacitance differs by less than a tenth, so no layer is faster for the
clock. Clock nets use Metal2 to Metal5, as signals do. The rule
``clock_trunk`` gives every clock net of 50 µm or more that drives only
buffers and clock gates, from each port down to the last level above the
leaves, twice the
width and twice the spacing on Metal2 to Metal5, which keeps neighbouring
signals off them. On trial R31 the flow's extraction gave the rule's nets
the same 0.44 ohm per µm as the default ones, despite the wider wire, and a
fifth less capacitance (0.128 against 0.162 fF per µm at the typical
corner), so the tree's single clock wire overstates the rule's nets. The
leaves, which drive registers and memories, keep the default rule. No step routes the trunks
ahead of the other nets: the global and detailed routers take all nets in one
pass, so the trunks' resistance follows the rule, while their route and
coupling are settled with the rest.

The model error is the difference, at each register, between the arrival
that the tree stage writes (``reports/cts_arrivals.txt``) and the arrival on
extracted parasitics. The global-route stage reports it against its own
estimate (``reports/grt_model_error.txt``), and the targets check judges it
on the final database.
