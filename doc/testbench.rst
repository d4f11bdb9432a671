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
rise (phase 0) or the one between (phase 1). ``scan_en`` is held at 0, and
``test_mode`` at 0 except in one part of the core_reset run.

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
this figure and cannot be seen alone at the ports, so it is measured inside
the design (see Store read latency). Frames with different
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

Store read latency
~~~~~~~~~~~~~~~~~~

The checker ``tfp_read_latency_check`` is bound into ``murre_tfp`` and
measures every store read from inside the design. It keeps a copy of each
store row as the row-write registers write it. A read starts at the edge
that loads the store's read address register (``rd_grant`` high) and takes
the row as it stands at that edge. It ends at the edge that loads one of the
matcher's operand registers with that row: the x, u or v row register of
either set, which keeps the valid bit and centroid of each record, or the
frame number of the set for a header row. Every read must end exactly
``STORE_READ_CYCLES`` edges after it starts, the model's 3, which the build
passes to the checker. A read whose data reach the operand register at
another edge or at none, a read of a row that no write has reached, and an
operand register loaded with no read three edges before end the run with
BENCH FAIL and the read's station, slot, row and cycle count. A read cut by
an abort of its frame before it lands, or by a core reset, is counted and
not measured. A run in which no read is measured fails when it ends. Each
run prints one line, for example::

   READ LATENCY test random: 3640 store reads measured, latency min 3 max 3
   clk cycles, model 3; 136 alike in data to the read before or after,
   0 cancelled by an abort, 0 cut by a core reset

A read whose row equals that of the read before or after it (two empty
layers, for example) cannot be told from a read one cycle off. Such reads are counted as
alike, and the others carry the check.

The sign-off bench check admits no ``bind`` and no reference inside ``dut``
in the bench, and its mutant check simulates a flattened design, in which
the checker's names do not exist. The checker is therefore left out of every
sign-off build, and ``tests/test_read_latency.sh`` builds the bench with it
on its own, with Verilator and the kit's cell and SRAM models:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Runs
     - Read latency
   * - ``tests/test_read_latency.sh``, every run of the bench on the RTL
     - measured, every read
   * - ``tests/test_read_latency.sh``, the normal run on the damaged copy
     - measured, must fail after 4 cycles
   * - sign-off bench, coverage and mutants, on the RTL
     - not measured
   * - sign-off gatesim, on the synthesized and final netlists
     - not measured, the internal names are gone

The damaged copy is made by ``tests/damage_read_stage.py``, which copies the
RTL and registers ``rd_data`` once more after the station select of the
store. The matcher still loads its operand register at the third edge, so the
first read of station 0 reaches it after 4 cycles and the run fails there.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Reads measured
     - Alike
     - Cancelled by an abort
     - Cut by a core reset
   * - normal
     - 520
     - 0
     - 0
     - 0
   * - ghost
     - 1742
     - 0
     - 0
     - 0
   * - gates
     - 468
     - 8
     - 0
     - 0
   * - random
     - 3640
     - 136
     - 0
     - 0
   * - framing
     - 4579
     - 51
     - 31
     - 0
   * - overflow
     - 884
     - 0
     - 0
     - 0
   * - core_reset
     - 561
     - 0
     - 0
     - 1
   * - axi_reset
     - 520
     - 0
     - 0
     - 0
   * - mask
     - 208
     - 0
     - 0
     - 0
   * - store_full
     - 3172
     - 0
     - 0
     - 0
   * - config
     - 1560
     - 32
     - 0
     - 0
   * - workload
     - 3120
     - 0
     - 0
     - 0

