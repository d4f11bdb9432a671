R29 Release 1.1
===============

R29 is ``make signoff THREADS=8`` in a fresh clone of commit 9a14be5 with an
empty build folder, from synthesis through GDS, views, the sign-off run,
the project's own checks and the reports. It started at 20:16 UTC and
reached the end of the views at 23:27, 3 h 11 min. It is the first clean run of the ECO rounds of 5ad1619 with the
changes of release 1.1: the outline drawn from committed corners, the
lockup latch in scan chain 0, ``scan_en`` timed in ``shift`` and given the
shift window in the flow, the 0.15 ns port arrival budget between ``clk``
and ``axi_aclk`` as inter-clock uncertainty in ``func``, the SRAM views read
in sorted order, the antenna data of the abstract, the hand-off SDC counted
from sign-off's reference registers, and the drop reports at 200 and
400 µm.

Commits after 9a14be5 change documents, the scan flush and views checks
and the pending list, and no input of a flow stage, the views or the
sign-off run.

Two earlier runs on this machine
--------------------------------

R27, a clean ``make signoff`` of a0492e1, ended with its machine in the ECO
rounds. Its stage times were about 10 minutes from synthesis to placement,
2,128 s for the clock tree, 381 s for global route and 2,170 s for
detailed route.

R28, a clean ``make signoff THREADS=8`` of 1c36753 (release 1.0's flow with
the ECO rounds of 5ad1619), started at 18:46 and was stopped at 21:12 in
its second ECO round, to give its cores to R29. Up to there it repeated
R24's clock tree (setup +0.261 ns, hold +0.124 ns slow and +0.049 ns fast)
and global route (no overflow, setup +0.012 ns, hold +0.061 and +0.021 ns)
to the last digit, and the first ECO round of R25 pass c (845 trim
buffers, setup −0.559 ns before its repair). Stage times were 2,461 s for the clock tree, 457 s for global
route, 2,953 s for detailed route and 946 s for the first ECO round, with
other runs sharing the machine.

What the changes did to the flow
--------------------------------

The outline drawn from the committed corners gave the floorplan of R28
exactly (the same die, 497 rows and every instance in the same place). The
lockup latch and its tie cell are the only new cells of scan stitching.
With ``scan_en`` and ``test_mode`` given the shift window, the flow no
longer repairs their setup against ``clk``, and the 0.15 ns budget between
the clock ports makes the crossings' hold uncertainty 0.20 ns, which the
clock tree stage's hold repair met with 270 hold buffers. The clock tree
came out with setup +0.463 ns (R24 +0.261 ns), and the first ECO round found
the clk registers 2.352 to 3.012 ns apart and trimmed 817 nets with 1,517
buffers (R24: 336 nets, 346 buffers; R25 pass c: 590 nets, 845 buffers).
Three rounds brought the registers within 2.680 to 3.015 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (slow corner unless named)
   * - Placement
     - setup +0.262 ns, the same as R28
   * - Clock tree
     - setup +0.463, hold +0.084 / fast +0.042 ns; 270 hold buffers;
       68,917 cells
   * - Global route
     - no overflow; setup +0.122, hold +0.072 / fast +0.021 ns
   * - Detailed route
     - no router violation, one antenna net before the diodes
   * - ECO rounds 1 to 3
     - clk registers 2.352 to 3.012 ns before the first round's trim (817
       nets, 1,517 buffers, ``axi_aclk`` root delayed by two buffers),
       2.312 to 3.015 before the second (73 nets, 87 buffers), 2.673 to
       3.015 before the third (2 nets, 2 buffers); setup −0.322, −0.206
       and −0.082 ns before each round's repair; 1,613, 101 and 5 cells
       new or resized
   * - Last ECO stage
     - clk registers 2.680 to 3.015 ns, no net left to trim; drivers
       upsized, and a buffer beside the driver of eight clock pins over
       200 ps of slew
   * - Final
     - 71,395 cells, 958,241 µm², 60.1% of the L; setup +0.156, hold
       +0.171 / fast +0.008 ns in the flow's own report

Stage times at 8 threads: placement 117 s, clock tree 2,093 s, global
route 360 s, detailed route 2,929 s, ECO rounds 1,808, 789 and 823 s with
their extractions and diodes, last ECO stage 1,476 s, final 160 s, GDS 13
s, views 430 s. R28 ran beside it until 21:12, during R29's clock
tree.

Sign-off and own checks
-----------------------

The sign-off run inside ``make signoff`` started at 23:27. When this record
was written (00:20 UTC) it had passed 27 checks and was in DRC::

   PASS  slack        42 of 42 items passed, 282 s
   PASS  crossings    6 of 6 items passed, 284 s
   PASS  power        4 of 4 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1036 s
   PASS  rtl          6 of 6 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  lvs          11 of 11 items passed, 1644 s

with lock, design, size, placement, structure (the lockup latch listed
under ``[[allow]]``), grid, antenna, bench, coverage, macros, equiv,
parasitics, electrical, corners, exceptions, gatesim, mutants,
constrained, clocks and sdc passed before them. DRC, goals and record had
not reported, so R29 has no verdict here. ``signoff run --record --out
build/signoff/record`` ran beside it on the same database, from a second
checkout of 9a14be5, and had not ended either. ``--release`` was not run.

The project's clock targets check, ``scripts/targets.py`` at 9a14be5 on
R29's final database and views (run by hand while the sign-off ran),
passed every aim::

   clk skew, slow                                at most 0.400 ns  PASS    0.334 ns
   trees apart at the registers, slow            within 0.100 ns   PASS    +0.011 ns
   trees apart at the registers, fast            within 0.100 ns   PASS    +0.011 ns
   u_store.u_bank_1_0.u_macro clock ahead, slow  0.5 to 1.0 ns     PASS    0.661 to 0.709 ns at 49 registers
   u_store.u_bank_2_0.u_macro clock ahead, slow  0.5 to 1.0 ns     PASS    0.840 to 0.889 ns at 49 registers
   targets: PASS

The other SRAMs lead their registers by 0.756 to 0.837 ns (mask
memories), 0.726 to 0.817 ns (station 0), 0.833 to 0.882 ns (bank 2_1)
and 0.813 to 0.871 ns (station 3). At the fast corner clk reaches its
registers at 1.084 to 1.246 ns (spread 0.162 ns) and ``axi_aclk`` at
1.158 to 1.193 ns. This is the fifth attempt at these aims (after R16,
R18, R21 and R25), and the first clean run to meet them. ``make checks``,
``make reports``, ``make test-checks`` and ``make test-views`` had not run
on R29 when this was written.

``runs/r29_final.png`` is the layout.
