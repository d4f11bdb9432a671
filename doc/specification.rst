Specification
=============

Murre-TFP is the track-finding processor of a proton CT telescope readout
chip. It reads a four-station strip telescope, two stations before the
patient and two after, each with x, u and v layers of 512 strips at 0 and
±60 degrees. It masks dead strips, finds clusters, holds them for up to 64
frames in eight 256x64 SRAMs, pairs x, u and v clusters into space points,
and builds, matches and resolves entry and exit tracks. It is one flat block,
``murre_tfp``, on IHP SG13G2 at 117.5 MHz, inside an L-shaped outline. The
ports, registers, record formats and cycle counts are given in
:doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 14

   * - Unit
     - Function
     - Cycles
   * - ``tfp_hit_input``
     - input register, segment count, framing check, mask read and AND,
       mask access from AXI, post-reset mask sweep
     - 2
   * - ``tfp_cluster_finder``
     - 4-strip block lookups, merge across blocks and segments, width cut,
       priority encoding to six clusters, record formatting
     - 4
   * - ``tfp_cluster_store``
     - layer accumulation to eight records, row writes, 64 frame slots,
       busy and loss counting, read arbitration, read-data registers,
       station and bank select
     - write 2, read 3
   * - ``tfp_stereo_matcher``
     - use counts, ``PAIR_WIDTH`` x-u pairs a cycle against all eight v
       clusters, choice of four space points per station
     - 2·P + 3 a station with P ≥ 2; up to 5 (6 for station 0) with P of
       0 or 1, plus one for each read that a store write delays
   * - ``tfp_track_builder``
     - entry and exit tracks under angular gates, entry-exit matching on
       projected position and scattering angle, one-to-one resolution,
       record formatting
     - 13 after station 3
   * - ``tfp_track_output``
     - 64-bit valid/ready output with a skid register
     -
   * - ``tfp_axi_regs``
     - AXI4-Lite engine on ``axi_aclk``, register file and counters on
       ``clk``
     -
   * - ``tfp_sram_256x64``, ``tfp_sram_64x64``, ``tfp_clock_gate``,
       ``tfp_reset_sync``
     - wrappers of RM_IHPSG13_1P_256x64_c2_bm_bist,
       RM_IHPSG13_1P_64x64_c2_bm_bist, sg13g2_slgcp_1 and the reset
       synchronizer
     -

Pipeline schedule
~~~~~~~~~~~~~~~~~

Edges are counted from the edge that accepts a segment (edge A). The
schedule fixes both frozen latencies, so every unit keeps exactly its share.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - A
     - segment and count in the input register; mask SRAM reads word *s*
   * - A+1
     - masked segment, count, close and abort flags to the finder
   * - A+5
     - up to six records of the segment to the store
   * - A+6
     - records appended to the layer accumulator
   * - A+7
     - at the layer's last segment: row write registers loaded (address,
       128 bits of data, enables of one station's two SRAMs), and the
       station's written status updated; the SRAMs write at A+8. At the
       station's v layer the header row goes one cycle ahead (registers at
       A+6), so that it never takes the SRAMs from the matcher's first read.
   * - W+1 … W+3
     - with W the edge of the status update: the matcher's read address
       registers for the station's x, u and v rows (station 0 also reads its
       header row after them); each read is refused in a cycle in which a
       write takes that station, and is issued one cycle later
   * - W+4 … W+6
     - operand registers loaded, three cycles after each address
   * - W+7 … W+6+P
     - pass one: use counts
   * - W+7+P … W+6+2P
     - pass two: pair candidates, running best four
   * - W+8+2P
     - the station's points in the matcher's output register
   * - W+9+2P
     - the builder takes the points (edge B)
   * - B+1 … B+13
     - exit tracks (pair scores, four resolve steps), matches (quantities,
       scores, four resolve steps), first record in the output register at
       B+13

For segment 47 of a frame the sum is 1 + 4 + 2 + 9 + 2·P + 13 = 29 + 2·P
edges, 37 for four protons at ``PAIR_WIDTH`` = 4.

