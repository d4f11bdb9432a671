Design review
=============

The plan was reviewed against the statement of work before design work
started, by readings that each worked concrete cases through it by hand. A
second reading of the plan followed (R2 rows). Each finding below has a fix
in the specification or a reason for none, and a test or run that covers it.
Runs of the testbench are named by their plusargs (``test=NAME``). Flow and
sign-off runs are named by their make target and record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - A proton at strip 256 gives centroids of 512 in x, u and v, so
       U + V − X = 512 and no pair passes u + v = x. Every proton gives 511
       or a value next to it.
     - The stereo test is \|U + V − X − offset\| ≤ window, with the offset
       resetting to 511 and the window to 2 (at least 1 is needed).
     - ``test=normal``: protons at the centre and the four corners of every
       station, four points per station in RTL and model.
   * - DR-2
     - serious
     - Four protons A to D plus ghosts (x_A, u_B, v_C) and (x_A, u_C, v_B).
       A first-found cap of four keeps C, two ghosts and A, and drops B and
       D.
     - Every combination is tested first. Each x-u pair keeps its best v,
       and the four pair candidates with the least sharing, then the
       smallest residual, then pair order, are kept. The model uses the same
       rule.
     - ``test=ghost`` (the ghost case, four tracks expected) and
       ``test=random`` against the model.
   * - DR-3
     - serious
     - At pair width 2 a four-proton frame took 52 cycles in the back end,
       so a sustained stream filled the store and frame_cycles exceeded 48.
     - Two sets of row registers overlap the next station's reads with the
       current passes. With the two-pass choice (R2-4) a station with P of
       at least 2 takes 2·P + 3 cycles: 44 a four-proton frame at width 4,
       76 at width 2, so width 2 is not eligible.
     - ``test=workload`` prints frame_cycles and lost_frames. The width
       choice is recorded in ``runs/``.
   * - DR-4
     - serious
     - Full-precision positions take 42 of 64 bits and leave 3-bit angles,
       so an exit track moving 10 half-strips passes a ±16 gate and its
       angle field wraps.
     - The track record carries the entry position at full precision, four
       5-bit angles and two 7-bit position residuals. GATE_TX and GATE_TY
       are limited to 15 and GATE_POS to 63, so every field holds its range.
     - ``test=gates``: tracks at both limits of every gate, every field
       compared with the model.
   * - DR-5
     - serious
     - A frame with ``hit_last`` at segment 30, or the partial frame after a
       core reset, kept its slot until station 3 was matched, which never
       happened. 64 such frames left ``busy`` high for good.
     - Count 47 always closes a frame. A framing error aborts the frame, its
       slot is freed in stream order, the matcher and builder drop it, and
       no record carries its number.
     - ``test=framing``: ``hit_last`` at segments 5, 30 and 46 and 70 short
       frames, then good frames. ``test=core_reset``: ``rst_n`` pulsed
       mid-frame with stimulus running.
   * - DR-6
     - minor
     - A missing ``hit_last`` at segment 47 made the next good frame count
       as segments 48 to 95 and vanish with no loss counted.
     - Count 47 always closes the frame, and a missing ``hit_last`` is a
       framing error.
     - ``test=framing``: one ``hit_last`` dropped, the next frame's tracks
       match the model and FRAMING_ERRORS counts it.
   * - DR-7
     - serious
     - ``rst_n`` fell just after an ``axi_aclk`` edge, and the engine
       accepted a read into a register file in reset and never answered it.
     - The engine sees the core reset through a synchronizer on
       ``axi_aclk``, drops its ready outputs at an ``axi_aclk`` edge and
       answers an open transaction with SLVERR. STATUS.CORE_RESET records the
       reset (R2-1 changed how the ready outputs are dropped).
     - ``test=axi_reset``: ``rst_n`` at both ``clk`` phases, 0 to 3
       ``axi_aclk`` cycles after AR and AW handshakes, with exactly one R or
       B per accepted address.
   * - DR-8
     - serious
     - After a core reset the engine could accept a mask write during the
       sweep, answer OKAY, and the sweep then cleared the word.
     - The core raises ``core_ready`` after the sweep has written word 63,
       and the engine accepts nothing until it sees it.
     - ``test=mask``: words 0, 40 and 63 written in the first cycle that the
       engine allows, read back, and hits sent on the masked strips.
   * - DR-9
     - minor
     - The sweep cleared the mask to zero while hits were ANDed with it, so
       every hit vanished until software wrote all 96 words.
     - A mask bit of 1 marks a dead strip, and a cleared mask passes every
       strip.
     - ``test=mask``: the first frame after reset gives four tracks, and one
       masked strip removes its cluster.
   * - DR-10
     - serious
     - Metal1 rails and Metal5 straps both ran horizontally and met only
       where they overlapped, so nine rows in ten floated.
     - Rails join vertical TopMetal1 straps by via stacks at every crossing.
       Horizontal Metal5 straps mesh with TopMetal1 and cross the SRAMs'
       Metal4 pins.
     - ``check_power_grid`` on VDD and VSS at the floorplan stage, which CI
       runs (passes), and sign-off's grid and ir checks on the routed
       database (pass, run R10: 0.136% drop; release run R24: 0.124%).
   * - DR-11
     - serious
     - Station 2's only exit, the channel between stations 2 and 3, held
       about 250 usable tracks at 100 µm against about 540 wires.
     - The channel is at least 200 µm wide and the row-write bus is shared
       by all banks. The floorplan script holds the width.
     - Global route with zero overflow in the channel, and the CI floorplan
       check of the channel width. The check passes (220 µm, run R03), and
       global route ends with no overflow (runs R08, R10 and R24) once every
       net that leaves a bank channel passes a buffer in its mouth.
   * - DR-12
     - minor
     - With the mask pair's halo on the notch's top edge, no cell row lay
       near that edge, so hit inputs there could not be registered at the
       edge.
     - A band of cell rows at least 60 µm deep lies between the notch's top
       edge and the mask pair.
     - The CI floorplan check that a placeable row lies within 30 µm of
       every hit pin (passes, runs R03 and R10), and zero global-route
       overflow along the notch (met, runs R08, R10 and R24).
   * - DR-13
     - serious (raised), no change
     - The ``cells`` ceiling of 62,000 was read as the planned size.
     - None. The planned size is 31,000; the ceiling is twice that because
       synthesis settings alone move the count by half.
     - The first synthesis's count by unit in ``runs/``, and the
       utilization script on the placed design.
   * - DR-14
     - minor, no change to the limits
     - The limits name neither the related clocks nor the reset crossings,
       so every request bit between the engine and the register file would
       count as unsynchronized.
     - The project's sign-off configuration lists
       ``related_clocks = [["clk", "axi_aclk"]]`` and an entry for each
       reset synchronizer, with reasons.
     - Sign-off's crossings check on the final netlist (passes, runs R10 and R24).
   * - R2-1
     - serious
     - ``rst_n`` falls alone 2 ns before an ``axi_aclk`` edge. Ready outputs
       cleared asynchronously drop between edges, the master still samples
       ready as 1 and counts a write that the engine never saw.
     - Both resets reach the engine only through two-flop synchronizers on
       ``axi_aclk``, so its ready outputs change only at ``axi_aclk`` edges.
       The core's reset is taken from the same synchronized copy of
       ``rst_n``, so the core enters reset at the edge at which the readies
       drop. An accepted transaction is answered with SLVERR.
     - ``test=axi_reset`` (as DR-7). A zero-delay simulation cannot show
       the edge timing, so it rests on structure: the ready outputs come
       from ``axi_aclk`` flops whose reset is a synchronizer output, and
       sign-off times them as clock-to-output paths against the 7.7 ns
       budget.
   * - R2-2
     - serious
     - ``axi_aresetn`` falls alone just before the ``clk`` edge that
       captures a register write. Request, address and data clear at
       different times, so the core can capture a request with a wrong
       address or data.
     - The engine is reset synchronously from a synchronizer of
       ``axi_aresetn``, so request, address and data change together at an
       ``axi_aclk`` edge and the write happens whole or not at all.
     - ``test=axi_reset``: ``axi_aresetn`` at each phase of a register and
       a mask write, then every register and mask word read back.
   * - R2-3
     - serious
     - 63 slots held, frame A takes the last and aborts at count 11, frame B
       takes the slot at once, and A's rows still in the pipeline land in
       B's slot.
     - Slots are taken and freed at the store's write stage, in segment
       order, with the abort carried on A's last segment, so A's rows are
       written or dropped before B takes the slot.
     - ``test=store_full``: the store filled to 63 slots, an abort at count 11
       followed at once by a good frame whose tracks match the model.
   * - R2-4
     - serious
     - The least-shared choice cannot discard any candidate before the
       last pair, so up to 64 candidates had to be stored and ranked in two
       cycles.
     - Two passes over the pairs: the first counts use, the second keeps
       one candidate a pair and a running best four. A station with P of at
       least 2 takes 2·P + 3 cycles: 44 a four-proton frame at width 4,
       latency 37.
     - ``test=ghost``, ``test=random`` against the model, and
       ``test=workload`` for the cycle figures.

