Reference model
===============

The reference model computes, frame by frame, what Murre-TFP sends and counts
for a given stream of accepted segments and a given configuration. It is
written in Python 3.11 with the standard library only, from :doc:`interface`
alone, and it is the source of the expected results that the top-level
testbench compares against. The model lives in ``model/``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tfp_model.py``
     - the block's functions at frame level, the record format and the cycle
       figures
   * - ``gen_cases.py``
     - the proton generator and the test cases written to ``tests/cases/``
   * - ``test_model.py``
     - tests of the model on cases worked by hand

What is modelled
----------------

The model follows the data through the block in the order of Interface:

- framing by segment count, with a frame closed at count 47 or at an early
  ``hit_last``, aborted frames counted, and a frame number taken by every
  frame started;
- masking of each segment with the mask words of its count (a bit of 1 is a
  dead strip);
- clusters over the 512 strips of a layer, the width cut at WIDTH_MAX, the
  reporting quarter of each cluster by its last strip, the six-per-segment and
  eight-per-layer limits and the layer's overflow flag;
- the stereo test, use counts, the candidate of each x-u pair and the choice
  of four points by (sharing, \|r\|, 8·i + j);
- entry and exit tracks under GATE_TX and GATE_TY, entry-exit matches under
  GATE_POS and GATE_SCAT, both resolved one to one;
- 64-bit track records per Interface, Track record, with the last-of-frame
  bit on the last record of each frame;
- the counters LOST_FRAMES, FRAMING_ERRORS, CLUSTER_OVERFLOWS,
  POINT_OVERFLOWS and TRACKS, saturating at 0xFFFF, and FRAME_NUMBER.

A frame can be marked as dropped for want of a slot. It then takes its number
and counts in LOST_FRAMES, and gives no records and no overflow counts.
Whether a frame is dropped depends on timing, so the model takes the set of
dropped frames as an input. ``slot_schedule`` gives an estimate of it from
the frame start edges, the back-end cycles of each frame and the edge at
which a held output is released. It serves frames in order at frame level
and is not a cycle-level schedule.

The cycle figures are the formulas of Interface, Latency and throughput, as
functions of ``PAIR_WIDTH``:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Formula
     - Four protons, ``PAIR_WIDTH`` 2, 3, 4 to 8
   * - store read
     - 3 cycles
     - 3
   * - pass length *P*
     - *nx* · ⌈\ *nu* / ``PAIR_WIDTH``\ ⌉
     - 8, 8, 4
   * - ``frame_latency``
     - 29 + 2·*P*, station 3
     - 45, 45, 37
   * - ``frame_cycles``
     - sum over stations of 2·*P* + 3, for frames whose stations all have
       *P* of at least 2, every four-proton figure here included
     - 76, 76, 44

*nx* and *nu* are the numbers of x and u clusters stored for the station.

Choices where Interface is silent
---------------------------------

Interface does not say whether CLUSTER_OVERFLOWS and POINT_OVERFLOWS count
layers and stations of a frame that is aborted later. The model counts every
layer and station that is complete when its frame closes, aborted or not.
The cases keep overflows out of aborted frames, so their expected counters
hold under either reading.

Running
-------

The cases are written with::

    python3 model/gen_cases.py

which writes every case, checks each against its protons (below), prints one
line per case and returns non-zero on a mismatch. The generator uses fixed
seeds, so it writes the same files on every run. The model's own tests run
with ``python3 -m pytest -q model`` and need pytest (the Debian package
python3-pytest, or pytest from PyPI).

Protons
~~~~~~~

A proton is generated as a space point (x, d) in each station. The point is
turned into three clusters whose centroids satisfy U + V − X = STEREO_OFFSET
+ r and U − V = d, for a residual r within the window. An odd centroid gives
a cluster of two strips, an even one a cluster of one or three. With single
strips this is a proton at x strip a and u strip b with v strip 255 + a − b
or 256 + a − b, so that U + V − X is 510 or 512. Tracks are straight or
angled within the gates, with a scattering kink between stations 1 and 2:
the exit angle differs from the entry angle by the kink, and the station 2
point moves by PROJ_GAIN / 2 times the kink.

For every frame the generator computes, from each proton's own clusters after
masking, the record that the proton alone would give, and compares the
model's records with them. Directed frames must give exactly the stated
protons. Frames drawn at random for a clean case are redrawn until they do,
so ghost combinations that the choice of points rejects stay in. In the
random case every record must belong to a proton, since frames with more than
four protons or with noise cannot give all of them.

