Interface
=========

Murre-TFP receives one 128-strip hit segment per ``clk`` cycle from the link
receiver, finds clusters, stores them for up to 64 frames, forms space points
and tracks, and sends one 64-bit record per track. Software configures it and
reads its counters over AXI4-Lite. This page specifies what is seen at the
ports and registers. Internal structure is in the plan (:doc:`specification`).

Ports
-----

Every port is registered inside the block, except the clocks, the resets and
the test controls.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_aclk``
     - in
     -
     - AXI clock, ``clk`` divided by two outside the block, rising edges
       aligned with every second rising edge of ``clk``
   * - ``axi_aresetn``
     - in
     - async
     - AXI reset, active low
   * - ``hit_valid``
     - in
     - clk
     - a segment is offered
   * - ``hit_ready``
     - out
     - clk
     - the block accepts a segment at this edge
   * - ``hit_data[127:0]``
     - in
     - clk
     - bit *i* is strip 128·q + *i* of the segment's layer, 1 for a hit
   * - ``hit_last``
     - in
     - clk
     - the segment is the last of its frame (segment 47)
   * - ``trk_valid``
     - out
     - clk
     - a track record is offered
   * - ``trk_ready``
     - in
     - clk
     - the receiver takes the record at this edge
   * - ``trk_data[63:0]``
     - out
     - clk
     - track record
   * - ``trk_last``
     - out
     - clk
     - the record is the last of its frame (equal to ``trk_data[63]``)
   * - ``busy``
     - out
     - clk
     - every store slot is held
   * - ``frame_lost``
     - out
     - clk
     - one-cycle pulse for each frame dropped for want of a slot
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - axi_aclk
     - write address channel
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in, in, in, out
     - axi_aclk
     - write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - axi_aclk
     - write response channel
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - axi_aclk
     - read address channel
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out, out, out, in
     - axi_aclk
     - read data channel
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - 1 in scan test, routes ``rst_n`` and ``axi_aresetn`` past their
       synchronizers; 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk
     - scan chains 0 to 15; ``scan_out`` is 0 in the RTL and is stitched
       after placement

The AXI4-Lite ports carry no ``PROT`` signals, since the block does not use
them.

Hit input
---------

A segment is accepted at a rising edge of ``clk`` where ``hit_valid`` and
``hit_ready`` are both 1. ``hit_data`` and ``hit_last`` are sampled at that
edge. ``hit_ready`` is 0 in these cases only:

- while the core is in reset, and from its release until the mask sweep has
  written word 63 (see Resets);
- for one cycle for each mask access from AXI (see Mask access).

The pipeline behind the input never stalls. When the store is full, whole
frames are dropped (see Store and frame loss).

Frame order
~~~~~~~~~~~

A frame is 48 segments. The block numbers accepted segments with a count *s*
from 0 to 47. Segment *s* carries station *s*/12, layer (*s*/4) mod 3 and
quarter *q* = *s* mod 4, that is strips 128·*q* to 128·*q* + 127 of the layer.

.. list-table::
   :header-rows: 1

   * - Count
     - Station
     - Layer
   * - 0–3, 4–7, 8–11
     - 0
     - x, u, v
   * - 12–23
     - 1
     - x, u, v
   * - 24–35
     - 2
     - x, u, v
   * - 36–47
     - 3
     - x, u, v

Framing
~~~~~~~

Count 47 always closes a frame. A frame is good when ``hit_last`` is 1 at
count 47 and 0 before. The frame is aborted when ``hit_last`` is 1 at a count
below 47 (the frame closes with that segment) or 0 at count 47. In both cases
FRAMING_ERRORS counts one, and the next accepted segment is count 0 of a new
frame.

An aborted frame produces no track record. Its store slot is freed as soon as
its last segment has passed the store's write stage. No record of a later
frame is affected, and the rows of the aborted frame never appear in another
frame's slot, because the abort travels down the pipeline in segment order
and is acted on after the aborted frame's last row and before the next
frame's first.

