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

Commits after 9a14be5 change documents, the reports, the project's own
checks and their damaged cases, the figures file and the pending list, and
no input of a flow stage or of the views.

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

The sign-off run inside ``make signoff`` started at 23:27 and was stopped
in DRC at the end of the session, after 27 checks had passed. Its
workload activity (``build/signoff/full/activity/activity.tcl``) was
complete and is the activity of the reports below.

``signoff run --record -j 12 --out build/signoff/record`` on R29's
database, from a checkout of 2ca4932 (the same flow, views and sign-off
inputs as 9a14be5), ran from 00:55 to 02:01 UTC, 66 minutes, of which DRC
took 3,950 s. Every check passed except ``record`` itself, which failed
only because the pending row ``murre_tfp:record`` had nothing left under
it once the figures were written::

   PASS  slack        42 of 42 items passed, 314 s
   PASS  lvs          11 of 11 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 3950 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row murre_tfp:record: remove the row
   SIGNOFF FAIL murre_tfp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Commit e858859 took its figures into ``runs/signoff.csv`` and removed the
pending list. ``signoff run --release -j 12 --out build/signoff/release``
at e858859 on the same database ran from 02:05 to 02:27 UTC and ended::

   PASS  drc          3 of 3 items passed, 1296 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS murre_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran 590 KLayout rules (decks front, back and wells), where the
``--record`` run had run 862 (six extra decks); both found no marker.
``make check_views`` against the ``--release`` report passed as well.

