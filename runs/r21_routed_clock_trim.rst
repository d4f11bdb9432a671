R19 to R23 The routed clock trim, and the last clock pin
========================================================

Five runs follow R18 and the row fix (6818d92, rows cut at the memories
before any cell is placed). Each is ``make signoff THREADS=8`` in a fresh
clone with an empty build folder, except R23.

- R19 (23b3b60, the row fix alone) reached the last ECO stage, and R20
  (5fd69bd with the ECO scripts of 0253bf3) reached global route, when
  their machine was shut down. Nothing of them was kept but the figures
  in the run table.
- R21 (0253bf3) is the third attempt at the project's own clock targets,
  and the first run to sign-off with the row fix.
- R22 (23b3b60) repeats R19 to the end. Its stages up to the ECO rounds
  gave the same figures as R19's, and it shows the tree without the
  routed trim.
- R23 is R21's build folder, restarted by make from the last ECO stage at
  5d8bc84, whose ``flow/eco_last.tcl`` buffers the one clock pin that R21's
  sign-off found too slow; its sign-off ran by hand with ``--out
  build/signoff/r23``.

The clock targets: three attempts
---------------------------------

The project aims at a clk spread of at most 0.4 ns at the registers at the
slow corner, the SRAM clock pins aside, and at SRAM clocks that lead their
own registers by 0.5 to 1.0 ns (Specification, Clock trees). Sign-off's
own clock checks (port skew at 0.5 ns, clock pin slew) are separate and
pass in R23. The three attempts, each with its cause and record:

1. R16 (:doc:`r15_first_clean_run`): a tree built from the floorplan, with
   a leaf of its own in each memory channel and each facing pair of
   memories on its own tap. It closed port skew and the memories' slew,
   and left the spread at 0.482 ns after the tree.
2. R18 (:doc:`r18_closing_run`): the leaf trim at the tree stage, moving
   early leaves behind delay buffers on the tree's estimates. The spread
   after the tree was 0.45 ns, and 0.669 ns on the routed database, since
   the routed clock wires come out slower than the estimates, by about
   0.03 ns at the upper right and up to 0.3 ns on the long branches to the
   left and middle.
3. R21 (0253bf3): the memory pairs hung before the leaf trim, so that the
   trim sees their wires, and a trim on the routed database. Each ECO
   round's extraction measures the clk arrival of every register at the
   slow corner, and every clock net whose earliest register is more than
   0.38 ns ahead of the latest gets a chain of one ``sg13g2_buf_4`` and up
   to four ``sg13g2_buf_2`` in front of its registers
   (``flow/eco_extract.tcl`` writes the plan, ``flow/eco.tcl`` inserts it).

.. list-table:: Own clock targets at the slow corner (``make checks``, final database and SPEF)
   :header-rows: 1

   * - Figure
     - R18
     - R22 (no routed trim)
     - R21
   * - clk at the registers, ns
     - 2.360 to 3.029
     - 2.354 to 3.214
     - 2.520 to 2.981
   * - spread against 0.4 ns
     - 0.669
     - 0.860
     - 0.461
   * - mask memories ahead, ns
     - up to 1.048
     - 0.792 to 1.008
     - 0.815 to 1.072
   * - station 0 memories ahead, ns
     - 0.29 to 0.36
     - 0.249 to 0.306
     - 0.289 to 0.352
   * - station 1 memories ahead, ns
     - 0.56 to 0.61
     - 0.368 to 0.414
     - 0.413 to 0.466
   * - stations 2 and 3 memories ahead, ns
     - within 0.5 to 1.0
     - 0.696 to 0.770
     - 0.732 to 0.892
   * - trees apart at the registers, slow / fast
     - −0.050 / −0.016 ns
     - −0.055 / −0.026 ns
     - −0.087 / −0.041 ns

The routed trim takes the spread from 0.860 ns (R22, the same tree without
it) to 0.461 ns. Its first round delayed 407 clock nets with 498 buffers
and moved the earliest register from 2.398 to 2.535 ns; the second
delayed 9 nets and the third none, with the earliest register at 2.550 ns
and the latest at 2.979 ns in the flow's extraction. The third round finds
nothing to delay: the plan aims each early net at 0.30 ns before the latest
register, and the nets still more than 0.38 ns ahead lie less than 0.13 ns,
the smallest step of one ``sg13g2_buf_4``, from that aim (2.550 ns against
an aim of 2.679 ns). The final database, after the last ECO stage and its
own extraction, reads 2.520 to 2.981 ns. A spread under 0.4 ns would need a
finer step than the model's or a faster late end, the branches to the far
corners built on routed rather than estimated wire; neither was tried.
The memory leads move between the tree and the routed database in the
same way: station 0's pair hangs on a tap 883 µm away, and its lead falls
from 0.53 ns at the tree to 0.29 to 0.35 ns as its routed clock wire comes
out slower than estimated; the mask memories' lead grows from 0.79 ns at
the tree to 0.82 to 1.07 ns as their registers' routed clock comes out
later.