Every measured read took 3 cycles.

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
       bits, every strobe pattern that leaves out byte 0 or writes it alone
       on every configuration register, ID and FRAME_NUMBER writes, a write
       and a read of one register presented in four orders (see Requests
       that meet), STATUS clear; normal frames with protons at the centre
       and corners, each sent on an empty store with its latency checked;
       frame 0 after reset with no mask write gives four records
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
       and 11; then the choice case under STEREO_WINDOW 15 (see Choice of
       v cluster)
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
       block position, with runs entering and leaving blocks; 60 frames whose
       proton clusters are widened to up to eight strips about their
       centroid and have up to three clusters below them in their segment,
       half the time inside their 16-strip group, so that they take every
       place of the six passed on, a quarter of them just above a run of 9
       to 41 strips that is cut
     - DR-2, store read
   * - framing
     - ``+test=framing +seed=5``
     - ``hit_last`` at segments 5, 30 and 46, 70 short frames and one
       missing ``hit_last``, each followed by good frames; ``busy`` low and
       FRAMING_ERRORS equal to the bad frames; then aborts against a busy
       or held back end (see Aborts against a busy back end)
     - DR-5, DR-6
   * - overflow
     - ``+test=overflow +seed=6``
     - cluster and point overflows; eight clusters in one 16-strip group
       with a run carried in from strip 127, so that ten are reported with
       one segment; runs of 35 and 32 strips reaching the top of a quarter,
       cut whole, in a layer that holds exactly eight other clusters; proton
       clusters starting a 4-strip block, at each of the 32 block places,
       behind a cut run of 30 or 31 strips that fills the seven blocks
       before; then TRACKS cleared while a frame's records leave, at 40
       successive ``clk`` offsets
     - counters
   * - core_reset
     - ``+test=core_reset +seed=7``
     - ``rst_n`` pulsed in mid-frame at phase 0 with the output running and
       at phase 1 with it stalled, while the receiver keeps sending; first
       access after each reset; later frames against the model, one framing
       error, ``busy`` low; then both resets with ``test_mode`` at 1 (see
       Reset in test mode)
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
       started after the last write response are checked there; config_b
       sets WIDTH_MAX to 31 and ends with 12 frames whose proton clusters
       are 9 to 31 strips wide
     - configuration
   * - workload
     - ``+test=workload``
     - sustained workload and the three figures, activity for power
     - DR-3

Choice of v cluster
~~~~~~~~~~~~~~~~~~~

The choice case runs with STEREO_WINDOW at 15, so that all eight v clusters
of a layer can pass with one x-u pair. Each station of a frame holds one
test on a single straight proton. Every v cluster between the two tested
indices lies 4 half-strips from the next, clusters with lower indices lie
far below, and ghost x clusters 2 strips or more beside the proton's raise
the use counts of some of them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Arrangement
   * - by use count
     - one ghost misses only the proton's own v cluster, which is then used
       once, against twice for the other, and wins with \|r\| = 13 as the
       higher index or \|r\| = 15 as the lower
   * - by \|r\|
     - two ghosts each miss one end, so both ends are used twice and the
       clusters between them three times, and the proton's own end wins by
       a smaller \|r\|
   * - lane
     - zero to three u clusters far below the proton's put its pair in each
       of the four lanes of ``PAIR_WIDTH`` 4

Every pair of the eight indices is tested with either index as the winner,
by use count and by \|r\|, in every lane: 448 station tests in 112 frames.
Each frame gives exactly the proton's track. The proton's x and d move by up
to 4 half-strips between stations, and the centroid at the other end always
has a bit that the proton's lacks, so that a point made from both ends at
once differs from the right one.

Aborts against a busy back end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framing run then loads the back_end case, whose frame 0 has eight x and
eight u clusters in every station and so a pass length of 16, frames 1 to 3
are ordinary, and frame 4 is empty and ends without ``hit_last``. The case
is first sent as it is. The testbench then recombines its frames, without
input gaps, into four checks:

1. Frame 0, one frame time of idle input, then frame 1 aborted by
   ``hit_last`` at count 40 and frame 2. The abort arrives while station 0
   of the aborted frame is loaded and the matcher still works on station 3
   of frame 0.
2. Frame 1 and at once frame 2 aborted at count 8, then the same with the
   abort at every count up to 24. One of these aborts comes at the edge at
   which the track builder takes the points of frame 1's station 3.
3. With ``trk_ready`` held low, frames 1 and 2, frame 3 aborted at count
   30, and frame 1 again, then ``trk_ready`` released. The abort arrives
   while the points of the previous frame's station 3 wait for the held
   output. The sequence runs twice, so that the abort meets both values of
   the matcher's frame parity.
