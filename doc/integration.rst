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

The abstract also carries supply pins where the Metal1 rails and the
Metal5 straps meet the outline's edges, and the TopMetal1 straps reach up
to 0.63 µm beyond the outline's top and bottom edges, where they cover the
rails' via stacks (run R10). A neighbour must keep that clearance.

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

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``. The GDS is ``build/flow/6_final.gds``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``murre_tfp.lef``
     - abstract: the L as an OVERLAP polygon, signal and supply pins, and
       Metal1 to TopMetal1 obstructed over the L only
   * - ``murre_tfp.v``, ``murre_tfp.pg.v``
     - netlist without fill cells, and with every cell and its supply pins
   * - ``murre_tfp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the ``func`` mode
   * - ``murre_tfp_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics
   * - ``murre_tfp.func.sdc``, ``.shift.sdc``, ``.common.sdc``
     - the constraints of each mode, as the block was timed

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the input driving cell, so that its
arcs hold the block's own delays and clock tree only. The kit's extraction
rules are nominal, so the slow SPEF carries 12% more capacitance and the
fast one 12% less. The abstract carries no antenna values.

The power feed points for the drop check are in
``signoff/murre_tfp.sources.toml``, written by ``flow/power_sources.py``
from the TopMetal1 straps of the database. The chip's TopMetal2 straps are
taken every 100 µm for each net, the first VDD strap 25 µm and the first
VSS strap 75 µm above the outline's bottom edge, and no point lies over the
notch.