Each frame started (count 0 accepted) gets the next value of a 16-bit frame
number that starts at 0 after a core reset and wraps. Dropped and aborted
frames take a number too, so gaps in the numbers of the records show them.

Masking
~~~~~~~

A mask bit of 1 marks a dead strip. Strip *i* of a segment passes when
``hit_data[i]`` is 1 and its mask bit is 0, so a cleared mask passes every
strip. Each segment is masked with the mask as it stood at the edge that
accepted it.

Clusters
--------

A cluster is a maximal run of consecutive passing strips within one layer of
one frame, counted over the layer's 512 strips, so a run continues across the
boundary between quarters. Strips are numbered 0 to 511 from the layer's edge.
For a cluster from strip *f* to strip *l*:

- the centroid is *f* + *l*, in half-strips (0 to 1022);
- the width is *l* − *f* + 1 strips.

A cluster is kept only if its width is at most WIDTH_MAX.

Each cluster is reported with one segment of its layer. Quarter *q* reports
the clusters whose last strip lies in this range:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Last strip
   * - 0
     - 0 to 126
   * - 1
     - 127 to 254
   * - 2
     - 255 to 382
   * - 3
     - 383 to 511

A run that reaches the last strip of quarters 0 to 2 may continue into the
next segment, so it is reported with the next one.

Of the kept clusters reported with one segment, the six with the lowest last
strip are passed on. Of those passed on for one layer, in order of last strip,
the first eight are stored. A layer in which either limit dropped a kept
cluster sets its overflow flag, and CLUSTER_OVERFLOWS counts one for that
layer.

Cluster record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - valid
   * - 14:5
     - centroid, half-strips
   * - 4:0
     - width, strips (at most WIDTH_MAX, so it always fits)

An empty record is all zeros.

Store and frame loss
--------------------

The store holds 64 frame slots. A slot is taken when segment 0 of a frame
passes the store's write stage, and freed when the matcher has read station
3 of the frame or when the frame is aborted. When segment 0 finds no free
slot, the whole frame is dropped: ``frame_lost`` is 1 for one cycle and
LOST_FRAMES counts one. ``busy`` is 1 while all 64 slots are held. Counting
the edge that accepts segment 0 as edge 0, ``frame_lost`` is 1 after edge 6
for a dropped frame, and ``busy`` rises after edge 6 of the frame that takes
the last slot.

Frames are matched in the order in which they took their slots.

Space points
------------

Within one station, each x cluster *i* is paired with each u cluster *j*, and
each pair is tested against each v cluster *k*. With centroids X, U and V,
the combination passes when

    | U + V − X − STEREO_OFFSET | ≤ STEREO_WINDOW

and its residual is *r* = U + V − X − STEREO_OFFSET. A proton gives
U + V − X = 511 in half-strips, so STEREO_OFFSET resets to 511. The residual
of a proton whose three clusters have one strip each is ±1, so the window must
be at least 1.

Choice of four points
~~~~~~~~~~~~~~~~~~~~~

Real protons and ghost combinations of their clusters both pass the test, so
the choice is made after every combination of the station is known.

1. The use count of a cluster is the number of passing combinations that
   contain it.
2. The sharing of a combination is the sum of its three clusters' use
   counts.
3. For each x-u pair, the passing combination with the smallest
   (use count of its v cluster, \|r\|, *k*) is the pair's candidate. A pair
   with no passing combination has none.
4. The candidates are ranked by (sharing, \|r\|, 8·*i* + *j*), smallest
   first, and the first four become the station's points 0 to 3, in rank
   order.

When more than four candidates exist, POINT_OVERFLOWS counts one for the
station.

A space point carries x = X (10 bits, half-strips) and d = U − V (11 bits,
signed, half-strips).

Tracks
------