The matcher holds two sets of row registers, so the next station's reads
overlap the current station's passes. A station with P of at least 2 then
takes 2·P pass cycles, two to select its points and one to turn round. A
station with P of 0 or 1 takes up to 5 cycles (6 for station 0, which also
reads its header row): the rows of the station after next are read into the
set that a station frees when its points are selected, and those reads take
three grants (four for station 0) and then the three-cycle store read. A
read that a store write to the same station refuses can add one cycle to a
station, up to the larger of 2·P + 3 and 9 cycles (10 for station 0): the
store writes a station's SRAMs four times in a whole frame (its three rows
and its header), so with whole frames at the input no station takes longer.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every signal below is driven from a register, except the read grant.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - From, to
     - Signals
     - Meaning
   * - hit input, finder
     - ``seg_valid``, ``seg_data[127:0]``, ``seg_count[5:0]``,
       ``seg_close``, ``seg_abort``
     - masked segment; ``seg_close`` on the frame's last segment (count 47
       or an early ``hit_last``), ``seg_abort`` with it when the frame is
       aborted
   * - finder, store
     - ``fnd_valid``, ``fnd_count[5:0]``, ``fnd_close``, ``fnd_abort``,
       ``fnd_records[95:0]``, ``fnd_number[2:0]``, ``fnd_overflow``
     - the segment's records, packed from record 0, and whether the
       six-cluster limit dropped a kept cluster
   * - store, matcher
     - ``head_valid``, ``head_slot[5:0]``, ``head_written[2:0]``,
       ``abort_pulse``, ``abort_slot[5:0]``
     - oldest frame, the number of its stations whose rows are all written
       (4 once the frame is complete), and the slot of an aborted frame
   * - matcher, store
     - ``rd_request``, ``rd_station[1:0]``, ``rd_slot[5:0]``,
       ``rd_row[1:0]``, ``head_done``
     - read request, and the grant of the last row read of station 3 of
       the oldest frame, which frees its slot
   * - store, matcher
     - ``rd_grant`` (combinational), ``rd_data[127:0]``
     - the request loads the address register at this edge;
       ``rd_data`` is the selected row, valid two edges after the grant
       edge, to be loaded into the operand register at the third
   * - matcher, builder
     - ``pts_valid``, ``pts_ready``, ``pts_station[1:0]``,
       ``pts_frame[15:0]``, ``pts_number[2:0]``, ``pts_x[39:0]``,
       ``pts_d[43:0]``, ``pts_flush``
     - a station's points in rank order; ``pts_flush`` drops every point
       of the frame being assembled (an aborted frame)
   * - builder, output
     - ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``
     - track records
   * - registers, units
     - ``cfg_stereo_offset[9:0]``, ``cfg_stereo_window[3:0]``,
       ``cfg_width_max[4:0]``, ``cfg_gate_tx[3:0]``, ``cfg_gate_ty[3:0]``,
       ``cfg_gate_scat[4:0]``, ``cfg_gate_pos[5:0]``,
       ``cfg_proj_gain[2:0]``
     - configuration
   * - units, registers
     - ``inc_lost``, ``inc_framing``, ``inc_cluster_overflow``,
       ``inc_point_overflow``, ``inc_track``, ``frame_number[15:0]``,
       ``store_busy``
     - one-cycle counter increments and status
   * - registers, hit input
     - ``mask_request``, ``mask_write``, ``mask_address[7:0]``,
       ``mask_wdata[31:0]``, ``mask_wstrb[3:0]``
     - one mask access ({*s*, *k*}); held until ``mask_done``
   * - hit input, registers
     - ``mask_done``, ``mask_rdata[31:0]``, ``core_ready``
     - one-cycle completion with read data, and the end of the sweep

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_store.u_bank[s][b]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - cluster store, station *s* = 0..3, bank *b* = 0..1
   * - ``u_hit.u_mask[h]``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - strip mask, strips 64·*h* to 64·*h* + 63 of every segment

A store address is {slot[5:0], row[1:0]}. Rows 0 to 2 hold layers x, u and
v, and row 3 the station header. Bank 0 holds records 0 to 3 of a layer,
record *k* in bits 16·*k* + 15 to 16·*k*, and bank 1 records 4 to 7. One
address read from both banks of a station returns a whole layer. Rows are
written whole, so the bit masks are tied high, and empty record places are
written as zero.

.. list-table:: Header row, bank 0 (bank 1 is zero)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - frame number
   * - 19:16, 23:20, 27:24
     - x, u and v cluster counts, 0 to 8
   * - 30:28
     - x, u and v overflow flags

The row-write bus is shared by all eight banks, since one row is written at
a time. Store writes win over reads on the same station's macros.

Slots are taken and freed in order, so they form a circular queue: segment 0
passing the write stage takes the slot after the newest, the matcher frees
the oldest when the last read of its station 3 is granted, and an abort frees the newest, which
is always the aborted frame. The abort is carried with the aborted frame's
last segment through the finder, so the store acts on it after the frame's
last row and before the next frame's segment 0.

The withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist is absent from the project's
kit copy, so it cannot be instantiated.

Clocks, resets and test
-----------------------

