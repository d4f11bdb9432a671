# Murre-TFP

Murre-TFP is the track-finding processor of a proton CT telescope readout
chip. It takes 128-strip hit segments from the link receiver, masks dead
strips, finds clusters, holds them for up to 64 frames in eight
256x64 SRAMs, pairs x, u and v clusters into space points, and builds,
matches and resolves entry and exit tracks into 64-bit records. It is one
flat block, `murre_tfp`, on IHP SG13G2 at 117.5 MHz, with ten SRAM macros
inside an L-shaped outline. Software reaches it over AXI4-Lite.

![layout of run R18](runs/r18_final.png)

The block is **not signed off**. Run R18, the closing run of the flow,
ended `SIGNOFF FAIL murre_tfp (not signed off): 27 passed; failed: drc,
lvs, record; not applicable: frozen, rebuilt, levels, faults` in
`signoff run --release`: setup and hold at every corner in
both modes, electrical, clocks, the rtl check by name, equivalence,
gate-level simulation, power, drop, antennas and routing pass, while DRC
and LVS fail at the memories, where rows that `cut_rows` left whole carry
Metal1 rails over them; the fix is committed and not yet run to sign-off. Release 1.0 has not been made. The open items are
rows of `signoff/pending`, each with its figure and cause.

The RTL is frozen at commit 7d70629; later RTL changes need a reason from
a report, a review or a failing test. The outline is the L with corners
(0, 0), (1337.76, 0), (1337.76, 737.1), (2229.6, 737.1), (2229.6, 1640.52)
and (0, 1640.52) µm, a bounding box of 2229.6 x 1640.52 µm and
3,000,328 µm² of area.

Every figure below comes from run R18 unless its row says otherwise. R18
is `make signoff THREADS=8` in a fresh clone with an empty build folder:
commit 8e5a155 built it from synthesis through the three ECO rounds, the
final stage was rebuilt at 1771f6d, and the last ECO stage, the final
stage, GDS and views at 0ab86b7 (in a copy of that build folder in a second
fresh clone), each stage restarted by make because its own scripts had
changed; the stages before them have the same inputs at every one of these
commits. Its sign-off ran by hand at 609e48e, as `signoff run` and
`signoff run --release` side by side. Up to de114fd the later commits
change documents and the pending list only, so `make signoff` there
rebuilds R18. Commit 6818d92 then cuts the rows at the memories before any
cell is placed, the fix for the DRC and LVS misses below; it was run
through the floorplan and placement (CI) only, not to sign-off. The run
record is `runs/r18_closing_run.rst`.

## Targets and results

| Target | Goal | Result | Run |
|---|---|---|---|
| Core clock, setup at every corner, both modes | 8.51 ns (117.5 MHz), no violation | pass: slow func WNS +0.161 ns, typ +2.233, fast +2.796; shift +34.909 slow | R18, sign-off |
| Hold, both modes, every corner | no violation | pass: worst +0.025 ns (fast corner; slow +0.058) | R18, sign-off |
| AXI clock | 17.02 ns, clk / 2 | timed with clk as related clocks, passes | R18, sign-off |
| Clock port skew | at most 0.5 ns | pass at every corner in both modes | R18, sign-off |
| Clock trees balanced at the registers | within 100 ps | −50 ps slow, −16 ps fast | R18, `make checks` |
| clk spread at the registers, slow | at most 0.4 ns (Specification, Clock trees) | 0.669 ns (2.360 to 3.029 ns); fast 0.258 ns | R18, `make checks`, open |
| SRAM clock ahead of its registers | 0.5 to 1 ns | stations 1 to 3 and mask 1: 0.56 to 0.99 ns; station 0: 0.29 to 0.36 ns; mask 0: up to 1.05 ns | R18, `make checks`, open |
| Global route overflow | 0 | 0 | R18 |
| DRC | clean, no waiver | open: 72,814 markers, M1.b, M1.e and M1.a, all on rails over the memories (density not checked by the deck) | R18, sign-off |
| LVS | clean, no waiver | open: rails of uncut rows touch three memories' inner Metal1 | R18, sign-off |
| Antenna | no net over the rule | none | R18, sign-off |
| Slew, capacitance, fanout, port buffers | within Liberty limits, a buffer at every switching port | pass at every corner | R18, sign-off |
| Every shape inside the outline, supply pins on TopMetal1 | nothing beyond the L | 34 of 34 drawn layers inside; VDD and VSS on TopMetal1 only | R18, `make checks` |
| Static IR drop, sustained workload | within 3% | 0.115% (1.38 mV), fed at the chip's TopMetal2 crossings | R18, sign-off |
| Power, sustained workload | reported | 46.7 mW (SRAMs 15.0, clock trees 12.4) | R18, sign-off |
| Equivalence with the synthesized netlist | proved | pass | R18, sign-off |
| Final netlist against the RTL, by register name | proved | pass, 6 of 6 items | R18, sign-off |
| Gate-level bench, synthesized and final netlists | pass | pass | R18, sign-off |
| Scan flush, 16 chains | every bit after the chain's length | pass: 5,551 flops, 346 or 347 a chain, no end in a channel or on a synchronizer | R18, `make checks` |
| No control output unknown after reset (Icarus, four-state) | none | none | R18, `make checks` |
| Withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist | absent in the netlists and GDS | absent | R18, `make checks` |
| Segment 47 to first record, four protons | at most 48 cycles, equal to the model | 37 (model 37) | R18, sign-off bench |
| Store read, address register to matcher operand | the model's 3 cycles | 3 on every measured read of all twelve runs | `tests/test_read_latency.sh`, RTL only |
| Back-end cycles per four-proton frame | at most 48 | 44 | R18, sign-off bench |
| Lost frames, sustained workload | 0 | 0 | R18, sign-off bench |
| Line and branch coverage | 90% | 100% and 100%, no exclusion | R18, sign-off; in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control | R18, sign-off; in CI |
| Cells of the synthesized netlist, buffers and ties aside | about 31,000, ceiling 62,000 | 52,880 logic cells, 5,551 registers (53,307 cells with buffers and ties in the flow's count) | R18, sign-off size |
| Starting utilization of the L | 53% | 52.9% | R18, `make checks` |
| Placed cells over the L | reported | 59.6% (940,619 µm² of cells, 69,803 cells) | R18 |

The hand-off views (`make views`, listed in the integration notes) are read
back by `make check_views`, which times the netlist with the hand-off SDC
and the slow SPEF against the sign-off run.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases,
the RTL (frozen at 7d70629), the testbench (twelve runs, 100% of lines and
branches, mutants over the bar, and the store read latency measured on
every read), the constraints for `func` and `shift`, the whole flow from
synthesis to GDS with the hand-off views, reports and the project's own
checks under make. In R18's sign-off, setup (+0.161 ns at the slow
corner) and hold in both modes at every corner, slew, capacitance, fanout
and port buffers, port skew, the rtl check by register name, equivalence,
gate-level simulation, crossings, structure, power, drop, grid, routing
and antennas pass. The write-data nets now go through a buffer for each
pair of stations, every switching port has its own buffer, the 16 scan
chains hold 346 or 347 flops and end near their pins, every drawn shape
lies inside the outline, and the abstract offers its supplies on
TopMetal1 only.