Entry tracks join a station 0 point *a* to a station 1 point *b*, exit
tracks a station 2 point *a* to a station 3 point *b*. For an entry track,
tx = x1 − x0 and ty = d1 − d0; for an exit track, tx = x3 − x2 and
ty = d3 − d2. A pair is a candidate when \|tx\| ≤ GATE_TX and
\|ty\| ≤ GATE_TY. Its score is \|tx\| + \|ty\|.

Candidates are resolved one to one. The candidate with the smallest
(score, 4·*a* + *b*) is taken, every candidate sharing a point with it is
removed, and this repeats until none is left. Entry tracks are numbered
*e* = 0 to 3 and exit tracks *f* = 0 to 3 in the order taken.

Each entry track *e* is tested against each exit track *f*:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Gate
   * - rx
     - x2 − (x1 + PROJ_GAIN · tx\ :sub:`entry`)
     - \|rx\| ≤ GATE_POS
   * - rd
     - d2 − (d1 + PROJ_GAIN · ty\ :sub:`entry`)
     - \|rd\| ≤ GATE_POS
   * - sx
     - tx\ :sub:`exit` − tx\ :sub:`entry`
     - \|sx\| ≤ GATE_SCAT
   * - sy
     - ty\ :sub:`exit` − ty\ :sub:`entry`
     - \|sy\| ≤ GATE_SCAT

Here x1, d1 are the entry track's station 1 point and x2, d2 the exit
track's station 2 point. A combination passing all four gates is a match,
scored \|rx\| + \|rd\| + \|sx\| + \|sy\|. Matches are resolved one to one
in the same way, by (score, 4·*e* + *f*). Each match taken gives one track
record, sent in the order taken. A frame with no match sends no record.

Track record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 63
     - last record of the frame
     -
   * - 62:55
     - frame number, bits 7:0
     -
   * - 54:45
     - entry x (x1), half-strips
     - 0 to 1022
   * - 44:34
     - entry d (d1), signed
     - −1022 to 1022
   * - 33:29
     - entry tx, signed
     - −15 to 15
   * - 28:24
     - entry ty, signed
     - −15 to 15
   * - 23:19
     - exit tx, signed
     - −15 to 15
   * - 18:14
     - exit ty, signed
     - −15 to 15
   * - 13:7
     - rx, signed
     - −63 to 63
   * - 6:0
     - rd, signed
     - −63 to 63

Signed fields are two's complement. The gate registers are limited so that
every field holds its full range: GATE_TX and GATE_TY to 15, GATE_POS to 63.
GATE_SCAT (at most 31) bounds a quantity that the record does not carry.

Records leave in frame order. ``trk_valid`` stays 1 and ``trk_data`` and
``trk_last`` stay unchanged until the record is taken. While ``trk_valid`` is
0, ``trk_data`` and ``trk_last`` are 0. ``trk_ready`` may stay low for any time.
The store then fills, ``busy`` rises, and frames that start meanwhile are
lost.

Registers
---------

