R12 and R13 Second and third ECO rounds
=======================================

The R10 database after its ECO round was taken through the same ECO
scripts again (``ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco``, then
``5_4_eco`` to ``5_5_eco``), 8 threads, by hand, then ``final.tcl``, the
GDS (4 threads) and the views. R12 is the second round alone, measured by
the flow's own extraction; R13 adds the third round and went through
``signoff run`` in full and ``make checks``. The Makefile now holds the
three rounds, so ``make`` rebuilds R13.

Each round's repair sees the nets that the round before it changed as
placement estimates, and only extraction shows what routing made of them,
so a further round finds what is left.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells new or resized
     - Nets routed again
     - Antenna nets, after the diodes
     - Setup WNS / TNS, slow, after the round
   * - 1 (R10)
     - 659
     - 1,373
     - 58, 1
     - −0.597 / −4.854 ns
   * - 2 (R12)
     - 70
     - 195
     - 6, 0
     - −0.280 / −1.677 ns
   * - 3 (R13)
     - 10
     - 66
     - 0, 0
     - −0.251 / −0.454 ns

Hold stays at +0.084 ns slow and +0.023 ns fast in the flow's report. The
design has 70,593 cells, 954,719 µm², 60.0% of the L.

Sign-off: 31 minutes, 24 checks passed, among them DRC (no marker),
LVS, antenna (no net over the rule, against one after R10), equiv, rtl's
gate-level runs through gatesim, crossings, power (49.1 mW) and ir (0.136%,
1.63 mV). Open: setup at the slow corner, −0.251 ns on 5 endpoints
(−0.453 ns in all), from ``u_builder.exit_x[0]`` to
``u_builder.match_pass[7]``; slew on 11 pins and capacitance on 5 at the
slow corner, on the shared write-data nets; 130 ports with no buffer
between port and register; the port skew of the scan-out flop
``u_store.read_data[256]`` (0.698 ns against 0.5); the rtl check's names of
the builder's array registers; and the record. Hold passes in both modes
at every corner (worst +0.029 ns, fast). ``make checks`` gives the same
results as on R10: scan flush, four-state reset and the withdrawn-SRAM
search pass, and the early SRAM clock of stations 1 and 2 misses (up to
1.44 ns).

.. code-block:: text

   SIGNOFF FAIL murre_tfp (not signed off): 24 passed; failed: antenna;
     open: rtl, slack, clocks, electrical, record
   (antenna failed only on its pending row from R10, which is removed)
   figures: power_mw=49.095 setup_slack_ns=-0.25065 hold_slack_ns=0.028815
            ir_drop_pct=0.136 drc_violations=0 clock_skew_ns=1.149 port_skew_ns=0.700

.. image:: r13_final.png
