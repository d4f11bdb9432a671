Testbench
=========

The top-level testbench ``murre_tfp_tb`` drives Murre-TFP through its ports
only and checks it against the reference model's test cases. It was written
from the Interface and the Specification, not from the RTL. It instantiates
the design once as ``dut`` with its default parameters, and it uses no DPI,
writes no files and reads no internal signal.

Clocks and stimulus
-------------------

``clk`` runs at the period given by ``+period_ns`` (8.51 ns in sign-off), and
``axi_aclk`` toggles on every rising edge of ``clk``, so it has twice the
period and rises on every second rising edge of ``clk``. Inputs change 1 ns
after a clock edge and outputs are sampled at the edge. Resets are asserted
and released 1 ns after a ``clk`` edge, either the edge at an ``axi_aclk``
rise (phase 0) or the one between (phase 1).

Each run reads its case from ``tests/cases`` by name, as written by the
model's generator:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``NAME.cfg.hex``
     - count, then writes of 16-bit address and 32-bit data made over AXI
       before the stimulus
   * - ``NAME.seg.hex``
     - count, then segments, bit 128 ``hit_last`` and bits 127:0 ``hit_data``
   * - ``NAME.trk.hex``
     - count, then the expected 64-bit records in order
   * - ``NAME.cnt.hex``
     - 6, then LOST_FRAMES, FRAMING_ERRORS, CLUSTER_OVERFLOWS,
       POINT_OVERFLOWS, TRACKS and FRAME_NUMBER
   * - ``figures.hex``
     - 14, then for ``PAIR_WIDTH`` 2 to 8 the model's latency and back-end
       cycles of a four-proton frame

A missing file, or a count line that does not match the lines after it,
ends the run with BENCH FAIL and the file's name.

The segment driver offers the stream on ``hit_valid`` with random gaps drawn
from the seed, and it holds a segment until ``hit_ready`` takes it. It splits
the stream into frames by the block's own rule (count 47 or an early
``hit_last`` closes a frame), so that it knows the frame of every segment and
the edge that accepted each frame's last segment. ``trk_ready`` is held at 1,
stalled at random, or held at 0, as each run needs. The AXI4-Lite master
presents address and data in random order and delay and checks every
response code.

Checks
------

Every record is compared with the expected list in order, with the frame
number field taken relative to the last core reset. Where frames may
legitimately be missing (lost frames, a core reset, a configuration change
in traffic) the monitor aligns each record to its frame by the frame number
in bits 62:55. It then requires the model's records of that frame in order,
and lets only frames that the run marks as lost, cut by a reset or changed
in flight go missing. A record of an aborted frame is an error.

The following hold in every cycle of every run:

- ``trk_data`` and ``trk_last`` are 0 while ``trk_valid`` is 0, ``trk_last``
  equals ``trk_data[63]``, and a record stays unchanged until it is taken;
- ``hit_ready``, ``trk_valid``, ``busy`` and ``frame_lost`` are 0 while
  ``rst_n`` is low, and ``hit_ready`` stays 0 for 64 cycles after the release;
- no AXI address or data is accepted while ``rst_n`` or ``axi_aresetn`` is
  low, or within 64 ``clk`` cycles of the release of ``rst_n``;
- ``s_axi_bresp`` is 0 while ``s_axi_bvalid`` is 0, and ``s_axi_rdata`` and
  ``s_axi_rresp`` are 0 while ``s_axi_rvalid`` is 0, and a response stays
  until it is taken;
- every AXI ready and valid output is 0 from the third ``axi_aclk`` edge
  after ``axi_aresetn`` falls until its release;
- ``frame_lost`` pulses for one cycle at a time.

At the end of each run the counters are read and compared with the case's
``.cnt.hex``, adjusted where the run adds, loses or repeats frames.

Latency and throughput
----------------------

Frames sent on an empty store with ``trk_ready`` at 1 have their latency
measured from the edge that accepts segment 47 to the edge after which
``trk_valid`` is first 1 for that frame. The testbench counts the clusters
that reach the store in each layer by the rules of Interface, Clusters, so
it knows the pass length *P* of every station. Where stations 0 to 2 each
fit 2·*P* + 3 ≤ 12 cycles the matcher is free when station 3 arrives, and the
latency must equal 29 + 2·*P* of Interface, Latency and throughput.
Otherwise it must not be smaller. The three-cycle store read lies inside
this figure and cannot be seen alone at the ports. Frames with different
station-3 occupancy must give latencies that differ by exactly 2·Δ\ *P*, so
the random run requires at least two pass lengths. Four-proton frames must
also match the model's latency in ``figures.hex`` for the pair width given
by ``+pair_width`` (4 when absent).

The workload run sends frame 0 alone for the latency, then frames at the
receiver's rate with ``trk_ready`` at 1 in 95% of cycles, and counts
``frame_lost`` pulses there. It then holds ``trk_ready`` at 0 until ``busy``
rises, stops the input at the end of that frame, and releases ``trk_ready``.
The mean spacing of successive last records while the store drains,
leaving out the first five frames, which the back end had already finished,
is compared with the model's figure. The case is repeated until the run has
200 frames. The run prints:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Meaning
   * - ``frame_cycles``
     - mean cycles between last records while a filled store drains
   * - ``frame_latency``
     - segment 47 to first record, four protons, empty store
   * - ``lost_frames``
     - frames lost at the receiver's rate with ``trk_ready`` mostly 1

Runs
----