Every register is 32 bits wide at a word address. Address bits 1:0 are
ignored, so an access acts on the word that contains its address. Bits not
listed read 0 and ignore writes. A write honours ``s_axi_wstrb`` byte by
byte, except that any write to a counter clears it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0x4D544650
     - identifies the block
   * - 0x004
     - STATUS
     - see
     - 0x1
     - bit 0 CORE_RESET: set by every core reset, cleared by writing 1;
       bit 1 BUSY (RO), equal to ``busy``
   * - 0x008
     - FRAME_NUMBER
     - RO
     - 0
     - bits 15:0, the number that the next frame started will take
   * - 0x010
     - STEREO_OFFSET
     - RW
     - 511
     - bits 9:0
   * - 0x014
     - STEREO_WINDOW
     - RW
     - 2
     - bits 3:0
   * - 0x018
     - WIDTH_MAX
     - RW
     - 8
     - bits 4:0, widest cluster kept
   * - 0x020
     - GATE_TX
     - RW
     - 8
     - bits 3:0
   * - 0x024
     - GATE_TY
     - RW
     - 8
     - bits 3:0
   * - 0x028
     - GATE_SCAT
     - RW
     - 8
     - bits 4:0
   * - 0x02C
     - GATE_POS
     - RW
     - 16
     - bits 5:0
   * - 0x030
     - PROJ_GAIN
     - RW
     - 2
     - bits 2:0
   * - 0x040
     - LOST_FRAMES
     - RC
     - 0
     - bits 15:0, frames dropped for want of a slot
   * - 0x044
     - FRAMING_ERRORS
     - RC
     - 0
     - bits 15:0, aborted frames
   * - 0x048
     - CLUSTER_OVERFLOWS
     - RC
     - 0
     - bits 15:0, layers that lost a kept cluster
   * - 0x04C
     - POINT_OVERFLOWS
     - RC
     - 0
     - bits 15:0, stations with more than four candidates
   * - 0x050
     - TRACKS
     - RC
     - 0
     - bits 15:0, track records sent, counted at the edge at which the
       receiver takes the record
   * - 0x400–0x7FC
     - MASK
     - RW
     - 0
     - mask words, see below

Counters saturate at 0xFFFF. Writing any value to a counter (RC) clears it.
CLUSTER_OVERFLOWS and POINT_OVERFLOWS count nothing for a lost frame. For an
aborted frame, whether the layers and stations handled before the abort are
counted is not specified.

An access to any other address is answered with SLVERR, and a read then
returns 0. A write to ID or FRAME_NUMBER is ignored and answered OKAY.

Mask words
~~~~~~~~~~

The word at address 0x400 + 16·*s* + 4·*k* holds the mask of strips
32·*k* to 32·*k* + 31 of every segment with count *s*, bit *b* for strip
32·*k* + *b*. Counts 48 to 63 address storage that no segment uses. The
words are held in two 64x64 SRAMs: *k* = 0, 1 in the first, 2, 3 in the
second.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The engine serves one transaction at a time. It accepts a write address and
write data independently, in either order, and performs the write once it
holds both. When it is idle and holds both parts of a write, the write is
served before any read. ``s_axi_arready`` is 1 only while the engine is idle
and holds neither part of a write. The engine is idle when it holds no
transaction, a response that waits for its ready included. Every accepted
write gets exactly one B response and every accepted read exactly one R
response. ``s_axi_rdata`` and
``s_axi_rresp`` are 0 while ``s_axi_rvalid`` is 0, and ``s_axi_bresp`` is 0
while ``s_axi_bvalid`` is 0.

The engine accepts nothing (AWREADY, WREADY and ARREADY are 0) while either
reset is seen, and after a core reset until the core reports that its mask
sweep is done.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - mask access against hit traffic
     - The access takes the mask SRAM in a cycle in which ``hit_ready`` is
       0. Segments accepted before that cycle were masked with the old word,
       later ones with the new.
   * - mask access against the post-reset sweep
     - No access can meet the sweep, since the engine accepts nothing until
       the sweep has written word 63.
   * - store write against matcher read on one station
     - The write takes the SRAMs and the read is issued one cycle later. The
       matcher never reads a row before it is written, so it always gets the
       new data.
   * - counter read against increment
     - The read returns the value before that cycle's increment.
   * - counter clear against increment
     - The clear wins and the increment of the same cycle is kept, so the
       counter reads 1.
   * - configuration write while frames are in flight
     - The new value applies within two ``clk`` cycles. Which of the frames
       then in flight see it is not specified: a frame in flight can use the
       old value in some of its steps and the new one in others, so only the
       format of its records is specified. Software changes configuration
       while no frame is in flight, and every frame whose segment 0 is
       accepted after the ``axi_aclk`` edge at which BVALID rises sees the
       new value.
   * - STATUS.CORE_RESET write against a core reset
     - The reset wins and the bit reads 1.
   * - read and write on one register
     - Served one after the other, the write first when both parts of it are
       held when the engine becomes idle.

