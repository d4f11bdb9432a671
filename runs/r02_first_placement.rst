R02 First placement
===================

The flow ran from synthesis to legal placement at ``PAIR_WIDTH`` = 4, from
commit 1f5660d (``make place``, 4 threads). The outline came from the
synthesized area at 53% of the L: a bounding box of 2203.2 x 1621.62 µm
with a notch of 881.28 x 729.54 µm, 2,929,824 µm² of L. The macros stand
as planned (picture below), with 100.46 µm channels between the banks of
each station and 220.16 µm between stations 2 and 3.

.. image:: r02_place.png

.. code-block:: text

   cells placed          61876
   cell area             832167 um2
   macro area            846423 um2
   utilization of the L  57.3 %
   setup WNS, slow       -5.622 ns
   setup TNS, slow       -1231.855 ns

The place stage then ran ``repair_design`` but no timing repair. Every
path worse than -1 ns lay in the track builder. The worst went from the
match resolver's score registers through a 16-way minimum and its one-hot
fanout into the record field multiplexers, about 30 logic levels with
1.5 ns and 1.3 ns on two weakly driven high-fanout nets:

.. code-block:: text

   Startpoint: u_builder.u_match_resolver.score[0][28]$_DFF_P_
   Endpoint: u_builder.g_slot[3].fields[5]$_DFF_P_
     1.52    4.00 ^ _59759_/Y (sg13g2_nor2_1)
     0.82    6.72 v fanout7276/X (sg13g2_buf_1)
     1.30    8.02 ^ _55038_/Y (sg13g2_inv_1)
            13.41   data arrival time
            -5.62   slack (VIOLATED)

Hold at ideal clocks was +0.97 ns. Thirteen SRAM address pins of banks 1.0
and 2.1 were over their 0.60 ns slew limit by up to 0.10 ns.

Fix. The resolver was restructured to register the full order of its
sixteen candidates when it loads, so that each resolve step is an AND of
registered bits, and the scattering gate moved a stage earlier. The place
stage gained ``repair_timing``. See R03.
