# Murre-TFP

Murre-TFP is the track-finding processor of a proton CT telescope readout
chip. It takes 128-strip hit segments from the link receiver, masks dead
strips, finds clusters, holds them for up to 64 frames in eight
256x64 SRAMs, pairs x, u and v clusters into space points, and builds,
matches and resolves entry and exit tracks into 64-bit records. It is one
flat block, `murre_tfp`, on IHP SG13G2 at 117.5 MHz, with ten SRAM macros
inside an L-shaped outline. Software reaches it over AXI4-Lite.

![layout of run R29](runs/r29_final.png)

**Release 1.1 is not signed off yet.** Its closing run R29, `make signoff
THREADS=8` from a clean checkout of commit 9a14be5 with an empty build
folder, built the block from synthesis to GDS and views in 3 h 11 min
(20:16 to 23:27 UTC). When this was written, its sign-off run had passed
27 checks (lock, design, size, placement, structure, grid, antenna,
bench, coverage, macros, equiv, parasitics, electrical, slack, crossings,
corners, exceptions, gatesim, mutants, constrained, clocks, sdc, power,
routing, rtl, ir and lvs) and was still in DRC, with the goals and the
record to follow. `signoff run --record` on the same database was running
beside it. `signoff run --release` has not been run on R29, and release
1.1 is not tagged. The project's own clock targets check,
`scripts/targets.py` on R29's database at 9a14be5, passed every aim (see
below), so the row `targets` has left `signoff/pending`. The pending list
holds `murre_tfp:record`, since `runs/signoff.csv` still holds release
1.0's figures. Release 1.0 (tag `v1.0`, run R24) stays the signed-off
release of the tool: `--release` ended `SIGNOFF PASS murre_tfp: 30 passed`
on it.

Release 1.1 differs from 1.0 in the items of the review
table's release rows: the outline drawn from committed corners, a lockup
latch where scan chain 0 passes from `axi_aclk` to `clk`, `scan_en` timed
in `shift`, a 0.15 ns arrival budget between the two clock ports, sorted
file lists and `THREADS` in every stage stamp, antenna data in the
abstract, a hand-off SDC counted as sign-off counts it with a views check
within 10 ps, the drop at 200 and 400 µm strap pitch, and the SRAM hold
paths reported apart. Rows that name R29 come from it, the others from
R24 (release 1.0); the run record is `runs/r29_release_1_1.rst`. Commits
after 9a14be5 change documents, the scan flush and views checks and the
pending list, and no input of a flow stage or of the sign-off run.

The RTL is frozen at commit 7d70629; later RTL changes need a reason from
a report, a review or a failing test. The outline is the L with corners
(0, 0), (1337.76, 0), (1337.76, 737.1), (2229.6, 737.1), (2229.6, 1640.52)
and (0, 1640.52) µm, a bounding box of 2229.6 x 1640.52 µm and
3,000,328 µm² of area. The corners are committed in
`flow/murre_tfp.outline`, the floorplan is drawn from them, and the
floorplan check requires exactly that polygon.

## Targets and results