4. Frame 0, frame 1, 0 to 47 idle cycles, and frame 2, at every delay. The
   full frame delays the station 0 reads of frame 1, so that the store
   writes of frame 2's station 0 meet them at every phase. The empty frame
   4 is sent between two such sweeps. Its abort comes after its station 2
   is done and before its station 3 is read, so the next frame's station 0
   goes to the other set of the matcher's row registers.

Every record is compared with the model, none may come from an aborted
frame, and the counters are compared at the end.

Reset in test mode
~~~~~~~~~~~~~~~~~~

After its resets in traffic, the core_reset run measures the cycles from a
release of ``rst_n`` at phase 1 to ``hit_ready``. It then sets
``test_mode`` to 1 with the block idle and asserts both resets at phase 1.
``hit_ready``, ``trk_valid`` and ``busy`` must be 0 at the next ``clk``
edge and every AXI ready and valid output at the next ``axi_aclk`` edge.
The release must reach ``hit_ready`` exactly five cycles sooner than in
functional mode, the two ``axi_aclk`` edges and two ``clk`` edges of the
synchronizers at phase 1. ``test_mode`` then returns to 0, STATUS.CORE_RESET
reads 1, and four frames are compared with the model with their numbers
counted from 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

The normal run presents a write and a read of GATE_POS with their parts
1 ns after given ``axi_aclk`` edges and ``s_axi_bready`` and
``s_axi_rready`` held at 1:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Edges of AW, W and AR
     - Read returns
   * - all at edge 0
     - new value
   * - AW and AR at 0, W at 2
     - old value
   * - AW at 0, AR at 1, W at 3
     - new value
   * - AR at 0, AW and W at 1
     - old value

A read accepted together with only one part of a write is complete first,
and ``s_axi_arready`` is 0 while a part of a write is held, which gives the
two orders. Both responses must be OKAY.

The store write against a matcher read on one station is the fourth check of
Aborts against a busy back end. It cannot be seen alone at the ports, so it
is judged by the records.

Reset assertion bench
---------------------

The top-level bench judges the outputs in reset from the second
``axi_aclk`` edge after a reset falls. The bench ``murre_tfp_reset_tb``
(``tests/murre_tfp_reset_tb.sv``) judges them between the assertion and that
edge, by the Interface, Resets: the AXI engine drops its ready outputs at the
second ``axi_aclk`` edge after ``rst_n`` or ``axi_aresetn`` falls, the core
enters reset at the same edge for ``rst_n``, and the engine's outputs change
only at ``axi_aclk`` edges. Like the top-level bench it drives the ports
only, instantiates the design once as ``dut`` and writes no files.

Each run asserts one reset twelve times: at 0.1, 0.3, 0.5, 0.6, 0.8 and
0.95 of an ``axi_aclk`` period after a rising edge of ``axi_aclk`` (0.5 is
the ``clk`` edge between), first with the engine idle and then with a write
response left waiting (BREADY at 0). The reset stays low for six
``axi_aclk`` cycles. The run fails when

- an AXI output (a ready, BVALID, BRESP, RVALID, RRESP or RDATA) changes at
  any time other than an ``axi_aclk`` rising edge, or ``hit_ready``,
  ``trk_valid``, ``busy`` or ``frame_lost`` at any time other than a
  ``clk`` rising edge, from the end of the power-on reset to the end of the
  run;
- at a ``clk`` edge before the second ``axi_aclk`` edge, the AXI ready
  outputs, BVALID or ``hit_ready`` differ from their values when the reset
  fell (AW, W and AR ready must be 1 then with the engine idle, BVALID must be
  1 with a response waiting);
- after the second ``axi_aclk`` edge, the ready outputs are not 0, and for
  ``axi_aresetn`` BVALID and RVALID, for ``rst_n`` ``hit_ready``,
  ``trk_valid``, ``busy`` and ``frame_lost``;