Open, each a row of `signoff/pending` with its figure:

- DRC (72,814 Metal1 markers) and LVS (faults at the memories' edges):
  after the rows were kept one site off the outline, `cut_rows` left some
  rows whole across memories, and their Metal1 rails lie over the
  memories' own Metal1: `cut_rows` leaves whole every row that holds a
  cell, and it ran after the port buffers. Commit 6818d92 cuts the rows
  before any cell is placed; on R18's floorplan no row then crosses a
  memory, but no run has taken it to sign-off yet.
- The record check, which waits for a passing run.
- The project's own clock targets (`make checks`): the clk arrivals spread
  0.669 ns at the slow corner against the aim of 0.4 ns, and station 0's
  memories lead their registers by only 0.29 to 0.36 ns (mask memory 0 by
  up to 1.05 ns) against 0.5 to 1.0 ns. The tree is balanced on placement
  estimates that the routed clock wires exceed, most on the long branches.
  Sign-off's port skew passes.
- Release 1.0 and `runs/signoff.csv`, which wait for the items above.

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the model's tests, the store read latency check (and its damaged RTL copy, which must fail), the flow through legal placement, `signoff run --early` on the placed database, and the floorplan check (also on a damaged copy, which must fail) |
| `make place` | synthesis to legal placement in `build/flow` |
| `make flow` | the whole flow to `build/flow/6_final.gds` and the hand-off views in `build/flow/views` |
| `make signoff` | the whole flow from a clean checkout, the views, `signoff run` in full, the project's own checks and the reports |
| `make checks` | the project's own checks on the final design: scan flush and chain rules, four-state reset, withdrawn SRAM, outline and clock targets, every shape inside the outline, and the views against the last sign-off run |
| `make reports` | timing by mode and corner with the five worst paths, and the static drop of each supply, into `build/flow/reports/signoff` |
| `make test-checks`, `make test-views` | each own check on the final design and on damaged copies, which must fail |
| `make bench` | sign-off's bench check alone |
| `tests/test_read_latency.sh` | the bench on the RTL with the store read latency checker bound in, and on a copy with one more read stage, which must fail |
| `python3 model/gen_cases.py` | writes the test cases into `tests/cases` |

`THREADS` (1 to 8, default 4) pins the thread count of every OpenROAD step,
so runs repeat exactly; the runs on record used 8. The flow's stages, in
order: synthesis, floorplan (outline, macros, pins, scan flops, memory
channels and write-data spines, port buffers, power grid), timing-driven
global placement, scan stitching, placement with repair, clock trees
(channel leaf trees, the builder's tree, memory pairs, leaf trim), global
route with repair, detailed route, three ECO rounds on extracted
parasitics, each with a clock trim planned from the routed clock
arrivals, a last ECO stage for the remaining electrical, clock pin slew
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