| Target | Goal | Result | Run |
|---|---|---|---|
| Core clock, setup at every corner, both modes | 8.51 ns (117.5 MHz), no violation | pass: func WNS +0.093 ns slow, +2.249 typ, +2.807 fast; shift +35.405 slow; TNS 0 everywhere | R24, sign-off |
| Hold, both modes, every corner | no violation | pass: worst +0.027 ns (fast corner; slow +0.075, typ +0.074) | R24, sign-off |
| AXI clock | 17.02 ns, clk / 2 | timed with clk as related clocks, passes | R24, sign-off |
| Clock port skew | at most 0.5 ns | 0.317 ns at slow (`u_output.skid_valid`), pass at every corner in both modes | R24, sign-off |
| Clock pin slew at typical | at most 150 ps | 101.9 ps, 0 of 5,551 pins over | R24, sign-off |
| Clock trees balanced at the registers | within 100 ps | +11 ps slow, +11 ps fast | R29, `scripts/targets.py` |
| clk insertion at the registers, slow | reported | 2.680 to 3.015 ns; fast 1.084 to 1.246 ns (mean 1.151) | R29, `scripts/targets.py` |
| clk spread at the registers, slow | at most 0.4 ns (Specification, Clock trees) | 0.334 ns; fast 0.162 ns | R29, `scripts/targets.py` |
| SRAM clock ahead of its registers | 0.5 to 1 ns | mask memories 0.756 to 0.837 ns; station 0: 0.726 to 0.817 ns; station 1: 0.661 to 0.709 ns; station 2: 0.833 to 0.889 ns; station 3: 0.813 to 0.871 ns | R29, `scripts/targets.py` |
| Global route overflow | 0 | 0 | R29 |
| DRC | clean, no waiver | 0 markers (density not checked by the deck; SRAMs black boxes) | R24, sign-off |
| LVS | clean, no waiver | pass: 167,975 instances, 70,687 nets, 346 ports compared (SRAMs black boxes) | R24, sign-off |
| Antenna | no net over the rule | none | R24, sign-off |
| Slew, capacitance, fanout, port buffers | within Liberty limits, a buffer at every switching port | 0 pins over at every corner in both modes | R24, sign-off |
| Every shape inside the outline, supply pins on TopMetal1 | nothing beyond the L | 34 of 34 drawn layers inside; VDD and VSS on TopMetal1 only | R24, `make checks` |
| Static IR drop, sustained workload | within 3% | 0.124% (1.49 mV), fed at the chip's TopMetal2 crossings | R24, sign-off |
| Power, sustained workload | reported | 47.9 mW (SRAMs 15.0, clock trees 13.6) | R24, sign-off |
| Equivalence with the synthesized netlist | proved | pass | R24, sign-off |
| Final netlist against the RTL, by register name | proved | pass, 6 of 6 items | R24, sign-off |
| Gate-level bench, synthesized and final netlists | pass | pass | R24, sign-off |
| Scan flush, 16 chains | every bit after the chain's length | pass: 5,551 flops, 346 or 347 a chain, no end in a channel or on a synchronizer | R24, `make checks` |
| No control output unknown after reset (Icarus, four-state) | none | none | R24, `make checks` |
| Withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist | absent in the netlists and GDS | absent | R24, `make checks` |
| Segment 47 to first record, four protons | at most 48 cycles, equal to the model | 37 (model 37) | R24, sign-off bench |
| Store read, address register to matcher operand | the model's 3 cycles | 3 on every measured read of all twelve runs | `tests/test_read_latency.sh`, RTL only, in CI |
| Back-end cycles per four-proton frame | at most 48 | 44 | R24, sign-off bench |
| Lost frames, sustained workload | 0 | 0 | R24, sign-off bench |
| Line and branch coverage | 90% | 100% and 100%, no exclusion | R24, sign-off; in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control | R24, sign-off; in CI |
| Cells of the synthesized netlist, buffers and ties aside | about 31,000, ceiling 62,000 | 52,880 logic cells, 5,551 registers (57,126 cells in sign-off's count) | R24, sign-off size |
| Starting utilization of the L | 53% | 52.9% | R24, `make checks` |
| Placed cells over the L | reported | 60.1% with the SRAMs (958,241 µm² of cells, 71,395 cells) | R29 |
| Die width and height | at most 2229.6 x 1640.52 µm | 2229.6 x 1640.52 µm | R24, sign-off goals |

The hand-off views (`make views`, listed in the integration notes) are read
back by `make check_views`, which times the netlist with the hand-off SDC
and the slow SPEF against the sign-off run (R24: setup 0.093 ns against
0.093 ns, hold 0.075 against 0.075 ns).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases,
the RTL (frozen at 7d70629), the testbench (twelve runs, 100% of lines and
branches, mutants over the bar, and the store read latency measured on
every read), the constraints for `func` and `shift`, the whole flow from
synthesis to GDS with the hand-off views, reports and the project's own
checks under make. Release 1.0's database (R24) passes every check of the
sign-off tool and its figures are in `runs/signoff.csv`. The project's own clock aims, open in release 1.0 as
the row `targets`, are met in R29: the clk arrivals spread 0.334 ns at the
slow corner against 0.4 ns, and every SRAM leads its registers by 0.661
to 0.889 ns against 0.5 to 1.0 ns. The nine findings of the release 1.0
reading (RR rows of the review table) are closed by the tests and runs
named there.

Open:

- R29's sign-off run read to its end (DRC, goals, record), then
  `signoff run --record` on R29's database to write release 1.1's
  figures into `runs/signoff.csv` (power and cell counts moved with the
  trim buffers, the lockup latch and the crossing hold buffers), then
  `signoff run --release` and the tag `v1.1`. A sign-off run of the
  block takes about 45 minutes, most of it DRC.
- `make checks`, `make reports`, `make test-checks` and `make test-views`
  on R29's database. The integration notes still quote R24 and R28 for
  the figures that come from these reports, each table naming its run.

Runs at a pinned thread count repeat. R28, a clean `make signoff` of
1c36753 on this machine, repeated R24's clock tree and global route and
the first ECO round of R25 pass c to the last digit, and a rebuild of
868f754 from a clean checkout at `THREADS=8` on another machine (1 h 49
min) repeated every stage of R24 and every figure of its sign-off report.
R21 and R24 had parted at global route; the cause was not found, and the
SRAM views, which the flow read in directory order then, are now read in
sorted order.

Noticed and left:

- The clock tree is built on the platform's wire model, which is
  optimistic for the long branches, so the ECO rounds of R29 add 1,606
  trim buffers after routing, and the clk insertion is 2.7 to 3.0 ns at
  the slow corner. A tree built for the routed wires is the next piece of
  work.
- The fast corner uses the SRAM timing characterized at −55 °C in place
  of −40 °C, so fast-corner figures of the SRAM paths are estimates. The
  worst fast hold into an SRAM is reported apart (integration notes).
- The plan lets no scan chain mix the two clocks. Chain 0 does, once,
  through the lockup latch, since the 108 `axi_aclk` flops are too few for
  a chain of their own within 10% of the mean length.
- The split of the 3% drop per rail between the block (0.5%) and the chip
  (2.5%) is the project's choice; sign-off judges the block against the
  whole 3% at the 100 µm pitch only.
- The flow's own final report times `scan_en` and `test_mode` with the
  shift window against `clk`; sign-off's `func` mode holds both at 0.
- Sign-off's DRC deck does not check density, and the SRAMs are black
  boxes in DRC and LVS.

CI (`.ci/run`, empty home folder) passed 10 of 10 steps at f5cb2e4 in
1,157 s.

The run table in `runs/runs.rst` has every run, the failed ones too.

## Using the repository

Tools needed on the machine: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with pytest, GNU
make, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing from
the kit is committed: `make kit` copies the memory library into
`build/kit`, without the withdrawn 512x64 shape.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the model's tests, the store read latency check (and its damaged RTL copy, which must fail), the flow through legal placement, `signoff run --early` on the placed database, and the floorplan check (also on two damaged copies, one with the notch corner moved by a site, which must fail) |
| `make place` | synthesis to legal placement in `build/flow` |
| `make flow` | the whole flow to `build/flow/6_final.gds` and the hand-off views in `build/flow/views` |
| `make signoff` | the whole flow from a clean checkout, the views, `signoff run` in full, the project's own checks and the reports |
| `make checks` | the project's own checks on the final design: scan flush with the chain and lockup latch rules, four-state reset, withdrawn SRAM, outline and clock targets, every shape inside the outline, and the views against the last sign-off run |
| `make reports` | timing by mode and corner with the five worst paths, the worst `scan_en`, clock crossing and SRAM hold paths, and the static drop of each supply at the chip strap pitches of 100, 200 and 400 µm, into `build/flow/reports/signoff` |
| `make test-checks`, `make test-views` | each own check on the final design and on damaged copies, which must fail |
| `make bench` | sign-off's bench check alone |
| `tests/test_read_latency.sh` | the bench on the RTL with the store read latency checker bound in, and on a copy with one more read stage, which must fail |
| `python3 model/gen_cases.py` | writes the test cases into `tests/cases` |

`THREADS` (1 to 8, default 4) pins the thread count of every OpenROAD step,
so runs repeat exactly; the runs on record used 8. Each OpenROAD stage's
stamp in `build/flow/stamps` holds the count, so a change of `THREADS`
runs every such stage again and one build folder never mixes counts. The flow's stages, in
order: synthesis, floorplan (outline, macros, pins, scan flops, memory
channels and write-data spines, port buffers, power grid), timing-driven
global placement, scan stitching, placement with repair, clock trees
(channel leaf trees, the builder's tree, memory pairs, leaf trim), global
route with repair, detailed route, three ECO rounds on extracted
parasitics, each with a clock trim, memory pair taps and an `axi_aclk`
root delay planned from the routed clock arrivals, a last ECO stage for the remaining electrical, clock pin slew
and input hold misses, final (fill and extraction), GDS, views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the store read latency checker |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, hand-written inputs of the own checks, and the scripts that damage inputs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | the OpenROAD and Yosys stages, the kit set-up and the project's checks |
| `signoff/` | sign-off configuration, locked limits, the feed points and the pending list |
| `doc/` | the specification, interface, constraints, integration notes, model, testbench and review table |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, the recorded sign-off figures |