The figures of ``runs/signoff.csv`` that moved from release 1.0 (R24), and
why:

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R29
     - Cause
   * - power, mW
     - 47.88
     - 49.95
     - the clock trees went from 13.6 to 15.7 mW with the trim buffers
       (1,606 against about 360 in R24); SRAMs, registers and logic are
       within 0.1 mW of R24
   * - cell area, µm²
     - 943,825
     - 958,241
     - the 1,606 trim buffers, 270 hold buffers that the 0.20 ns crossing
       hold uncertainty called for at the clock tree stage, and the lockup
       latch with its tie cell
   * - timed endpoints
     - 25,424
     - 31,012
     - ``scan_en`` is free in ``shift``, so the scan enables of the 5,551
       flops and the test enables of the clock gates are timed there
   * - exceptions
     - 6
     - 5
     - the ``shift`` mode no longer holds ``scan_en`` by case analysis,
       which sign-off counts with the exceptions
   * - setup slack, ns
     - +0.093
     - +0.156
     - another repair after the ECO rounds of 5ad1619 (R29's ECO rounds
       ended at −0.082 ns before the last repair, R24's at +0.011 ns)
   * - hold slack, ns
     - +0.027
     - +0.022
     - fast corner; the worst hold is now a scan path inside the ``clk``
       tree, ``u_store.read_address[2]`` to the scan input of
       ``u_finder.lookup_first_width[150]``, whose clock arrivals the
       trim buffers moved
   * - wire length, m
     - 4.540
     - 4.571
     - the new buffers' nets

The figures of the run, from ``scripts/run_figures.py
build/signoff/record/report.json build/flow/reports/signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - func, slow: setup, hold WNS / TNS, ns
     - +0.156 / 0.000; +0.171 / 0.000
   * - func, typ: setup, hold WNS / TNS, ns
     - +2.207 / 0.000; +0.073 / 0.000
   * - func, fast: setup, hold WNS / TNS, ns
     - +2.832 / 0.000; +0.022 / 0.000
   * - shift, slow: setup, hold WNS / TNS, ns
     - +23.086 / 0.000; +0.171 / 0.000
   * - shift, typ: setup, hold WNS / TNS, ns
     - +23.664 / 0.000; +0.073 / 0.000
   * - shift, fast: setup, hold WNS / TNS, ns
     - +24.016 / 0.000; +0.022 / 0.000
   * - clk insertion at the registers, slow, ns
     - mean 2.774, 2.681 to 3.015, spread 0.334; axi_aclk mean 2.785
   * - SRAM clock ahead of the clk mean, slow, ns
     - u_mask[0] 0.814, u_mask[1] 0.814, u_bank_0_0 0.815, u_bank_0_1 0.815, u_bank_1_0 0.715, u_bank_1_1 0.715, u_bank_2_0 0.892, u_bank_2_1 0.884, u_bank_3_0 0.861, u_bank_3_1 0.865
   * - clk insertion at the registers, typ, ns
     - mean 1.731, 1.649 to 1.879, spread 0.230; axi_aclk mean 1.734
   * - SRAM clock ahead of the clk mean, typ, ns
     - u_mask[0] 0.507, u_mask[1] 0.507, u_bank_0_0 0.483, u_bank_0_1 0.483, u_bank_1_0 0.462, u_bank_1_1 0.462, u_bank_2_0 0.560, u_bank_2_1 0.553, u_bank_3_0 0.527, u_bank_3_1 0.531
   * - clk insertion at the registers, fast, ns
     - mean 1.151, 1.084 to 1.246, spread 0.162; axi_aclk mean 1.162
   * - SRAM clock ahead of the clk mean, fast, ns
     - u_mask[0] 0.329, u_mask[1] 0.329, u_bank_0_0 0.299, u_bank_0_1 0.299, u_bank_1_0 0.311, u_bank_1_1 0.310, u_bank_2_0 0.369, u_bank_2_1 0.363, u_bank_3_0 0.337, u_bank_3_1 0.341
   * - clock skew (sign-off), ns
     - 0.334
   * - clock pin slew at typ (sign-off), ps
     - 108.8
   * - port skew (sign-off), ns
     - 0.240
   * - slew: pins over, all modes and corners
     - 0
   * - capacitance: pins over, all modes and corners
     - 0
   * - fanout: pins over, all modes and corners
     - 0
   * - DRC markers
     - 0 (pass)
   * - LVS
     - pass: compared 168038 instances, 71957 nets and 346 ports
   * - antenna
     - 0 nets break an antenna rule
   * - static drop, worst rail
     - 1.18 mV, 0.098%
   * - power, sustained workload
     - 49.9 mW (SRAMs 15.0, clock 15.7)
   * - cells placed
     - 71,395
   * - cell area, µm²
     - 958,241
   * - utilization of the L, cells and SRAMs
     - 60.1% of 3,000,328 µm²
   * - die width x height, µm
     - 2229.6 x 1640.52

``make checks`` on R29 (at 2ca4932 for the scan flush, reset, withdrawn
SRAM, targets and outline checks, at e858859 for the views check against
the ``--record`` and ``--release`` runs) passed every check:

- scan flush: 16 chains of 346 or 347 flops, one lockup latch, 64 bits
  through each chain with ``clk`` in phase, 20 ns late and 20 ns early;
- reset: no output unknown after either reset;
- withdrawn SRAM: absent from both netlists and the GDS;
- targets: every aim met, as listed below;
- outline: 34 of 34 drawn layers inside, supplies on TopMetal1;
- views: every slack kind equal to sign-off's (setup 0.1558 ns, inputs
  1.1015, outputs 1.3860; hold 0.1706, inputs 0.3408, outputs 0.3678 ns).

``make test-checks`` gave 29 right and 0 wrong once the damaged case
``lockup_bypassed`` was taught that hold repair had put a delay cell
between the latch and the next flop (5ae2f9d); before that it could not
build the case on R29's netlist and reported 28 right and 1 wrong.
``make test-views`` gave 13 right and 0 wrong. ``make reports`` (at
4283bf2, which reads the views' parasitics) gave the timing, crossing,
``scan_en``, lockup latch, SRAM hold and drop lines that the integration
notes list.

The project's clock targets check, ``scripts/targets.py``, passed every
aim::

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
R18, R21 and R25), and the first clean run to meet them.

While reading the fast figures, the flow's own fast SPEF was found to
carry 0.786 of the extracted capacitance instead of 0.88
(``flow/eco_extract.tcl`` and ``flow/final.tcl`` apply ``adjust_rc`` with
0.88 / 1.12 after the slow scaling, and the command scales the
extraction). The flow's final report and the first reports of R29 read
clk at the fast corner 1.053 to 1.212 ns and fast hold +0.023 ns on it.
Sign-off extracts on its own and is not affected. ``make reports`` now
reads the views' SPEF; the flow is left as R29 ran it.

``runs/r29_final.png`` is the layout.
