R24 Release run
===============

R24 is ``make signoff THREADS=8`` in a fresh clone of commit 5d8bc84 with an
empty build folder, from synthesis through GDS, views, the sign-off run,
the project's own checks and the reports. It ran from 02:02 to 04:11 UTC,
2 h 9 min, with other runs sharing the machine (R23's sign-off and record
run). Its ``signoff run --record`` ran beside its own sign-off, in a second
checkout of 5d8bc84 on the same build folder with the record row taken off
the pending list, and wrote ``runs/signoff.csv``; commit 3d0e83a holds that
file and the empty pending list, and ``signoff run --release`` ran on R24's
database at 3d0e83a. ``make reports`` ran again at 3d0e83a, whose Makefile
gives the reports the sign-off run's workload activity (at 5d8bc84 they had
taken the default activity, 124.4 mW). No stage script differs between
5d8bc84 and the release commit, so ``make signoff`` there runs the same
stages.

Verdicts
--------

``make signoff`` (its own ``signoff run``, with ``murre_tfp:record`` still
pending)::

   SIGNOFF OPEN murre_tfp (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

``signoff run --record`` on the same database::

   SIGNOFF PASS murre_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` at 3d0e83a::

   SIGNOFF PASS murre_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

At f465d96, which changes documents and the text of the project's own
pending row only, ``signoff run --release`` on the same database gave the
same line again. Release 1.0 is tagged ``v1.0``.

Same stages, other figures
--------------------------

R24 ran the same stage scripts as R21 up to the last ECO stage, and its
clock tree came out identical (the same ``cts_summary.txt``), but its
global route did not: R21's router took an extra iteration (18 of 30) that
R24's did not, and from there the two runs differ (global route setup
+0.065 ns in R21, +0.012 ns in R24; 407 clock nets trimmed in R21's first
ECO round, 336 in R24's). Runs at a pinned thread count are therefore not
bit-for-bit repeatable from global route on, although R22 repeated R19's
figures exactly through the ECO rounds. R24's last ECO stage found no
register clock pin over 200 ps at the slow corner, so the buffer that R23
needed was not inserted; the slowest clock pin at the typical corner is
101.9 ps.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (slow corner unless named)
   * - Clock tree
     - clk 2.204 to 2.853 ns (mean 2.487); memories 0.53 to 0.79 ns ahead;
       setup +0.261, hold +0.124 / fast +0.049 ns; 69,315 cells
   * - Global route
     - no overflow; setup +0.012, hold +0.061 / fast +0.021 ns
   * - Detailed route
     - no router violation, no antenna net
   * - ECO rounds 1 to 3
     - clk registers 2.424 to 2.967 ns before the first round's trim of 336
       nets (346 buffers), 2.538 to 2.973 before the second (14 nets), 2.544
       to 2.973 before the third (none); setup −0.556, −0.358 and +0.011 ns
       before each round's repair; 394, 24 and 5 cells new or resized; no
       router violation or antenna net after the diodes
   * - Last ECO stage
     - 17 drivers upsized, 1 net buffered, 12 input hold cells, no clock pin
       buffer
   * - Final
     - 70,096 cells, 943,825 µm², 59.7% of the L; the flow's report, with
       ``scan_en`` free, reads −0.030 ns on scan enable paths that
       sign-off's ``func`` mode holds at 0

Stage times at 8 threads: placement 57 s, clock tree 1,201 s, global route
197 s, detailed route 1,162 s, ECO rounds 782, 379 and 362 s with their
extractions and diodes, last ECO stage 614 s, final 128 s, views 273 s.
``runs/r24_final.png`` is the layout.

Figures
-------

Written by ``python3 scripts/run_figures.py build/signoff/full/report.json
build/flow/reports/signoff`` from the sign-off run inside ``make signoff``
and ``make reports`` at 3d0e83a. Timing and drop by mode and corner are the
reports' (the flow's final extraction); clock skew, port skew, slew and
everything below them are sign-off's. The sign-off run's own slacks agree:
setup +0.093 ns slow, +2.807 ns fast (the reports' +2.860 ns uses the flow's
fast SPEF), hold +0.027 ns fast (reports +0.030 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - func, slow: setup, hold WNS / TNS, ns
     - +0.093 / 0.000; +0.075 / 0.000
   * - func, typ: setup, hold WNS / TNS, ns
     - +2.249 / 0.000; +0.074 / 0.000
   * - func, fast: setup, hold WNS / TNS, ns
     - +2.860 / 0.000; +0.030 / 0.000
   * - shift, slow: setup, hold WNS / TNS, ns
     - +35.405 / 0.000; +0.075 / 0.000
   * - shift, typ: setup, hold WNS / TNS, ns
     - +37.125 / 0.000; +0.074 / 0.000
   * - shift, fast: setup, hold WNS / TNS, ns
     - +38.157 / 0.000; +0.030 / 0.000
   * - clk insertion at the registers, slow, ns
     - mean 2.658, 2.514 to 2.973, spread 0.459; axi_aclk mean 2.584
   * - SRAM clock ahead of the clk mean, slow, ns
     - u_mask[0] 0.881, u_mask[1] 0.881, u_bank_0_0 0.387, u_bank_0_1 0.387, u_bank_1_0 0.189, u_bank_1_1 0.188, u_bank_2_0 0.839, u_bank_2_1 0.839, u_bank_3_0 0.855, u_bank_3_1 0.854
   * - clk insertion at the registers, typ, ns
     - mean 1.661, 1.578 to 1.848, spread 0.270; axi_aclk mean 1.601
   * - SRAM clock ahead of the clk mean, typ, ns
     - u_mask[0] 0.530, u_mask[1] 0.530, u_bank_0_0 0.233, u_bank_0_1 0.233, u_bank_1_0 0.147, u_bank_1_1 0.147, u_bank_2_0 0.523, u_bank_2_1 0.523, u_bank_3_0 0.534, u_bank_3_1 0.533
   * - clk insertion at the registers, fast, ns
     - mean 1.080, 1.007 to 1.206, spread 0.199; axi_aclk mean 1.058
   * - SRAM clock ahead of the clk mean, fast, ns
     - u_mask[0] 0.323, u_mask[1] 0.323, u_bank_0_0 0.155, u_bank_0_1 0.155, u_bank_1_0 0.115, u_bank_1_1 0.115, u_bank_2_0 0.335, u_bank_2_1 0.335, u_bank_3_0 0.336, u_bank_3_1 0.335
   * - clock skew (sign-off), ns
     - 0.459
   * - clock pin slew at typ (sign-off), ps
     - 101.9
   * - port skew (sign-off), ns
     - 0.317
   * - slew: pins over, all modes and corners
     - 0
   * - capacitance: pins over, all modes and corners
     - 0
   * - fanout: pins over, all modes and corners
     - 0
   * - DRC markers
     - 0 (pass)
   * - LVS
     - pass: compared 167975 instances, 70687 nets and 346 ports
   * - antenna
     - 0 nets break an antenna rule
   * - static drop, worst rail
     - 1.49 mV, 0.124%
   * - power, sustained workload
     - 47.9 mW (SRAMs 15.0, clock 13.6)
   * - cells placed
     - 70,096
   * - cell area, µm²
     - 943,825
   * - utilization of the L, cells and SRAMs
     - 59.7% of 3,000,328 µm²
   * - die width x height, µm
     - 2229.6 x 1640.52

The SRAM offsets above lead the clk mean of all registers. Against their
own registers (``make checks``): mask memories 0.769 to 1.087 ns, station 0
0.330 to 0.389 ns, station 1 0.345 to 0.396 ns, stations 2 and 3 0.728 to
0.854 ns; the aim is 0.5 to 1.0 ns.

Report excerpts
---------------

From ``build/flow/reports/signoff/summary.txt`` (``make reports`` at
3d0e83a)::

   murre_tfp reports from build/flow/6_final.odb of 2026-12-22 03:26
   func   slow  setup  WNS   0.093 ns  TNS     0.000 ns  violating endpoints     0
   func   slow  hold   WNS   0.075 ns  TNS     0.000 ns  violating endpoints     0
   func   typ   setup  WNS   2.249 ns  TNS     0.000 ns  violating endpoints     0
   func   typ   hold   WNS   0.074 ns  TNS     0.000 ns  violating endpoints     0
   func   fast  setup  WNS   2.860 ns  TNS     0.000 ns  violating endpoints     0
   func   fast  hold   WNS   0.030 ns  TNS     0.000 ns  violating endpoints     0
   shift  slow  setup  WNS  35.405 ns  TNS     0.000 ns  violating endpoints     0
   shift  slow  hold   WNS   0.075 ns  TNS     0.000 ns  violating endpoints     0
   shift  typ   setup  WNS  37.125 ns  TNS     0.000 ns  violating endpoints     0
   shift  typ   hold   WNS   0.074 ns  TNS     0.000 ns  violating endpoints     0
   shift  fast  setup  WNS  38.157 ns  TNS     0.000 ns  violating endpoints     0
   shift  fast  hold   WNS   0.030 ns  TNS     0.000 ns  violating endpoints     0
   func   typ   VDD    worst drop 1.492 mV (0.124% of 1.20 V) at (1336.80, 638.82) um on Metal1, 397 feed points, 47.8 mW
   func   typ   VSS    worst drop 0.796 mV (0.066% of 1.20 V) at (1398.96, 1194.87) um on Metal1, 396 feed points, 47.8 mW

From ``timing_func_slow.rpt``, the clock arrivals and the SRAM clock pins::

   clock arrival                        registers   mean ns earliest ns latest ns
   axi_aclk                                   108     2.584       2.577     2.596
   clk                                       5443     2.658       2.514     2.973
   
   SRAM clock pin                           clock arrival ns    ahead ns
   u_hit.u_mask[0].u_macro/A_CLK              clk     1.777       0.881
   u_hit.u_mask[1].u_macro/A_CLK              clk     1.777       0.881
   u_store.u_bank_0_0.u_macro/A_CLK           clk     2.270       0.387
   u_store.u_bank_0_1.u_macro/A_CLK           clk     2.271       0.387
   u_store.u_bank_1_0.u_macro/A_CLK           clk     2.469       0.189
   u_store.u_bank_1_1.u_macro/A_CLK           clk     2.469       0.188
   u_store.u_bank_2_0.u_macro/A_CLK           clk     1.819       0.839
   u_store.u_bank_2_1.u_macro/A_CLK           clk     1.819       0.839
   u_store.u_bank_3_0.u_macro/A_CLK           clk     1.803       0.855
   u_store.u_bank_3_1.u_macro/A_CLK           clk     1.803       0.854
   

The worst paths (``timing_func_slow.rpt`` setup, ``timing_func_fast.rpt``
hold)::

   setup, slow: u_finder.list_group_count[1]$_DFF_P_ to u_finder.select_width[13]$_DFF_P_, slack 0.093 (MET)
   hold, fast:  u_finder.lookup_data[81]$_DFF_P_ to u_hit.input_data[60]$_DFF_P_, slack 0.030 (MET)

Views
-----

``make views`` in R24 wrote, in ``build/flow/views`` (sizes in bytes), the
abstract ``murre_tfp.lef`` (57,747), the netlists ``murre_tfp.v``
(8,351,932) and ``murre_tfp.pg.v`` (10,455,444), the timing models
``murre_tfp_slow.lib``, ``_typ.lib`` and ``_fast.lib`` (250,412, 250,410
and 250,412), the parasitics ``murre_tfp_slow.spef``, ``_typ.spef`` and
``_fast.spef`` (69,030,424, 69,044,800 and 69,071,958), and the
constraints ``murre_tfp_CORNER.func.sdc`` (3,764 to 3,769) and
``murre_tfp_CORNER.shift.sdc`` (1,719 to 1,722) for each corner; the GDS is
``build/flow/6_final.gds`` (76,881,752). ``make check_views`` read them back
with 0 failures.

Own checks
----------

``make checks`` inside ``make signoff``: scan flush PASS (16 chains, 64 bits
through each), reset_x PASS, withdrawn SRAM PASS (2 netlists, 1 GDS), every
shape inside the outline PASS (34 of 34 layers, supplies on TopMetal1
only), views PASS (0 failed; the hand-off SDC with the slow SPEF gives
setup 0.093 ns against sign-off's 0.093 ns, hold 0.075 against 0.075 ns),
targets FAIL on the project's own clock aims: clk spread 0.459 ns at the
slow corner (2.514 to 2.973 ns) against 0.4 ns, and six SRAMs outside 0.5
to 1.0 ns of their registers (mask memories up to 1.087 ns, stations 0 and
1 0.330 to 0.396 ns); the trees meet within 0.074 ns (slow) and 0.035 ns
(fast), and no clock net drives more than 8 pins. These aims stay in
``signoff/pending`` as the row ``targets``, after the three attempts in
:doc:`r21_routed_clock_trim`.

``make test-checks`` on R24 at 3d0e83a (204 s): 24 right, 1 wrong. The wrong
one is the targets check on the final design, which fails for the clock
aims above, as it should while they are missed. The scan flush, floorplan,
reset_x, withdrawn SRAM and outline checks pass on the final design, and
every damaged case fails: ``scan_flush_cut``, ``_enable``,
``_end_channel``, ``_long``, ``_missing``, ``_no_channel_list``,
``floorplan_port_unbuffered``, ``_chain_end_channel``, ``_chain_long``,
``reset_x_reset_less``, ``withdrawn_sram_netlist``, ``_case``, ``_gds``,
``_unreadable``, ``_missing``, ``outline_strap``, ``outline_missing``,
``targets_sram_clock`` and ``targets_missing``. ``make test-views`` (194 s):
10 right, 0 wrong; the final views pass and each damaged copy fails
(``lef_pin``, ``lef_supply``, ``spef_truncated``, ``sdc_budget``,
``sdc_source``, ``liberty_pin``, ``netlist_fill``, ``report_missing``,
``report_figure``).

CI on 3d0e83a in a fresh clone with an empty home folder (``.ci/run``,
``make ci THREADS=8``): 8 passed, 0 failed, 545 s, with R24's checks
running beside it.
