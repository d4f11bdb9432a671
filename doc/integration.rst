Integration notes
=================

Murre-TFP is delivered as one flat hard block, ``murre_tfp``, for IHP
SG13G2. It sits beside the link receiver, which occupies the notch of its L
outline, and it uses Metal1 to Metal5 for signals and Metal5 and TopMetal1
for its grid. TopMetal2 is free for the chip above the whole outline.

Outline
-------

The die is an L drawn as a polygon in the LEF and DEF. The bounding box and
the notch follow from the synthesized area at a starting utilization of 53%
of the L, and they are fixed at RTL freeze. Until then the run records give
the current figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - notch
     - lower right, 40% of the width by 45% of the height
   * - hit inputs and ``clk``
     - the notch's two inner edges, facing the receiver
   * - track output, ``busy``, ``frame_lost``
     - top edge, upper right
   * - AXI4-Lite, ``axi_aclk``, resets, scan and test ports
     - left edge, between stations 1 and 2

Power
-----

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, each
net at a pitch of 75.6 µm. The chip feeds them from horizontal TopMetal2
straps that cross the whole block. The block's static drop is judged with a
feed point at every crossing of a chip TopMetal2 strap with a block
TopMetal1 strap of the same net, for chip straps of each net at a pitch of
100 µm. A chip that feeds the block at a coarser pitch must allow for a
larger drop inside the block. The limit of 3% on each rail is the block's
share.

The SRAMs' VDDARRAY pins are joined to VDD inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 117.5 MHz from the link receiver
   * - ``axi_aclk``
     - ``clk`` divided by two, rising edges aligned with every second
       rising edge of ``clk`` at the ports
   * - ``rst_n``, ``axi_aresetn``
     - asynchronous, active low, held low for at least four ``axi_aclk``
       cycles; either may be asserted alone
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode; 1 in scan shift, with both clock ports driven
       by the 20 MHz shift clock

Port timing budgets are given against the mean clock arrival at the block's
registers and are listed in :doc:`constraints`.

Test
----

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 is
clocked by ``axi_aclk`` and chains 1 to 15 by ``clk``. No chain mixes the two
clocks. In shift mode ``test_mode`` routes both reset ports past their
synchronizers, and the clock gates pass the clock while ``scan_en`` is 1.

Views
-----

The hand-off views are the GDS, a LEF abstract with the L outline and the
pins, Liberty at the slow, typical and fast corners, the gate-level netlist,
SPEF and the SDC of each mode, all written from the routed database. The
flow stage that writes them is not written yet, so no view is delivered.
