R04 Clock trees
===============

Flow files of commit e7640c4 from placement on (``make cts``, 4 threads),
on the R03 placement. Both trees are built for the kit's fanout limit of 8.
The SRAM clock pins are taken off the tree before it is built and hung on
the free ``clk`` tree afterwards, at a point that reaches them about 0.7 ns
before the registers. The SDC is read again with the tree built, and setup
and hold are repaired with the slow and fast corners loaded.

.. image:: r04_cts.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup WNS, TNS
     - +0.040 ns, 0
     - +2.740 ns, 0
   * - hold WNS, TNS
     - +0.048 ns, 0
     - +0.044 ns, 0
   * - ``clk`` insertion at 5,443 registers, mean (range)
     - 2.893 ns (2.638 to 3.229)
     - 1.337 ns (1.211 to 1.495)
   * - ``axi_aclk`` insertion at 108 registers, mean
     - 2.913 ns
     - 1.241 ns
   * - trees apart at the registers
     - 0.020 ns
     - 0.096 ns
   * - SRAM clock ahead of the registers
     - 0.68 to 0.86 ns
     - 0.33 to 0.39 ns

Hold repair added 398 buffers, mostly on SRAM data and address inputs. The
design then has 69,274 cells, 943,287 µm², 59.7% of the L.

The two trees meet the 100 ps balance at both corners, balanced on the mean
of the two corners, so the fast corner is closest to the limit. The early
SRAM clock is in the planned range at the slow corner only. These are the
flow's own figures with estimated parasitics; sign-off's clock checks have
not run, because there is no routed database.