Configuration writes in mid-frame and a counter clear in the same cycle as
an increment were not worked through in the first reading. Their outcomes
are stated in the interface (Requests that meet) and tested by
``test=config`` and ``test=overflow``.

Release 1.0
-----------

Release 1.0 was read as an integrator reads a block: its constraints,
floorplan, clock and scan scripts, views, integration notes and run
records. Each finding below (RR rows) is fixed in release 1.1 and closed
by the test or run named. R29 is the closing run of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RR-1
     - serious
     - The outline was derived from the synthesized cell area on every
       run, and the floorplan check asked only for an L and the notch's
       shares, so a change of synthesis would have moved the chip's
       interface with nothing failing.
     - The six corners are committed data (``flow/murre_tfp.outline``),
       the floorplan is drawn from them, and the floorplan check requires
       that exact polygon. Utilization of the L is a reported figure.
     - CI steps ``floorplan_check`` and ``corner_moved_fails`` (a copy
       with the notch corner moved by one site must fail), and the
       ``floorplan_corner_moved`` case of ``make test-checks``.
   * - RR-2
     - serious
     - ``scan_en`` was held by case analysis in both sign-off modes, so
       its net to every scan enable and clock gate test enable was timed
       nowhere in sign-off.
     - ``shift`` leaves ``scan_en`` free and times it from its port with
       the tester's 10 ns. The flow gives ``scan_en`` and ``test_mode``
       the same window against ``clk``.
     - Sign-off ``shift`` mode of R29, and the ``scan_en`` slack lines of
       the shift reports.
   * - RR-3
     - serious
     - Chain 0 shifted its ``axi_aclk`` flops straight into ``clk`` flops,
       which holds only while both clock ports arrive in phase.
     - The lockup latch ``scan_lockup_0``, open while ``axi_aclk`` is low,
       sits at the clock change. The integration notes give the port skew
       that shift tolerates.
     - ``make check_scan_flush`` (lockup rules, and shifts with ``clk``
       20 ns late and early), the ``lockup_bypassed`` and
       ``lockup_wrong_clock`` cases of ``make test-checks``, and the
       lockup latch lines of the shift reports of R29.
   * - RR-4
     - serious
     - The arrival difference between the ``clk`` and ``axi_aclk`` ports
       had no budget, and the notes asked only that edges arrive
       together.
     - A budget of 0.15 ns either way is derived in the constraints and
       timed in ``func`` as inter-clock uncertainty for setup and hold.
     - Sign-off ``func`` mode of R29, and the crossing slack lines of the
       func reports.
   * - RR-5
     - minor
     - The SRAM views were read in directory order, and a build folder
       could mix stages run at different thread counts.
     - Every file list of the flow is sorted, and every OpenROAD stage
       stamps ``THREADS``.
     - Run R28, a clean run of 1c36753, which repeated R24's clock tree
       and global route and R25's first ECO round to the last digit
       (``runs/r29_release_1_1.rst``).
   * - RR-6
     - serious
     - The abstract carried no antenna data, so the chip's antenna check
       could not judge the wires to the block's pins.
     - The views stage adds the gate and diffusion areas of every signal
       pin to the LEF, and the views check reads them.
     - ``make check_views`` on R29, and the damaged LEF case of
       ``make test-views``.
   * - RR-7
     - serious
     - The views check passed output paths 0.13 ns away from sign-off's,
       since its tolerance was 2% of the period.
     - The hand-off SDC counts port delays from the same reference
       register arrivals as sign-off, and the check compares input and
       output path slacks separately within 10 ps.
     - ``make check_views`` on R29, and the damaged SDC case of
       ``make test-views``.
   * - RR-8
     - minor
     - The drop was given for the 100 µm strap pitch alone, so the chip
       could not weigh a wider pitch.
     - The drop is also reported at 200 and 400 µm, and the drop budget
       is split between the block and the chip.
     - The ``ir_200`` and ``ir_400`` reports of R29.
   * - RR-9
     - minor
     - Fast-corner hold was +0.027 ns on SRAM timing that stands in for
       −40 °C, with the SRAM paths not shown apart.
     - The fast reports give the worst hold path into and out of an SRAM
       separately.
     - The SRAM hold lines of the func and shift fast reports of R29.