``clk`` comes from the link receiver in the notch. ``axi_aclk`` is ``clk``
divided by two outside the block, with rising edges on every second rising
edge of ``clk``. Both are timed together as related clocks. The register
file, counters and datapath run on ``clk``, and only the AXI4-Lite engine on
``axi_aclk``. Requests and responses between the two are timed synchronous
paths held in registers that change only on their own clock's edges.

``rst_n`` is first synchronized to ``axi_aclk`` by a two-flop synchronizer
that asserts and releases at ``axi_aclk`` edges. Its output resets the AXI
engine's view of the core and, through ``tfp_reset_sync`` on ``clk``
(asserted at once, released after two ``clk`` edges), the whole ``clk``
domain. The core therefore enters reset at the edge at which the engine
drops its ready outputs, and no transfer is accepted into a core in reset.
The AXI engine is
reset synchronously from two-flop synchronizers of ``axi_aresetn`` and of
``rst_n`` on ``axi_aclk``, so its ready and valid outputs and its request
registers change only at ``axi_aclk`` edges. A core reset alone makes the
engine drop its ready outputs at an ``axi_aclk`` edge and answer an open
transaction with SLVERR. An AXI reset alone cannot cut a request to the core
in half, because the request, address and data registers change together at
one ``axi_aclk`` edge. The core raises ``core_ready`` when the mask sweep has
written word 63, and the engine accepts nothing until it sees it.

Clock gates (``tfp_clock_gate``, sg13g2_slgcp_1) gate the register banks of
the finder, matcher and track builder, with the test enable driven by
``scan_en``. In ``shift`` both clock ports carry a 20 MHz shift clock,
``scan_en`` and ``test_mode`` are 1, and ``test_mode`` routes the reset ports
past the synchronizers.

Full scan uses 16 chains of 346 or 347 registers, stitched by location after
placement. The 108 ``axi_aclk`` registers are too few for a chain of their
own within 10% of the mean length, so chain 0 starts with them and continues
on ``clk``. Chain 0 therefore changes clock once, from ``axi_aclk`` to
``clk``, through a lockup latch (``scan_lockup_0``, sg13g2_dllrq_1) that is
open while ``axi_aclk`` is low. Every other chain is on ``clk`` alone. The
latch holds the bit of the last ``axi_aclk`` register through the high phase
of ``axi_aclk``, so shift tolerates nearly half a period of skew between the
two clock ports in either direction. The integration notes give the
tolerance.

Clock trees
~~~~~~~~~~~

Both trees are built for the kit's fanout limit of 8 and balanced to each
other at the registers within 100 ps. The SRAMs are clocked ahead of the
registers that feed and read them. Their read access is 5.2 ns at the slow
corner, and their address and data hold requirement is 0.85 to 1.05 ns
there, so an early SRAM clock of 0.5 to 1 ns helps both paths. A station's
SRAMs lead the read-data registers in their own channel, the mask SRAMs the
mean of the ``clk`` tree.

Within ``clk`` the registers' arrivals spread by at most 0.4 ns at the slow
corner, the SRAM clock pins aside. Sign-off holds each register on a port to
within 0.5 ns of the tree's mean. With a spread of 0.4 ns no register can lie
more than 0.4 ns from the mean, which leaves at least 0.1 ns for the
difference between the tree builder's estimates and the extracted wires (in
run R13 a channel's registers came out up to 0.7 ns later than estimated,
through the detour to its mouth). The skew of a path also comes off its
setup slack, so the aim spares the slowest paths.

Each channel's read-data registers hang on a leaf tree of their own: leaf
buffers over runs of at most eight registers, buffers over the leaves, and a
root at the channel's mouth. The root is hung on the ``clk`` tree with delay
buffers at the mouth so that the registers meet the tree's mean arrival.

The tree is built on placement estimates, and the routed clock wires come
out slower by 0.03 to 0.3 ns depending on the region, so each ECO round
corrects the tree from the extraction of the routed database at the slow
corner. Registers of a clock net whose earliest arrival lies more than
0.34 ns before the latest register move behind a short chain of delay
buffers. A memory pair whose lead leaves 0.55 to 0.95 ns moves, with a
buffer of its own, to the tap of the free ``clk`` tree that brings it nearest
0.75 ns. The ``axi_aclk`` root takes a delay buffer for each 0.11 ns by
which the trim moves the ``clk`` mean away from it.

Floorplan
---------

The outline is an L. The link receiver occupies a notch of 40% of the width
by 45% of the height at the lower right. Hit inputs enter on the notch's two
inner edges, track output and status leave on the top edge, and AXI, reset
and scan ports are on the left edge.

