R39 and R40 ECO clock delay removal, and the rule on long leaves
===============================================================

R39 is ``make signoff THREADS=8`` of commit 2f8ea31 in a fresh clone on a
new machine. The clone started at commit 6feb59a with an empty build
folder, and ``make THREADS=8 build/flow/5_2_drt.odb`` built every stage
through detailed route from it. The clone was then moved to 2f8ea31, which
changes only ``flow/eco_extract.tcl`` and ``flow/eco.tcl``, inputs of the
ECO stages alone, and ``make signoff THREADS=8`` went on from there; the
content stamps rebuilt nothing before the first ECO stage. Commit 456811c
took 2f8ea31 out of main, and 4cd6bbc put it back; R41, a clean ``make
signoff`` of 4cd6bbc, gave R39's figures at every stage
(:doc:`r41_clean_signoff`).

R40 is a trial branch of 6feb59a, run to detailed route only.

R39 stages
----------

Placement, tree stage, global route and detailed route repeated R37's
(``3_place.odb`` md5 221ff8d9 as in R29 and R37; the tree stage's clk
1.832 to 2.242 ns, 249 rule nets, global route setup −0.012 ns and 0
overflow, as in R37). On this machine the stages ran about 2.5 times
faster than R37's: from placement to the end of the views 6,974 s (1 h 56
min) by ``logs/times.txt``, against 5 h 10 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Figures (slow corner unless named)
   * - Tree
     - 1,389 s
     - as R37's
   * - Global route
     - 263 s
     - as R37's
   * - Detailed route
     - 1,601 s
     - 0 router violations, 0 antenna nets
   * - ECO round 1
     - 40 s, 498 s, antennas 801 s
     - ``clk_trim_190`` taken out (0.113 ns); clk 1.759 to 2.197 ns after
       it, 68 clock nets trimmed (R37: 176, against a latest register of
       2.231 ns); setup −0.160 ns and fast hold −0.015 ns before the
       repair; 111 cells new or resized, 453 nets routed again, 6 antenna
       nets before the diodes, 0 after
   * - ECO round 2
     - 39 s, 426 s, 467 s
     - clk 1.806 to 2.194 ns; 4 nets trimmed; the mask memories' buffer
       moved to ``clknet_1_1__leaf_clk`` (lead 0.653 to 0.957 ns against
       the window of 0.55 to 0.95); setup +0.181, fast hold +0.008 ns
       before the repair; 9 cells, 266 nets
   * - ECO round 3
     - 43 s, 541 s, 10 s
     - clk 1.814 to 2.190 ns; nothing to take out or trim; 2 cells, 254
       nets
   * - Last ECO stage
     - 44 s, 444 s, 8 s
     - 18 drivers upsized, 1 net buffered, 69 input hold cells, no clock
       pin buffer; 439 nets routed again, 0 router violations, 0 antenna
       nets
   * - Final, GDS, views
     - 94 s, 8 s; views 68, 64 and 65 s, one corner a session
     - 69,657 cells, 939,371 µm², 59.5% of the L; setup +0.146, hold
       +0.199 / fast +0.014 ns (flow report)

Sign-off inside ``make signoff`` (``signoff run signoff/murre_tfp.toml
--out build/signoff/full``, DRC 1,580 s): 28 checks passed, ``record``
failed, and the verdict was ``SIGNOFF FAIL murre_tfp (not signed off):
28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels,
faults``. ``record`` failed only on power_mw, 46.684 against the recorded
49.949 of release 1.1; ``lock`` was not applicable because the clone has no
lock to compare. ``goals`` passed 9 of 9. ``--record`` and ``--release``
were not run on R39.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R39)
     - Value
     - R37
   * - clock tree power, sustained workload
     - 12.434 mW
     - 12.624 mW
   * - total power
     - 46.684 mW (SRAMs 14.989, registers 15.291, logic 3.970)
     - 46.868 mW
   * - setup, hold
     - +0.146 ns, +0.014 ns (fast)
     - +0.146, +0.012 ns
   * - clock skew, clock slew
     - 0.378 ns, 88.7 ps
     - 0.380 ns, 88.7 ps
   * - port skew
     - 0.249 ns
     -
   * - cell area
     - 939,371 µm²
     - 941,010 µm²
   * - IR drop
     - 0.110% (1.32 mV)
     -

``make checks`` in the same run: scan flush, reset, withdrawn SRAM,
outline and the views checks passed; the targets check failed on one aim
(``scripts/targets.py`` on the final database with the views' SPEF):

.. list-table::
   :header-rows: 1

   * - Aim
     - R39
     - R37
   * - clock cells added after detailed route, at most 100
     - 73 (68 + 4 trim buffers, 1 memory tap buffer)
     - 182
   * - clk insertion at the latest register, at most 2.3 ns
     - 2.189 ns (earliest 1.811, mean 1.939)
     - 2.228 ns
   * - clk spread, at most 0.4 ns
     - 0.378 ns
     - 0.380 ns
   * - trees apart, within 0.1 ns
     - +0.012 slow, +0.013 fast
     - −0.005, +0.005
   * - SRAM leads, 0.5 to 1.0 ns
     - mask 0.651 to 0.940; stations 0.601 to 0.821
     - mask up to 1.058
   * - model error, at most 0.1 ns
     - **0.137 ns slow** (474 of 5,552 registers over), 0.087 ns fast
     - 0.144, 0.087

The trim count, the mask memory leads and the clock power came within
their aims by one cause: with ``clk_trim_190`` out, the two mask
read-data registers no longer set the latest arrival, so the trim floor
moved 0.034 ns earlier and 108 fewer nets fell below it in the first
round. The model error at slow is the one aim left; it is measured
against the tree stage, which the change does not touch.

R40: the rule on long leaves
----------------------------

The fourth attempt at the model error. R38 built the tree on the rule
nets' wire (1.536 ohm/µm with vias, 0.144 / 0.113 fF/µm), and a 1,461 µm
leaf without the rule then read 0.098 ns more wire delay than estimated.
R40 puts the rule also on every leaf of 500 µm or more, so that every long
clock net has the wire that the tree stage assumes, on the same
placement (md5 221ff8d9), at 8 threads.

- Tree stage, 855 s: clk 1.696 to 2.076 ns (spread 0.380), 233 rule nets.
- Global route, 372 s: no overflow; setup −0.561 ns; the estimate against
  the tree stage up to 0.241 ns later at slow.
- Detailed route, 1,397 s: 0 violations, 0 antenna nets.
- Extraction (``flow/eco_extract.tcl`` of 2f8ea31 in a scratch folder): clk
  1.710 to 2.248 ns, spread 0.538 ns; model error 0.184 ns slow (1,089
  registers over) and 0.116 ns fast (642 over), both worse than R37's.

The rule on the leaves does not bring their routed delay to the tree
stage's estimate; the trial was stopped at detailed route.

Attempts at the model error: R31 (0.153 / 0.236 ns), R37 (0.144 / 0.087),
R38 (0.222 / 0.074), R40 (0.184 / 0.116), R39 (0.137 / 0.087, R37's tree).
The best is R39's, and its cause is the one stated for R37: the estimator
gives every clock net one wire, while routed rule nets and leaves differ
in capacitance and, vias counted, in resistance per µm.

Pictures
--------

.. image:: r39_final.png

The final layout of R39.

.. image:: r39_final_tree.png

R39's trees after the final stage, from ``flow/clock_tree.py``.