Release 1.1
-----------

Release 1.1 was read as an integrator reads a block, with its run record,
integration notes and README. The clock was its weakest part. Each finding
below has its fix in release 1.2. The closing run of release 1.2, which has
not yet run to its end, is to close them; the README gives its state.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RR-10
     - serious
     - The tree was balanced on the platform's clock wire, and the ECO
       rounds after detailed routing added 1,606 trim buffers on 817 clock
       nets to bring the registers within 0.4 ns of each other. The clock
       trees took 15.7 of 49.9 mW, and the worst hold path of R29 was a
       scan path whose clock arrivals the trim had moved.
     - The tree stage builds, balances and repairs the trees on wire
       measured on R29's routed clock nets, with fewer buffers on the
       trunks and a rule of twice the width and spacing above the leaves.
       Clock trim after routing is a last resort, and the targets check
       counts every clock cell added after detailed routing against 100.
     - ``make check_targets`` (clock cells after detailed route), its
       ``targets_leaf_buffers`` case of ``make test-checks``, and the
       clock power goal of sign-off, on the closing run.
   * - RR-11
     - serious
     - Nothing compared the tree stage's clock arrivals with the routed
       ones, so a wrong wire model showed only as trim after routing. On
       R29 the registers came up to 0.568 ns later than the tree stage had
       estimated at the slow corner.
     - The tree stage writes every register's arrival at slow and fast,
       the global-route stage reports its own estimate against it, and the
       targets check judges the extracted arrivals against it within
       0.1 ns.
     - ``make check_targets`` (model error), its ``targets_tree_*`` cases
       of ``make test-checks``, and ``reports/grt_model_error.txt`` of each
       run, on the closing run.
   * - RR-12
     - minor
     - The flow's fast SPEF carried 0.786 of the extracted capacitance,
       since ``adjust_rc`` scales the extraction and was given 0.88 / 1.12
       after the slow scaling, so the ECO rounds repaired fast hold on too
       little load.
     - ``flow/eco_extract.tcl`` and ``flow/final.tcl`` give each corner's
       factor as it stands, as the views do.
     - Net ``*1`` of trial R31's extraction: 0.4418 fF typical,
       0.4948 fF slow and 0.3888 fF fast, 0.88 of the extraction as in the
       views; one net of the closing run's ``6_final_fast.spef`` against
       the views' fast SPEF is still to be read.
