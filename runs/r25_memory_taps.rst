R25 Memory taps and trim from the routed clock
==============================================

R25 is the fourth attempt at the project's own clock targets, which R16,
R18 and R21 left open (:doc:`r21_routed_clock_trim`). It is a trial on a
copy of R24's build folder, restarted by make from the first ECO round at
``THREADS=6``, so that every pass starts from R24's detailed route. Three
passes ran, each on the scripts of one commit.

R24 ended with the clk registers at 2.514 to 2.973 ns at the slow corner (a
spread of 0.459 ns against 0.4), station 0's and station 1's memories 0.33
to 0.40 ns ahead of their read-data registers and the mask memories up to
1.087 ns ahead (against 0.5 to 1.0 ns). Two causes were read from R24's
database:

- The memory pairs hang where the tree stage put them, on estimated wire.
  Station 0's pair buffer sat on ``clknet_2_1_0_clk_regs``, whose driver
  lies 880 µm away, and its routed wire took 0.42 ns from the tap to the
  memory clock pins (2.270 ns against read-data registers at 2.60 to
  2.66 ns).
- The routed trim rounds a net's delay down. A net that lay less than one
  ``sg13g2_buf_4`` (0.13 ns) from its aim stayed where it was, so the
  earliest register stayed 0.43 to 0.46 ns ahead of the latest.

The fix (85d12f3): each ECO round's extraction also measures every memory
pair's lead over its read-data registers (the same registers that the
targets check uses, with the round's own trim added), and a pair outside
0.55 to 0.95 ns moves to the tap of the free ``clk`` tree that brings it
nearest 0.75 ns, predicted from the tap's extracted arrival and 0.1 ns for
each 200 µm of extra wire. The trim takes the chain that ends nearest its
aim, 0.27 ns before the latest register, from 0.34 ns on, and the
``axi_aclk`` root takes a ``sg13g2_buf_2`` for each 0.11 ns by which the
trim moves the clk mean away from it.

Pass a: pairs on the tap net (85d12f3)
---------------------------------------

The first round moved the mask pair to ``delaynet_0_clk`` and stations 0
and 1 to ``delaynet_13_clk`` and ``clknet_2_0_0_clk_regs``, and trimmed 590
nets with 845 buffers. The second round's extraction read::

   clk registers from 2.392 to 3.035 ns at the slow corner, 303 clock nets to delay
   memory pair on clk_memory_station_020258: ... ahead 0.954 to 1.063 ns
   memory pair on clk_memory_station_120259: ... ahead 0.898 to 0.949 ns

Each pair's long wire, hung straight on a tap net, slowed every other
branch of that net: ``clkbuf_2_0_1_clk_regs`` came 0.127 ns later than in
R24 (2.024 against 1.897 ns), and with it the write-data registers and the
registers at the left edge (3.03 ns), and station 0's own channel
registers came later under ``delaynet_13_clk``. The pass was stopped in
its second round.

Pass b: a buffer of its own at the tap (5ef8278)
-------------------------------------------------

A moved pair now hangs on a ``sg13g2_buf_8`` placed at its tap, counted at
0.13 ns in the plan, and a later round moves that buffer with the pair.

.. list-table:: Plans of the ECO rounds, slow corner, flow extraction
   :header-rows: 1

   * - Round
     - clk registers, ns
     - Trim
     - Pairs moved
     - Setup before repair, ns
   * - 1
     - 2.424 to 2.967
     - 590 nets, 845 buffers; ``axi_aclk`` one root buffer
     - mask (+0.265 ns planned), station 0 (−0.356), station 1 (−0.337)
     - −0.559
   * - 2
     - 2.394 to 2.945
     - 17 nets
     - mask (−0.241 ns planned; it stood at 0.452 to 0.641 ns)
     - −0.438
   * - 3
     - 2.612 to 2.969
     - 12 nets
     - mask (+0.091 ns planned; it stood at 0.794 to 0.983 ns)
     - +0.012
   * - after 3
     - 2.628 to 2.968
     - none
     - none
     -

Unloading the pairs' old taps made the registers under them earlier (2.394
ns in the second round), and the second round's trim took them in. The
mask pair needed three moves, since its read-data registers spread by
0.19 ns and the first move came out 0.19 ns later than planned.

