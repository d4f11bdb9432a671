R09 First full pass to GDS and sign-off
=======================================

Flow files of commit d54c852 with a first ECO stage added (``make gds
views``, 8 threads), then ``signoff run signoff/murre_tfp.toml`` in full, both
modes and every corner (51 minutes). Detailed routing took 28 minutes and
ended with no violation. The ECO stage repaired on extracted parasitics and
routed 1,027 nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, before ECO
     - Final (sign-off)
   * - setup WNS / TNS, func, slow
     - −0.214 / −0.403 ns
     - −1.753 / −153.3 ns
     - −1.183 / −236.9 ns, 413 endpoints
   * - hold WNS, func, slow / fast
     - +0.086 / −0.052 ns
     - +0.045 / −0.008 ns
     - +0.135 / +0.025 ns
   * - hold WNS, shift, fast
     -
     -
     - −0.038 ns (``axi_aresetn`` into ``u_axi_reset.stage1``)
   * - router violations, antenna nets
     -
     - 0, 1
     - 0, 51
   * - DRC (M1.b, M1.e)
     -
     -
     - 125,888 and 41,717
   * - LVS faults at the SRAM edges
     -
     -
     - 250,688 and 33,939
   * - clock skew / port skew / clock slew (typ)
     -
     -
     - 1.106 ns / 0.609 ns / 321 ps
   * - slew and capacitance pins over the limits, slow
     -
     -
     - 104 and 25

Passed: lock, design, bench, coverage (100% of lines and branches), mutants
(29 of 30, 19 of 20 control), size, placement, macros, grid, routing,
corners, sdc, constrained, exceptions and goals. The causes of the rest:

- Netlist. The channel stage named each buffer's net after the buffer, so
  the written netlist declared one identifier as a wire and an instance.
  Yosys stopped on it, so rtl, structure, crossings, equiv, gatesim (final
  netlist), power and ir did not run, and extraction left 1,239 of those
  nets without parasitics, which also hid them from the ECO's repair. Fixed
  in ``flow/channels.py``.
- DRC and LVS. The Metal1 rails ran across the SRAMs, because the rows
  under them were kept. ``flow/pdn.tcl`` now cuts the rows 2 µm around
  every macro before the grid is drawn.
- Timing. Extraction finds 1.79e-4 pF/µm on Metal5 (671 routed nets, fitted
  layer by layer), where the platform's estimate has 0.86e-4, so every
  stage before routing saw long nets and the clock trees too light. The
  clk tree's arrivals spread from 2.27 to 3.38 ns, and the worst paths run
  from the late register file to the early gated finder tree. Run R11 tried
  the fitted values before routing and overflowed the channel mouths, so
  they now serve only the ECO (``routed_wire_rc`` in ``flow/load.tcl``).
- Clocks. Thirteen read-data registers in the bank channels hang on tree
  buffers outside their channel, so their clock nets go round a bank. The
  ECO now moves each to a leaf in its own channel.
- Hold in shift mode on the two reset ports into their synchronizers, which
  the flow's functional repair never times. The ECO adds a delay cell to
  each.
- Antennas. The ECO's rerouted nets broke the rule on 51 nets; it now
  repairs and routes again up to three times.
- Gate-level simulation of the synthesized netlist with random start
  values: the bench checks ``s_axi_bresp`` from clk cycle 0, before the
  engine has seen its reset, which the interface does not require.
- The record check needs a ``--record`` run, which waits for a passing run.

.. image:: r09_final.png
