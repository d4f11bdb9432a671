R41 clean make signoff with the ECO clock delay removal
=======================================================

R41 is ``make signoff THREADS=8`` of commit 4cd6bbc, in a fresh clone
with an empty build folder. Commit 4cd6bbc puts back the ECO step of
2f8ea31: each ECO round takes out the flow's own delay buffer ahead of
registers that are alone at the latest clock arrival, before it plans the
clock trim. Without that step, a clean ``make signoff`` of 88d3c57 ends
with the clock trees at 12.624 mW against the sign-off goal of 12.5 mW
(R37's figure). R39 ran the step on R37's detailed route and is not a
build of one commit from an empty folder; R41 is.

Stages
------

Started 07:04 UTC. Synthesis to placement took 3 min 37 s (07:04:24 to 07:08:01), and the
placement equals R29's, R37's and R39's (``3_place.odb`` md5 221ff8d9).
The views ended at 08:56 (1 h 52 min). Every stage after placement gave
R39's figures to the last digit, and the final layout picture and tree
picture are byte for byte R39's (md5 69208be9 and 6ae2a0e9), so the
pictures of this record are R39's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads (``logs/times.txt``)
     - Figures (slow corner unless named)
   * - Tree
     - 1,492 s
     -
   * - Global route
     - 255 s
     - 0 overflowing gcells; setup −0.012 ns
   * - Detailed route
     - 1,401 s
     -
   * - ECO round 1
     - 38 s, 432 s, antennas 701 s
     - one delay buffer taken out (``5_2_drt_clock_untrim.txt``); 111
       cells new or resized, 453 nets routed again, 6 antenna nets before
       the diodes, 0 after
   * - ECO round 2
     - 37 s, 407 s, 433 s
     - 9 cells, 266 nets, 1 antenna net before the diodes, 0 after
   * - ECO round 3
     - 41 s, 477 s, 8 s
     - nothing taken out (``5_3_eco_clock_untrim.txt`` empty); 2 cells,
       254 nets
   * - Last ECO stage
     - 40 s, 399 s, 8 s
     - 18 drivers upsized, 1 net buffered, 69 input hold cells, no clock
       pin buffer; 439 nets routed again, 0 router violations, 0 antenna
       nets
   * - Final, GDS, views
     - 87 s, 5 s; views 67, 69 and 74 s, one corner a session
     - 69,657 cells, 939,371 µm², 59.5% of the L; setup +0.146, hold
       +0.199 / fast +0.014 ns (flow report)

Sign-off
--------

Sign-off inside ``make signoff`` (``--out build/signoff/full``, 08:56 to
09:24, DRC 1,684 s): ``SIGNOFF FAIL murre_tfp (not signed off): 28
passed; failed: record; not applicable: lock, frozen, rebuilt, levels,
faults``. ``record`` failed only on power_mw, 46.684 against release
1.1's 49.949 in ``runs/signoff.csv``; the clone held no lock to compare,
and its commit had no ``[[fault]]``.

``signoff run --record -j 8 --out build/signoff/record`` on the same
database, from a clone of 83b7e5b with the lock beside it (83b7e5b adds
the reset assertion bench and its fault, and changes no flow input), 09:37
to 10:10, DRC 1,921 s: ``SIGNOFF PASS murre_tfp: 30 passed; not
applicable: frozen, rebuilt, levels, record``. It wrote the figures now in
``runs/signoff.csv``.

A plain ``signoff run -j 8 --out build/signoff/check`` on the same
database, from a clone of 7977851 (the recorded figures and
``signoff/pending`` committed), 10:10 to 10:45, DRC 1,983 s, ended
``SIGNOFF PASS murre_tfp: 31 passed; not applicable: frozen, rebuilt,
levels``, ``record`` 18 of 18 and ``faults`` 1 of 1 among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R41)
     - Value
     - Bound
   * - clock tree power, sustained workload
     - 12.434 mW
     - goal, at most 12.5
   * - total power
     - 46.684 mW
     - goal, at most 47.0
   * - cell area
     - 939,371 µm²
     - goal, at most 958,241
   * - setup, hold
     - +0.146 ns, +0.014 ns (fast)
     - 0
   * - port skew, ``clk`` at slow / ``shift_clk`` at slow
     - 0.118 ns / 0.249 ns
     - 0.5 / 1.5 ns
   * - clock slew
     - 88.7 ps
     - 150 ps
   * - IR drop, VDD / VSS
     - 0.110% (1.32 mV) / 0.079%
     - 3%
   * - faults
     - 1 of 1 (``reset_sync_assert_inverted``)
     -

Project checks
--------------

``make checks`` in the same run: scan flush, reset, withdrawn SRAM,
outline and the views checks passed. The targets check
(``scripts/targets.py`` on the final database with the views' SPEF)
failed on one aim, which ``signoff/pending`` lists:

.. list-table::
   :header-rows: 1

   * - Aim
     - R41
   * - clock cells added after detailed route, at most 100
     - 73
   * - clk insertion at the latest register, at most 2.3 ns
     - 2.189 ns (earliest 1.811, mean 1.939)
   * - clk spread, at most 0.4 ns
     - 0.378 ns
   * - trees apart, within 0.1 ns
     - +0.012 slow, +0.013 fast
   * - SRAM leads, 0.5 to 1.0 ns
     - mask 0.651 to 0.940; stations 0.601 to 0.821
   * - model error, at most 0.1 ns
     - **0.137 ns slow** at ``u_hit.seg_data[97]`` (474 of 5,552 registers
       over, mean 0.044), 0.087 ns fast

The reports (``make reports``) ended at 09:33: the whole of ``make
signoff`` took 2 h 29 min and exited 1, on the targets check alone.

Pictures
--------

.. image:: r39_final.png

The final layout, byte for byte R39's.

.. image:: r39_final_tree.png

The trees after the final stage, from ``flow/clock_tree.py``, byte for
byte R39's.