``make check_targets`` on the final database::

   clk skew, slow                                at most 0.400 ns  FAIL    0.493 ns
   u_hit.u_mask[0].u_macro clock ahead, slow     0.5 to 1.0 ns     PASS    0.713 to 0.898 ns at 96 registers
   u_store.u_bank_0_0.u_macro clock ahead, slow  0.5 to 1.0 ns     PASS    0.766 to 0.896 ns at 49 registers
   u_store.u_bank_1_0.u_macro clock ahead, slow  0.5 to 1.0 ns     PASS    0.752 to 0.803 ns at 49 registers
   u_store.u_bank_3_0.u_macro clock ahead, slow  0.5 to 1.0 ns     PASS    0.845 to 0.947 ns at 49 registers

Every memory met its window. The spread missed because of two registers
alone: ``u_builder.gate_scat[1]`` and ``[3]`` at 3.12 ns, every other
register at 2.627 to 2.922 ns (0.295 ns). The last ECO stage had found
their clock pins at 243 ps at the slow corner, 400 µm from their driver
(a trim buffer of the first round), and put a ``sg13g2_buf_4`` half way
along the wire behind it, which added 0.2 ns. The same pass left
``u_store.write_data[48]`` over the antenna rule after the last stage's
diodes (ratio 234 on Metal4 before, 378 after), and the flow's final
report read a hold miss of −0.013 ns at the slow corner on
``gate_scat[1]``'s scan data pin, from the same late clock.

Pass c: the clock pin buffer beside its driver (5ad1619)
---------------------------------------------------------

The last ECO stage's clock pin buffer now takes its input from the
driver's input net where the driver is a buffer, so that it stands beside
the driver rather than behind it, and the diode repair runs until no net is
over the rule, at most three times.

The rounds ran again on this pass's scripts and planned exactly the
figures of pass b, round by round. The last stage fed the two clock pin
buffers of ``gate_scat[1]`` and ``[3]`` from ``clknet_5_31_0_clk_regs``,
the input net of trim buffer ``clk_5_3_eco_trim_81``, and the diode loop
cleared ``write_data[48]`` (the antenna step took 772 s).

``make check_targets`` on the final database: PASS, every line.

.. list-table:: Clock targets after pass c, slow corner unless named
   :header-rows: 1

   * - Item
     - Target
     - Pass c
   * - clk registers
     - spread at most 0.400 ns
     - 2.627 to 2.922 ns (0.295 ns)
   * - clk registers, fast corner
     - (reported)
     - spread 0.162 ns
   * - ``axi_aclk`` registers
     - within 0.100 ns of clk
     - mean 2.679 ns; trees −0.044 ns apart (slow), −0.021 ns (fast)
   * - mask memory 0 ahead of its registers
     - 0.5 to 1.0 ns
     - 0.739 to 0.923 ns
   * - mask memory 1
     - 0.5 to 1.0 ns
     - 0.769 to 0.928 ns
   * - station 0 pair
     - 0.5 to 1.0 ns
     - 0.766 to 0.896 ns
   * - station 1 pair
     - 0.5 to 1.0 ns
     - 0.752 to 0.803 ns
   * - station 2 pair
     - 0.5 to 1.0 ns
     - 0.791 to 0.892 ns
   * - station 3 pair
     - 0.5 to 1.0 ns
     - 0.845 to 0.947 ns
   * - cells and fill aside, utilization of the L
     - (reported)
     - 59.9% (950,214 µm²)

The flow's final report read setup −0.317 ns at the slow corner, only on
paths from ``scan_en`` and ``test_mode`` to the clock gates' test enables,
which the flow leaves free so that shift paths get hold repair and which
sign-off's ``func`` mode holds by case analysis; hold +0.105 ns (slow) and
+0.022 ns (fast).

A trial sign-off run on pass c's database (six jobs, without the locked
limits beside the checkout, so the lock check had nothing to compare)
ended::

   SIGNOFF FAIL murre_tfp (not signed off): 28 passed; failed: record

Every check but ``record`` passed, setup slack +0.067 ns among them. The
``record`` check failed on power alone: 48.916 mW against the 47.883 mW
recorded from R24, more than 2% apart. The 845 trim buffers of the first
round and their wire add about 1 mW of clock power. The figure moved
because the design moved, so it is recorded anew from a clean run. The
clean runs of these ECO rounds are R26, R28 and R29 (:doc:`r29_release_1_1`).

Lessons
-------

- A memory pair moved late in the flow needs a buffer of its own at its
  new tap; hung straight on the tap net, its wire slows the whole branch.
- A clock pin buffer added behind a trim buffer adds the trim buffer's
  delay twice; beside it, it adds one buffer.
- The ECO rounds repeat exactly at a fixed thread count: pass c's rounds
  gave pass b's figures to the last digit.
