R03 Placement with the restructured builder and timing repair
=============================================================

Commit b7d7bee, ``make place`` at 4 threads. Against R02 two things
changed. The track builder's resolver registers the full order of its
sixteen candidates at load, so each resolve step is an AND of registered
bits, and the scattering gate and its sum moved to the residual stage. The
place stage now runs ``repair_timing`` for setup (margin 0.2 ns) after
``repair_design``.

.. image:: r03_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - synthesized cells, buffers and ties aside
     - 49,770
     - 53,255
   * - bounding box, µm
     - 2203.2 x 1621.62
     - 2229.6 x 1640.52
   * - starting utilization of the L
     - 53.0%
     - 52.9%
   * - placed cells, utilization of the L
     - 61,876, 57.3%
     - 66,679, 57.6%
   * - setup WNS, TNS at slow, ideal clocks
     - −5.622 ns, −1231.9 ns
     - +0.206 ns, 0
   * - hold WNS at slow, ideal clocks
     - +0.97 ns
     - −0.032 ns

The builder grew by 3,353 cells for its two order tables. Setup now meets
the period at the slow corner with 5% derates and 0.26 ns uncertainty, so
the trial netlist's goal (WNS no worse than −0.43 ns) is met. The worst
paths end in the builder's match-pass flags and the matcher's entry keys,
at +0.21 ns. The small hold miss at ideal clocks is left to the clock tree
stage, which repairs hold with both corners loaded.

The floorplan check (``scripts/check_floorplan.py``) passes every item on
this database: the L outline and its 40% by 45% notch, 52.9% starting
utilization, the ten macros in R0 or MX as planned, 100.46 µm bank channels,
a 220 µm channel between stations 2 and 3, 60.48 µm of rows between the
notch and the mask pair, pins on their edges, sixteen chains of one clock
each, and signal routing layers up to Metal5.

Left open: 18 slew violations on SRAM address pins (0.60 ns limit, up to
0.76 ns on bank 2.1), which ``repair_design`` does not clear at this stage.