.. code-block:: text

   +------------------------------------------------------------------+
   | [S2 b0 R0]  :  vertical  :  [S3 b0 R0]  | trk_ pins, busy,       |
   |  channel S2 :  channel   :   channel S3 | frame_lost; track      |
   | [S2 b1 MX]  :  >= 200 um :  [S3 b1 MX]  | builder and output     |
   | s_axi_, scan,      matcher,                                      |
   | rst pins           store control        [mask 1 R0]              |
   | [S1 b0 R0]                               channel                 |
   |  channel S1        finder               [mask 0 MX]              |
   | [S1 b1 MX]                               row band, hit_ pins     |
   | [S0 b0 R0]         hit_ pins   +----------------------------------+
   |  channel S0        and clk     |                                  |
   | [S0 b1 MX]                     |      notch: link receiver        |
   +--------------------------------+----------------------------------+

The SRAM pins are on one long edge, at the bottom in R0. Each station's two
banks face each other across a channel of about 100 µm that holds the
read-data registers and the row-write drivers. Macros keep R0 or MX, never a
quarter turn, so that their upright Metal4 supply pins meet horizontal
Metal5 straps. Metal1 to Metal4 are blocked over the macros, so the channel
between stations 2 and 3 carries every wire from station 2 and from the left
mouth of station 3 down to the matcher, and it is at least 200 µm wide. The
mask pair faces its own channel above the notch, with a band of cell rows at
least 60 µm deep between it and the notch's top edge, where the hit inputs
are registered. The matcher and store control sit in the middle, where the
channel mouths meet, the finder by the notch's inner corner, and the track
builder and output at the upper right under the track pins.

A net that joins a channel to the rest of the block must leave through a
mouth, because nothing can cross a bank vertically, and the placer does not
see that. The flow therefore places every cell on a memory pin before global
placement. A tie cell stands at each tied pin and each read-data register at
its data pin, since the data outputs are rated for 64 fF, about 300 µm of
wire. One buffer just outside the mouth serves every net that enters or
leaves the channel: the write data, address and controls on the way in, and
the output of each read-data register on the way out. The mask data passes
a buffer at its pin and a second one outside the mouth. The buffers stand
outside, so that the trees of repair buffers on long nets run beside the
column and not across it. Station 3's mouth is its left end,
toward the matcher, and the mask channel's mouth is its left end. Soft
blockages keep other logic out of the channels and out of the row band right
of the mask channel's mouth, and the hit pins on the notch's top edge stand
below that mouth, where the mask data meets the registered hit data.

Sizes and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78 µm, 93,181 µm²
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36 µm, 50,489 µm²
   * - ten macros
     - 846,424 µm²

The L was sized at RTL freeze, its area being the synthesized cell area
plus the macro area over the starting utilization of 53%. The bounding box
is W x H with the notch cut out, so the L has 0.82·W·H. The notch must
stay wider than a macro with 20 µm halos on both sides (824.5 µm), which
sets W ≥ 2,062 µm. The left
column holds three stations of two banks with their channels
(6 x 118.78 + 3 x 100 = 1,013 µm) and the matcher band between stations 1
and 2, which sets H ≥ 1,400 µm or so. The top row holds stations 2 and 3
and their channel (2 x 784.48 + 200 = 1,769 µm) and the builder beside
them. The outline fixed from the first synthesis is given in
:doc:`integration`, Outline and keep-outs.

Its six corners are committed as data (``flow/murre_tfp.outline``), on
the 0.48 µm site and 3.78 µm row grid, and the floorplan is drawn from
them alone. A later synthesis moves only the utilization of the L, which
the floorplan stage reports in ``build/flow/reports/outline.txt``. The
floorplan check in CI fails unless the floorplan and the placed database
carry exactly that polygon.

Power grid
----------

Metal1 rails run horizontally, as do the Metal5 straps, so the rails join
vertical TopMetal1 straps through via stacks at every crossing. The Metal5
straps join the TopMetal1 straps into a mesh and cross each SRAM's vertical
Metal4 supply pins (VDD!, VDDARRAY! and VSS!), with VDDARRAY joined to VDD.
The block's supply pins are the TopMetal1 straps. TopMetal2 is left to the
chip, whose TopMetal2 straps cross the block's TopMetal1 straps and feed it
at the pitch given in :doc:`integration`. Static drop is judged from those
crossings against 3% on each rail.

Size
----

The unit budgets add up to about 31,000 cells of synthesized netlist,
buffers and ties aside. Scan, the clock trees, hold delay cells and repair
add 15 to 20% of area later. ``PAIR_WIDTH`` is set, among the widths that
meet the throughput and latency goals (4 to 8, see :doc:`interface`,
Latency and throughput), to the one whose first synthesis is nearest 31,000
cells.