The class stays open after these three attempts, in ``signoff/pending``
with R21's figures; sign-off's port skew, clock slew and every timing
check pass.

Flow figures of R21
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (slow corner unless named)
   * - Clock tree
     - clk 2.204 to 2.853 ns (mean 2.487), fast 0.947 to 1.298; memories
       0.53 to 0.79 ns ahead (station 0's pair on a tap 883 µm away);
       setup +0.261, hold +0.124 / fast +0.049 ns; 69,315 cells
   * - Global route
     - no overflow; setup +0.065, hold +0.007 / fast +0.004 ns
   * - Detailed route
     - no router violation, 2 antenna nets before the diodes
   * - ECO rounds 1 to 3
     - before each round (after its trim buffers, with placement estimates
       on their nets) −1.157, +0.037 and +0.117 ns; 539, 13 and 2 cells
       new or resized; no router violation or antenna net after the diodes
   * - Last ECO stage
     - 16 drivers upsized, 1 net buffered, 10 input hold cells
   * - Final
     - 70,206 cells, 945,059 µm², 59.7% of the L; the flow's report, with
       ``scan_en`` free, reads −0.082 ns on scan enable paths that
       sign-off's ``func`` mode holds at 0

Stage times at 8 threads: clock tree 947 s, global route 205 s, detailed
route 1,176 s, ECO rounds 428 + 342, 316 and 357 s with their
extractions and diodes, last ECO stage 328 + 304 s, final 118 s, views
250 s.

Sign-off of R21 and R22
-----------------------

R21, ``make signoff`` at 0253bf3::

   SIGNOFF FAIL murre_tfp (not signed off): 26 passed; failed: drc, lvs, clocks; open: record; not applicable: frozen, rebuilt, levels, faults
   fail slew/func/typ_1p20V_25C: 189.94 ps (at most 150), u_builder.gate_scat[1]$_DFF_P_/CLK; 1 of 5551 pins over
   fail pending/*: nothing fails under the pending row murre_tfp:lvs: remove the row
   fail pending/*: nothing fails under the pending row murre_tfp:drc: remove the row

DRC and LVS are clean: the rows cut before placement end R18's Metal1
markers and faults at the memories. The one clock pin over 150 ps at the
typical corner hangs, with ``u_builder.gate_scat[3]``, straight on the
level-5 net ``clknet_5_31_0_clk_regs``, 385 µm from its ``sg13g2_buf_8``
(261 ps at the slow corner). Over the slowest clock pins of R21 the slow
corner's slew is 1.38 to 1.61 times the typical one, so the last ECO stage
(5d8bc84) now gives every register clock pin over 200 ps at the slow corner
an ``sg13g2_buf_4`` part way along its wire, at the first of 50%, 60% ...
100% of the way that is off the memories. In R23 it buffered
``gate_scat[1]`` at 90% and ``gate_scat[3]`` (218 ps) at 80%.

Setup +0.117 ns (slow, func), hold +0.018 ns, 48.2 mW, 4.55 m of wire.

R22, ``make signoff`` at 23b3b60::

   SIGNOFF FAIL murre_tfp (not signed off): 25 passed; failed: drc, lvs, slack, clocks; open: record; not applicable: frozen, rebuilt, levels, faults
   fail removal/shift/slow_1p08V_125C: -0.30372 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESET_B; 2 of 593 endpoints miss, by 0.365 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.54351 ns (at most 0.5), u_output.inc_track$_DFF_PN0_/CLK at 3.161, mean 2.618; 16 of 231 port registers over
   fail slew/func/typ_1p20V_25C: 184.66 ps (at most 150), u_builder.gate_scat[1]$_DFF_P_/CLK; 1 of 5551 pins over

Without the routed trim the late branch to the track output's registers
(3.16 ns) puts them 0.54 ns after the clk mean, over sign-off's port skew,
and the reset removal in shift mode misses at every corner. R21 passes
both.

R23: the last ECO stage again
-----------------------------

R23 is R21's database from the third ECO round on, through the last ECO
stage of 5d8bc84, final, GDS and views; ``signoff run`` by hand::

   SIGNOFF OPEN murre_tfp (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

The slowest register clock pin at the typical corner is now
``u_builder.exit_d[1]`` at 104.8 ps (0 of 5,551 pins over 150 ps).
Setup +0.117 ns (slow, func), hold +0.018 ns, clock skew 0.464 ns, port
skew 0.330 ns, 48.2 mW, drop 0.117%, 70,208 cells, 945,088 µm². DRC and
LVS pass (``compared 168016 instances``), no antenna net. Only the record
check is open, which waits for ``--record``. R23 is not a clean-checkout
run: its stages up to the third ECO round were built at 0253bf3, whose
stage scripts before the last ECO stage are those of 5d8bc84.

``runs/r21_final.png`` is the layout of R21.
