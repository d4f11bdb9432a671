R06 Fenced read-data registers and moved hit pins: overflow grows
=================================================================

A trial on the flow of commit f6c9f1e with four flow scripts changed
(macros.py, global_place.tcl, place.tcl, pins.py); the changes were not
kept. It tested the cause found in R05 at placement: the cells that read
mask 0's data sat in the row band below mask 0 (median y 794 µm), although
its pins face up into the mask channel (y 888 µm), and the read-data
registers of station 1 bank 0 sat above the column (y 741 to 937 µm) rather
than in their channel.

The trial placed each station's 93 read-data registers (the loads of its
banks' data outputs) and the 384 mask-read cells in fences at their
channels and at the mask channel's left mouth, seeded them next to their
memory pins, put soft blockages over the channels and the row band, and
moved the 66 hit pins of the notch's top edge to its left end under the mask
channel's mouth. The placer refused the regions themselves (GPL-0304,
target density −0.0000), so the fenced cells were packed and fixed before
global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - placed setup WNS, hold (slow, ideal clocks)
     - +0.206, −0.032 ns
     - +0.222, +0.037 ns
   * - after CTS, setup and hold slow / fast
     - +0.040, +0.048 / +2.740, +0.044 ns
     - +0.116, +0.067 / +2.866, +0.049 ns
   * - overflow Metal2, Metal3, Metal4, Metal5
     - 5,735, 4,506, 5,830, 1,100
     - 7,595, 7,191, 10,549, 2,269
   * - overflow total
     - 17,171
     - 27,604

.. image:: r06_global_route.png

Every bank's read-data registers now sat in its own channel, and the
floorplan check passed, but overflow grew. About 14,000 of it was vertical
over the left column and station 2 bank 1. A sample of 438 overflowing
nets there showed two groups. About 250 were tie nets: ``repair_tie_fanout``
gives each tied SRAM pin (the bit masks and the BIST inputs, about 200 a
bank) its own tie cell, and the soft blockages over the channels pushed
those cells out past the banks, so each tie net crossed a bank. About 90
were the shared row-write bus from its ``buf_8`` drivers to the banks' data
inputs, which still left the column vertically.

Decided: no soft blockage over a bank channel unless the bank's tie cells
are fenced with its read-data registers. Next run: fence the tie cells with
each station, place the row-write registers and their drivers at the
channels' mouths, and open a vertical corridor in the left column (a gap
between stations 0 and 1) if overflow over the column remains.