Each run is selected by ``+test=NAME`` and ``+seed=N``. The gaps in
``hit_valid`` (``+gap``), the share of cycles with ``trk_ready`` low
(``+stall``), the number of frames sent one at a time on an empty store
(``+spaced``) and the number of station-3 pass lengths required
(``+p_terms``) default per test and may be given as plusargs.

.. list-table::
   :header-rows: 1
   :widths: 14 18 52 16

   * - Run
     - Plusargs
     - Covers
     - Finding
   * - normal
     - ``+test=normal +seed=1``
     - register reset values, unmapped addresses, byte strobes and unused
       bits, ID and FRAME_NUMBER writes, STATUS clear; normal frames with
       protons at the centre and corners, each sent on an empty store with
       its latency checked; frame 0 after reset with no mask write gives
       four records
     - DR-1, DR-9
   * - ghost
     - ``+test=ghost +seed=2``
     - ghost triples that also pass the stereo test, gaps 10%, stalls 20%;
       a proton with a second passing v cluster 4 half-strips above its own
       at the same use count and \|r\| = 2, as v clusters 0 and 1, 1 and 2,
       2 and 3, and 3 and 4 of its layer; a proton whose own v cluster has
       the higher *k* and the lower use count, the other being also used by
       a ghost pair; x clusters on strips 59 and 60 of a segment with strip
       56 hit, so that the top strip of that 4-strip block continues into
       the next one; entry track 0 meeting exit tracks 0 and 2 at scores 10
       and 11
     - DR-2
   * - gates
     - ``+test=gates +seed=3``
     - tracks at both limits of every gate, each field against the model;
       frames in which entry track *e* meets exit track (*e* + *n*) mod 4
       with rx or rd between 65 and 186 in magnitude, beyond the 7-bit
       field, at every index pair and both signs, which give no record
     - DR-4
   * - random
     - ``+test=random +seed=4``
     - random occupancy; 24 frames on an empty store for the latency and
       its P term, then stalls of 30% with mask reads and rewrites, writes to
       unused mask words and counter reads in traffic; 60 frames whose
       proton clusters have noise strips beside them, chosen so that the
       4-strip blocks holding their last strips show every pattern at every
       block position, with runs entering and leaving blocks
     - DR-2, store read
   * - framing
     - ``+test=framing +seed=5``
     - ``hit_last`` at segments 5, 30 and 46, 70 short frames and one
       missing ``hit_last``, each followed by good frames; ``busy`` low and
       FRAMING_ERRORS equal to the bad frames
     - DR-5, DR-6
   * - overflow
     - ``+test=overflow +seed=6``
     - cluster and point overflows, then TRACKS cleared while a frame's
       records leave, at 40 successive ``clk`` offsets
     - counters
   * - core_reset
     - ``+test=core_reset +seed=7``
     - ``rst_n`` pulsed in mid-frame at phase 0 with the output running and
       at phase 1 with it stalled, while the receiver keeps sending; first
       access after each reset; later frames against the model, one framing
       error, ``busy`` low
     - DR-5
   * - axi_reset
     - ``+test=axi_reset +seed=8``
     - ``rst_n`` asserted 0 to 3 ``axi_aclk`` cycles after an AR and after
       an AW handshake at both phases, one response per accepted address and
       STATUS.CORE_RESET set; then ``axi_aresetn`` after AW alone, W alone and
       both, in traffic, with the written word old or new and never mixed,
       the configuration kept and records continuing; then ``axi_aresetn``
       0 to 3 ``axi_aclk`` cycles after the handshakes of a configuration
       register write and of a mask write, at both ``clk`` phases, each
       followed by a read of every configuration register and of mask words
       of counts 0 to 11
     - DR-7
   * - mask
     - ``+test=mask +seed=9``
     - mask words of counts 0, 40 and 63 written from the first cycle the
       engine allows after ``rst_n`` and read back, then the case's masks
       with hits on masked strips and mask accesses in traffic
     - DR-8, DR-9
   * - store_full
     - ``+test=store_full +seed=10``
     - ``trk_ready`` held low until ``busy`` rises and ten frames more, then
       50% stalls; ``frame_lost`` pulses equal to LOST_FRAMES, records of the
       surviving frames against the model, STATUS.BUSY; then, with
       ``trk_ready`` low, the store refilled to 63 slots, a frame A that
       takes the last slot and is aborted by ``hit_last`` at count 11, and at
       once a good frame B: no frame lost, every record of the refill and of
       B against the model, none from A; then the overflow case, and each
       counter cleared in turn while the others are not 0, with all five
       read after every clear
     - store, DR-5, counters
   * - config
     - ``+test=config +seed=11``
     - config_a frames, config_b written while idle, config_b frames, then
       config_a again with config_b written in its last frame; only frames
       started after the last write response are checked there
     - configuration
   * - workload
     - ``+test=workload``
     - sustained workload and the three figures, activity for power
     - DR-3

Limits
------

A counter clear and an increment in the same cycle cannot be told apart at
the ports from an increment one cycle later, because the cycle in which a
write reaches the register file is not visible. The overflow run therefore
checks that the count after the clear steps by at most one record per
``clk`` offset, from none to all of them. Counter saturation at 0xFFFF and
frame number wrap beyond 256 frames without records are not exercised.

The refill in the store_full run relies on the frame that raised ``busy``
from an empty store having taken slot 64, so that the same frames sent again
leave one slot free. The slot count itself cannot be read at the ports.

The cluster counts and overflow flags of the station header row are not used
by any unit that drives a port, so a fault in them cannot be seen by this
testbench.
