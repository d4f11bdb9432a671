R10 Routed with an ECO on extracted parasitics, and sign-off in full
===================================================================

The flow files committed with this record, at 8 threads: ``make`` from synthesis to
detailed route, then the ECO stage (``eco_extract.tcl``, ``eco.tcl``,
``eco_antennas.tcl``), ``final.tcl``, the GDS and the views, run by hand in
that order through the same scripts, with the one ECO round that the
Makefile holds. Then ``signoff run signoff/murre_tfp.toml`` in full and
``make checks``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Hold, slow / fast
     - Other
   * - clock trees (placement estimates)
     - +0.124 / 0 ns
     - +0.105 / +0.041 ns
     -
   * - global route, before and after repair
     - −1.322, then −0.131 / −0.144 ns
     - +0.093 / −0.033 ns
     - overflow 0
   * - detailed route (28 minutes)
     -
     -
     - 0 violations, 1 antenna net
   * - extracted, before the ECO
     - −1.740 / −168.9 ns
     - +0.002 / −0.005 ns
     -
   * - after the ECO (flow's extraction)
     - −0.597 / −4.854 ns
     - +0.086 / +0.023 ns
     - 659 cells new or resized, 1,373 nets routed again, 58 antenna nets
       to 1 after the diode session
   * - sign-off
     - −0.597 / −4.59 ns, 25 endpoints
     - all pass, both modes, every corner
     - see below

The ECO moved 12 read-data registers onto clock leaves inside their own
channel (one builder register that the legalizer put in the mask channel
found no leaf there), gave the two reset ports a delay cell for hold in
shift mode, and repaired on extracted parasitics. A second antenna round
in the ECO's own session stopped on congested guides (DRT-0352), so the
diodes go in a session of their own.

Sign-off: 30 minutes, 7 of the checks passed outright
and 17 more with nothing failing but their stale pending rows, which are
now removed: gatesim (the bench on the synthesized and final netlists from
random start values), equiv, structure, crossings, placement, macros, grid,
routing, power (49.1 mW on the sustained workload, 15.0 mW of it in the
SRAMs and 14.5 mW in the clock trees), ir (0.136% drop, 1.63 mV, from the
feed points at the chip's TopMetal2 crossings), drc (no marker; density not
checked by the deck), lvs (the SRAMs as black boxes), corners, parasitics,
sdc, constrained and exceptions. Open: setup at the slow corner (−0.597
ns, 25 endpoints, −4.59 ns in all), one antenna net (ratio 250 against
200), slew on 50 pins and capacitance on 11 at the slow corner, the port
skew of one scan-out flop in station 1's channel (0.702 ns against 0.5),
rtl (188 builder and matcher register points that synthesis named apart
from the RTL's arrays), and the record, which waits for a pass.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  clocks       12 of 13 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  rtl          5 of 6 items passed
   figures: power_mw=49.09 ir_drop_pct=0.136 drc_violations=0 setup_slack_ns=-0.597
            hold_slack_ns=+0.029 clock_skew_ns=1.147 port_skew_ns=0.703

Own checks (``make checks``): the scan flush passes through all 16 chains
(5,551 flops, chains of 108 to 363), the four-state reset simulation finds
no output unknown after reset, and no RM_IHPSG13_1P_512x64_c2_bm_bist is
in the synthesized netlist, the final netlist or the GDS. The targets
script passes starting utilization (52.9%), clock fanout (at most 8) and
the trees' balance (−68 ps slow, −27 ps fast) and fails the early SRAM
clock for stations 1 and 2 (up to 1.43 ns ahead against 0.5 to 1.0 ns).
``tests/test_checks.sh`` on this design: 14 of 15 as expected, the 15th
being that targets miss.

The worst setup path runs from the track builder's match resolver to its
slot fields through a ``nand4_1`` that takes 2.78 ns on a long net, and
the write-data nets that one register drives to the four channel mouths
still break the slew limit at the mouth buffers' inputs. Both call for a
second ECO round, which was not run here.

.. image:: r10_final.png
