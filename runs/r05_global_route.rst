R05 Global route fails on vertical crossings of the SRAMs
=========================================================

Flow files of commit e7640c4 (``make global_route``, 4 threads), on the R04
database. Signals and clocks on Metal2 to Metal5, with layer adjustments of
0.65, 0.5, 0.15 and 0.15 and blockages on every layer over the notch. The
router ran its 30 extra rounds and ended with overflow, so detailed routing
was not started.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          190410        133553           70.14%             2 /  5 / 5735
   Metal3          332973        260753           78.31%             5 /  2 / 4506
   Metal4          472225        193413           40.96%             2 /  3 / 5830
   Metal5          542202        238540           43.99%             5 /  1 / 1100
   Total          1537810        826259           53.73%            14 / 11 / 17171

.. image:: r05_global_route.png

Overflowed gcells are red. Of the 17,171, 10,294 are vertical routes across
SRAMs, where Metal1 to Metal4 are blocked and Metal5 runs only
horizontally. The main groups:

- mask read data going down across mask 0 to the hit registers in the row
  band over the notch (522 crossings of mask 0). Mask 0 faces up into the
  mask channel, so its 128 data bits and the 128 registered hit bits can
  only meet across it or around its left end;
- store read data leaving the station 0 and 1 channels upward for the
  matcher (496 crossings of station 1 bank 0);
- the row-write bus, shared by all eight banks, along the left column;
- track builder nets passing mask 1.

With detoured routes the slow-corner setup estimate fell to −7.97 ns (TNS
−2,356 ns), hold to −0.81 ns, so these figures say nothing about the
design's timing.

Two trials with the same cells did not cure it: bank channels widened from
100 to 140 µm gave 32,268 after 30 rounds, and adjustments of 0.3 on Metal2
and Metal3 gave 9,041 after 10 rounds against 13,231 with the planned
values. The fix belongs in the floorplan and placement rather than in
router settings: the mask pair must open toward the hit registers (the hit
pins on the notch's top edge registered along the band and carried left to
the mask channel's mouth, where the masking takes place), the left column
needs horizontal exits from each bank channel toward the matcher rather
than vertical ones, and the row-write bus should run in the channels'
mouths. That is the next run.