Test cases
----------

Every case starts from a core reset. The configuration writes are applied,
then the segments are sent back to back.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Content
   * - ``normal``
     - four protons a frame, 40 frames. The first six place protons at the
       centre (strip 256 in x, u and v) and at the six corners of the strip
       area in every station. No configuration or mask write, so the first
       frame is the first after reset with a cleared mask.
   * - ``ghost``
     - protons A to D whose clusters also form (x\ :sub:`A`, u\ :sub:`B`,
       v\ :sub:`C`) and (x\ :sub:`A`, u\ :sub:`C`, v\ :sub:`B`) in every
       station; four tracks a frame, 12 frames
   * - ``gates``
     - GATE_TX and GATE_TY 15, GATE_SCAT 29, GATE_POS 63. For every gate and
       sign, a proton at the gate (kept) and one beyond it (rejected). Records
       with x1 at 0 and 1022, d1 at ±1022, and every field at its end.
   * - ``random``
     - 0 to 6 protons and 0 to 10 noise clusters a frame, angles to ±9 and
       kinks to ±4, four seeds of 40 frames
   * - ``framing``
     - ``hit_last`` at counts 5, 30 and 46, 70 short frames, one frame
       without ``hit_last``, good frames between and after
   * - ``overflow``
     - seven clusters reported with one segment, twelve in one layer, wide
       clusters beside six kept ones, both limits in one layer, six protons
       (four kept points), a fifth point in one station
   * - ``mask``
     - dead strips that remove a proton's cluster in station 0 x and station
       3 v, shorten a cluster in station 3 u, lie beside a cluster, or lie
       in unused count 63; words at counts 0, 40 and 63 are written
   * - ``workload``
     - 80 four-proton frames, enough to fill the 64 slots while
       ``trk_ready`` is held low
   * - ``config_a``
     - every configuration register written with its reset value, protons
       at the reset gates, 24 frames
   * - ``config_b``
     - STEREO_OFFSET 516, STEREO_WINDOW 3, GATE_TX 12, GATE_TY 11,
       GATE_SCAT 14, GATE_POS 40, PROJ_GAIN 3, protons at those gates, 24
       frames

The protons of ``config_a`` give no record under the configuration of
``config_b`` and the reverse, because their residuals lie outside the other
stereo window. A frame that sees the wrong configuration therefore shows up
as missing records.

Case files
~~~~~~~~~~

Each file is read with ``$readmemh``. Its first line is the number of lines
that follow, and every line is hexadecimal without comments.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - File
     - Count line
     - Lines
   * - NAME.cfg.hex
     - 8 digits
     - 12 digits: register address (16 bits) then data (32 bits), one AXI
       write with every strobe set, applied before the stimulus
   * - NAME.seg.hex
     - 33 digits
     - 33 digits: bit 128 ``hit_last``, bits 127:0 ``hit_data``, one
       accepted segment, in order
   * - NAME.trk.hex
     - 16 digits
     - 16 digits: one expected track record, in output order
   * - NAME.cnt.hex
     - ``00000006``
     - 8 digits: LOST_FRAMES, FRAMING_ERRORS, CLUSTER_OVERFLOWS,
       POINT_OVERFLOWS, TRACKS and FRAME_NUMBER after the case
   * - NAME.fig.hex
     - ``00000002``
     - 8 digits: ``frame_latency`` and ``frame_cycles`` of the case's first
       frame at ``PAIR_WIDTH`` 4
   * - figures.hex
     - ``0000000e``
     - 8 digits: ``frame_latency`` then ``frame_cycles`` of a four-proton
       frame, for ``PAIR_WIDTH`` 2 to 8

The expected records and counters assume that no frame is lost. Where a case
provokes loss, the testbench accounts for the lost frames.

What is not modelled
--------------------

The model has no clock. Beyond the formulas above it does not model cycle
timing, ``hit_ready``, ``busy`` and ``frame_lost`` waveforms, the AXI4-Lite
engine and its responses, partial write strobes, register reads, STATUS,
resets in mid-traffic, the post-reset mask sweep, mask accesses that meet hit
traffic, or configuration writes while frames are in flight. A case's
configuration is fixed for all of its frames.
