# Murre-TFP

Murre-TFP is the track-finding processor of a proton CT telescope readout
chip. It takes 128-strip hit segments from the link receiver, masks dead
strips, finds clusters, holds them for up to 64 frames in eight
256x64 SRAMs, pairs x, u and v clusters into space points, and builds,
matches and resolves entry and exit tracks into 64-bit records. It is one
flat block, `murre_tfp`, on IHP SG13G2 at 117.5 MHz, with ten SRAM macros
inside an L-shaped outline. Software reaches it over AXI4-Lite.

![layout of run R24](runs/r24_final.png)

**Release 1.0 passes the sign-off tool, but the block is not signed off:
the project's own clock targets check, one of the scripts that sign-off
needs besides the tool, fails.** Run R24, `make signoff THREADS=8` from a clean checkout of
commit 5d8bc84 with an empty build folder (2 h 9 min), built the block
from synthesis to GDS and views. Its sign-off run ended `SIGNOFF OPEN
murre_tfp (not signed off): 29 passed; open: record`, the record waiting for
its first row; `signoff run --record` on the same database ended `SIGNOFF
PASS murre_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record` and wrote `runs/signoff.csv` (commit 3d0e83a), and `signoff run
--release` at 3d0e83a ended:

    SIGNOFF PASS murre_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same `--release` run on R24's database at f465d96, the last commit
before the release tag `v1.0` (documents only since 3d0e83a), gave the same
line. `signoff/pending` holds no sign-off row. It keeps one row of the
project's own, `targets`: the clk spread and six SRAMs' clock lead miss
the project's own clock aims (below), after three attempts recorded in
`runs/r21_routed_clock_trim.rst`. The run record is
`runs/r24_release_run.rst`; every figure below comes from R24 unless its
row says otherwise. Commits 85d12f3, 5ef8278 and 5ad1619, after the tag,
change the ECO rounds (memory pairs re-tapped from the routed clock, trim
chains rounded to the nearest step, an `axi_aclk` root delay, the last
stage's clock pin buffer beside its driver), so `make signoff` at the
current commit builds a database other than R24's; no clean run of it has
been read to its end yet (see Open).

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
| Clock trees balanced at the registers | within 100 ps | −74 ps slow, −35 ps fast | R24, `make checks` |
| clk insertion at the registers, slow | reported | mean 2.658 ns, 2.514 to 2.973 ns; typ 1.661, fast 1.080 (estimate) | R24, `make reports` |
| clk spread at the registers, slow | at most 0.4 ns (Specification, Clock trees) | 0.459 ns; fast 0.199 ns | R24, `make checks`, open |
| SRAM clock ahead of its registers | 0.5 to 1 ns | stations 2 and 3: 0.728 to 0.854 ns; station 0: 0.330 to 0.389 ns; station 1: 0.345 to 0.396 ns; mask memories: 0.769 to 1.087 ns | R24, `make checks`, open |
| Global route overflow | 0 | 0 | R24 |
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
| Placed cells over the L | reported | 59.7% with the SRAMs (943,825 µm² of cells, 70,096 cells) | R24 |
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
checks under make, and every check of the sign-off tool: R24 passes setup
and hold in both modes at every corner, electrical limits and port
buffers, port skew and clock pin slew, DRC, LVS, antennas, the rtl check by
register name, equivalence, gate-level simulation, crossings, structure,
power, drop, grid and routing, and its figures are recorded in
`runs/signoff.csv`.

Open, as the row `targets` of `signoff/pending` (the clock aims of the
specification that the sign-off tool does not measure; the block counts as
signed off only when they pass too):

- the clk arrivals spread 0.459 ns at the slow corner against the aim of
  0.4 ns, and station 0's and station 1's memories lead their registers by
  only 0.33 to 0.40 ns, the mask memories by up to 1.09 ns, against 0.5 to
  1.0 ns. Three attempts (R16, R18, R21) took the spread from 0.860 ns
  without a routed trim (R22) to 0.459 ns; the routed clock wires of the
  long branches come out slower than the tree's estimates, and the routed
  trim stops within its smallest step of its aim. Sign-off's own clock
  checks pass.
- A fourth attempt, R25 (trial on R24's routed build restarted from the
  first ECO round, `runs/r25_memory_taps.rst`), met every clock target at
  5ad1619: clk 2.627 to 2.922 ns at slow (0.295 ns spread), every SRAM
  0.739 to 0.947 ns ahead of its registers, trees −0.044 ns apart. Its
  trial sign-off failed only `record`: power 48.916 mW against the 47.883
  mW recorded from R24 (over 2%), from the trim buffers' clock power. The
  clean run of 5ad1619 (R26) lost its records with its machine before its
  sign-off report was read, and the clean run of a0492e1 (R27) was still
  in the ECO rounds when this was written. Still to do: a clean `make
  signoff` read to its end, `signoff run --record` on it, then `--release`
  and the `targets` row removed if its own checks pass.

Noticed and left: runs at a pinned thread count repeat only up to global
route; R21 and R24 ran the same scripts, built identical clock trees, and
parted at global route (`runs/r24_release_run.rst`), so a later `make
signoff` at the release commit gives figures near, not equal to, R24's.
On R24, `make test-checks` gave 24 right and 1 wrong (the targets check on
the final design, failing for the open clock aims) and `make test-views`
10 right, 0 wrong. CI (`.ci/run`, empty home folder) passed 8 of 8 on
3d0e83a in 545 s.

The run table in `runs/runs.rst` has every run, the failed ones too. The
fast corner uses the SRAM timing characterized at −55 °C in place of
−40 °C, so fast-corner figures of the SRAM paths are estimates. Sign-off's
DRC deck does not check density, and the SRAMs are black boxes in DRC and
LVS.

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