Resets
------

Each reset can be asserted alone, at any time, with traffic running in
either direction. A reset must stay low for at least four ``axi_aclk``
cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - The core enters reset at the second ``axi_aclk`` edge after
       ``rst_n`` falls, the edge at which the AXI engine drops its ready
       outputs, so no transfer is accepted into a core that is in reset.
       The reset clears the core pipeline, empties the store, clears the
       counters, the frame number and the layer and cluster state, returns
       every configuration register to its reset value and sets
       STATUS.CORE_RESET. ``hit_ready``, ``trk_valid``, ``busy`` and
       ``frame_lost`` are 0 from that edge. A transaction that the engine
       had accepted and not answered is answered with SLVERR: a write is not
       performed, a read returns 0. A write of which only one part had been
       accepted is also answered with SLVERR, when its other part comes, and
       is not performed. The core leaves reset two ``axi_aclk`` edges and two
       ``clk`` edges after ``rst_n`` rises, the mask SRAMs are then cleared by
       a sweep of 64 cycles, and ``hit_ready`` is 1 after the 64th ``clk``
       edge after the core leaves reset (the same in test mode). The engine
       accepts new transactions once the sweep is done: counting the ``clk``
       edge after which ``hit_ready`` is 1 as edge 0, AWREADY, WREADY and
       ARREADY are 1 after edge 6 (the third ``axi_aclk`` edge), so a waiting
       request is accepted at edge 8.
   * - ``axi_aresetn``
     - Returns the AXI engine to idle, with every ready and valid output 0,
       two ``axi_aclk`` edges after the assertion. Its outputs change only
       at ``axi_aclk`` edges. A request already passed to the core completes
       whole; its response is discarded. The core keeps running and keeps
       its configuration.

The first segment accepted after a core reset is count 0. If the receiver
was in mid-frame, that frame is aborted at its ``hit_last`` (or at count 47)
and counted as a framing error, and the following frames are processed
normally.

Latency and throughput
----------------------

Store read
~~~~~~~~~~

A store read takes exactly three ``clk`` cycles from the edge that loads the
address register to the edge that loads the matcher's operand register.

Segment 47 to first record
~~~~~~~~~~~~~~~~~~~~~~~~~~

Count edges from the edge that accepts segment 47 (edge 0). For a frame with
*nx* x clusters and *nu* u clusters in station 3, each of stations 0 to 2
with its 2·*P* + 3 ≤ 12, and an empty store (no earlier frame left in the
store or in the matcher when the frame's segment 0 is accepted), the matcher's
pass length is *P* = *nx* · ⌈*nu* / ``PAIR_WIDTH``⌉ and the first record of
the frame is on ``trk_data`` with ``trk_valid`` = 1 after edge 29 + 2·*P*,
provided the track builder is idle and ``trk_ready`` is 1. For
four protons (*nx* = *nu* = 4) at ``PAIR_WIDTH`` = 4 this is 37 cycles,
against the frozen bound of 48.

Back-end rate
~~~~~~~~~~~~~

The matcher takes 2·*P* + 3 cycles for a station whose rows are written and
whose *P* is at least 2, and up to 5 cycles (6 for station 0, which also
reads its header row) when *P* is 0 or 1. Each read that a store write
delays can add one cycle to a station, up to the larger of 2·*P* + 3 and 9
cycles (10 for station 0): the store writes a station's SRAMs four times in
a whole frame (its three rows and its header), so with whole frames at the
input no station takes longer. A four-proton frame takes 4 · (2·*P* + 3)
cycles, 44 at ``PAIR_WIDTH`` = 4.
While a filled store drains with ``trk_ready`` at 1, last records of
successive four-proton frames leave 44 cycles apart.
