# Murre-TFP

Murre-TFP is the track-finding processor of a proton CT telescope readout
chip. It takes 128-strip hit segments from the link receiver, masks dead
strips, finds clusters, holds them for up to 64 frames in eight
256x64 SRAMs, pairs x, u and v clusters into space points, and builds,
matches and resolves entry and exit tracks into 64-bit records. It is one
flat block, `murre_tfp`, on IHP SG13G2 at 117.5 MHz, with ten SRAM macros
inside an L-shaped outline. Software reaches it over AXI4-Lite.

![layout of run R13](runs/r13_final.png)

The block is **not signed off**. It is routed to GDS with hand-off views,
and the whole sign-off has run on it in both modes at every corner (run
R13), but setup at the slow corner and a few electrical and clock checks
still miss;
each miss is a row of `signoff/pending`. The RTL is frozen at commit
7d70629; later RTL changes need a reason from a report, a review or a
failing test. The outline is the L with corners (0, 0), (1337.76, 0),
(1337.76, 737.1), (2229.6, 737.1), (2229.6, 1640.52) and (0, 1640.52) µm,
a bounding box of 2229.6 x 1640.52 µm and 3,000,328 µm² of area. Figures below come from the runs that each row names; R13 was made by
the flow files committed with its record.

## Targets and results

| Target | Goal | Result | Run |
|---|---|---|---|
| Core clock, setup at every corner, both modes | 8.51 ns (117.5 MHz), no violation | slow func WNS −0.251 ns, 5 endpoints, TNS −0.453 ns; typ, fast and shift pass | R13, sign-off |
| Hold, both modes, every corner | no violation | pass (worst +0.029 ns, fast) | R13, sign-off |
| AXI clock | 17.02 ns, clk / 2 | timed with clk as related clocks, passes | R13, sign-off |
| Clock trees balanced at the registers | within 100 ps | −64 ps slow, −26 ps fast | R13, `make checks` |
| Clock port skew | at most 0.5 ns | 0.698 ns at one scan-out flop | R13, sign-off |
| SRAM clock ahead of its registers | 0.5 to 1 ns | 0.66 to 1.44 ns slow; stations 1 and 2 over | R13, `make checks` |
| Global route overflow | 0 | 0 | R08, R10 |
| DRC, LVS | clean, no waiver | DRC: no marker (density not checked by the deck); LVS: clean, SRAMs as black boxes | R10 and R13, sign-off |
| Antenna | no net over the rule | none (one in R10) | R13, sign-off |
| Slew, capacitance | within Liberty limits | 11 pins over slew, 5 over capacitance, slow; 130 ports without a buffer | R13, sign-off |
| Static IR drop, sustained workload | within the limit | 0.136% (1.63 mV) against 3%, fed at the chip's TopMetal2 crossings | R13, sign-off |
| Power, sustained workload | reported | 49.1 mW (SRAMs 15.0, clock trees 14.5) | R13, sign-off |
| Equivalence with the synthesized netlist | proved | pass | R13, sign-off |
| Final netlist against the RTL | proved | 184 of 5,550 registers not proved by name (the builder's arrays) | R13, sign-off |
| Gate-level bench, synthesized and final netlists | pass | pass | R13, sign-off |
| Scan flush, 16 chains | every bit after the chain's length | pass (5,551 flops) | R13, `make checks` |
| No control output unknown after reset (Icarus, four-state) | none | none of 14 | R13, `make checks` |
| Withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist | absent in the netlists and GDS | absent | R13, `make checks` |
| Segment 47 to first record, four protons | at most 48 cycles, equal to the model | 37 (model 37) | R13, sign-off bench |
| Back-end cycles per four-proton frame | at most 48 | 44 | R13, sign-off bench |
| Lost frames, sustained workload | 0 | 0 | R13, sign-off bench |
| Line and branch coverage | 90% | 100% and 100%, no exclusion | R13, sign-off; in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control | R13, sign-off; in CI |
| Cells of the synthesized netlist, buffers and ties aside | about 31,000, ceiling 62,000 | 52,829 logic cells (R03 count by unit: 53,255) | R13, sign-off size |
| Starting utilization of the L | 53% | 52.9% | R13, `make checks` |
| Placed cells over the L | reported | 60.0% (954,719 µm² of cells, 70,593 cells) | R13 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases,
the RTL (frozen at 7d70629), the testbench (twelve runs, 100% of lines and
branches, mutants over the bar), the constraints for `func` and `shift`,
the whole flow from synthesis to GDS and the hand-off views under make,
and the project's own checks. In the sign-off run of R13, DRC, LVS,
antennas, equivalence, gate-level simulation, crossings, structure,
power, IR drop, the power grid, routing, hold in both modes at every
corner and setup at the typical and fast corners pass.

Open, each a row of `signoff/pending` with its figure:

- setup at the slow corner: −0.251 ns on 5 endpoints in the track builder
  after three ECO rounds;
- slew on 11 pins and capacitance on 5 at the slow corner, on the shared
  write-data nets that one register drives to four channel mouths, and
  130 ports that meet their registers with no buffer between;
- the port skew of one scan-out flop in station 1's channel (0.698 ns
  against 0.5), and the early SRAM clock of stations 1 and 2 (up to
  1.44 ns against 0.5 to 1.0 ns): the clk tree reaches those channels late;
- the rtl check: synthesis named the track builder's array registers
  apart from the RTL, so 184 registers are not proved by name;
  equivalence with the synthesized netlist and the gate-level bench pass;
- the record check, which waits for a passing run.

The run table in `runs/runs.rst` has every run. Sign-off's DRC deck does
not check density, and the SRAMs are black boxes in DRC and LVS.

## Using the repository

Tools needed on the machine: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with pytest, GNU
make, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing from
the kit is committed: `make kit` copies the memory library into
`build/kit`, without the withdrawn 512x64 shape.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the model's tests, the flow through legal placement, `signoff run --early` on the placed database, and the floorplan check (also on a damaged copy, which must fail) |
| `make place` | synthesis to legal placement in `build/flow` |
| `make flow` | the whole flow to `build/flow/6_final.gds` and the hand-off views in `build/flow/views` |
| `make signoff` | the whole flow from a clean checkout, the views, `signoff run` in full and the project's own checks |
| `make checks` | the project's own checks on the final design: scan flush, four-state reset, withdrawn SRAM, outline and clock targets |
| `make test-checks` | each own check on the final design and on damaged copies, which must fail |
| `make bench` | sign-off's bench check alone |
| `python3 model/gen_cases.py` | writes the test cases into `tests/cases` |

`THREADS` (1 to 8, default 4) pins the thread count of every OpenROAD step,
so runs repeat exactly. The flow's stages, in order: synthesis, floorplan
(outline, macros, pins, scan flops, memory channels, power grid), global
placement, scan stitching, placement with repair, clock trees, global route
with repair, detailed route, ECO on extracted parasitics, final (fill and
extraction), GDS, views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, hand-written inputs of the own checks, and the scripts that damage inputs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | the OpenROAD and Yosys stages, the kit set-up and the project's checks |
| `signoff/` | sign-off configuration, locked limits, the feed points and the pending list |
| `doc/` | the specification, interface, constraints, integration notes, model, testbench and review table |
| `runs/` | the run table and a record of each run that decided something |