- the block is not ready again (``hit_ready`` and the three AXI readies at
  1) within 356 ``clk`` cycles of the release.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Runs
     - Where
   * - ``+test=axi_reset``, ``+test=core_reset``
     - ``[[extra_bench]]`` of the sign-off configuration, so the coverage
       and mutant checks run them (a release judges the top-level bench
       alone); ``tests/test_reset_bench.sh`` in CI
   * - the same runs on a copy whose reset synchronizer asserts
       synchronously where it should assert asynchronously and the other
       way round (``tests/cases/reset_sync_assert_inverted.patch``)
     - the ``[[fault]]`` ``reset_sync_assert_inverted`` of the sign-off
       configuration, in CI: ``tests/test_reset_bench.sh`` must fail with
       ``FAIL  test=axi_reset``

Neither run looks at the release, which the top-level bench times, nor at
test mode, where each synchronizer passes its reset straight through.

Coverage and mutants
--------------------

The sign-off coverage check runs every run with line and branch coverage and
counts the instances of a module as one. With the runs above, every line
and branch of the RTL is reached, and no exclusion is needed. The top level,
the SRAM wrappers and the clock gate wrapper hold no line or branch.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Module
     - Lines
     - Branches
   * - ``tfp_axi_engine``
     - 57 of 57
     - 24 of 24
   * - ``tfp_axi_regs``
     - 82 of 82
     - 52 of 52
   * - ``tfp_builder_resolver``
     - 7 of 7
     - 2 of 2
   * - ``tfp_cluster_finder``
     - 109 of 109
     - 38 of 38
   * - ``tfp_cluster_store``
     - 137 of 137
     - 64 of 64
   * - ``tfp_finder_block``
     - 84 of 84
     - 24 of 24
   * - ``tfp_finder_merge``
     - 12 of 12
     - 6 of 6
   * - ``tfp_finder_select``
     - 19 of 19
     - 4 of 4
   * - ``tfp_hit_input``
     - 62 of 62
     - 24 of 24
   * - ``tfp_reset_sync``
     - 11 of 11
     - 4 of 4
   * - ``tfp_stereo_matcher``
     - 273 of 273
     - 88 of 88
   * - ``tfp_track_builder``
     - 133 of 133
     - 35 of 35
   * - ``tfp_track_output``
     - 23 of 23
     - 9 of 9
   * - all
     - 1009 of 1009
     - 374 of 374

The mutant check draws 30 mutants over all modules and 20 in control logic.
Of the default draw, every mutant is caught except two that change no port.
The table gives them with a like case from another draw (``--seed``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no port sees it
   * - ``fnd_count`` of the finder never reset
     - Every use of ``fnd_count`` in the store is qualified by
       ``fnd_valid``, which is reset. The register is loaded from the
       finder's reset ``select_count`` at the first clock of its gated
       bank after a reset, before ``fnd_valid`` can rise.
   * - ``u_number`` and ``u_overflow`` of the store loaded on the wrong
       rows
     - They feed only the u count and overflow fields of the header row.
       The matcher reads only the frame number from the header row, so no
       unit that drives a port uses them.
   * - ``frame_held`` of the store never reset
     - It is read only with ``fnd_valid``, and the first segment after a
       core reset is count 0, which loads it.

A record carries bits 7:0 of the frame number in the header row, and bits
15:8 reach no port, so a fault in the upper bits of the store's frame
number counter is the same case as the header fields.

Draws at seeds 1 to 3 leave further survivors. Some change no record and
no cycle count that the Interface fixes: the track builder's record
register and emission end delayed while the output is held, the matcher's
bank clock gate left on, and a flush not sent when the first points of an
aborted frame are taken at the abort edge, which the next frame's station
0 overwrites. Others have a port effect that no case reaches yet: one
comparator bit of the track resolver, which needs two track candidates
sharing a point at scores that differ in bit 1; two position and width
terms of the finder's choice of six for particular groups; and the run
length test for block 16 of a segment, which needs a kept cluster of 17
strips or more from strip 48 behind a run over strips 32 to 43.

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
testbench (see Coverage and mutants).

The second and fourth checks of Aborts against a busy back end rely on the
matcher's row register sets and on the delay of its reads, which the ports
do not show. In the present RTL the take of the points meets the abort at
count 16, inside the swept 8 to 24, and the header read of station 0 meets
the header and v row writes at a delay of 19 cycles, inside the swept 0 to
47.
