# Murre-TFP

Murre-TFP is the track-finding processor of a proton CT telescope readout
chip. It takes 128-strip hit segments from the link receiver, masks dead
strips, finds clusters, holds them for up to 64 frames in eight
256x64 SRAMs, pairs x, u and v clusters into space points, and builds,
matches and resolves entry and exit tracks into 64-bit records. It is one
flat block, `murre_tfp`, on IHP SG13G2 at 117.5 MHz, with ten SRAM macros
inside an L-shaped outline. Software reaches it over AXI4-Lite.

![layout after the clock trees](runs/r04_cts.png)

The block is **not signed off**. It is placed with timing met at the slow
corner and has both clock trees built with setup and hold met at the slow
and fast corners, but global routing does not converge yet (run R05), so
there is no routed database, GDS or sign-off run. Figures below come from
commit b7d7bee (placement) and e7640c4 (clock trees), as each row names.

## Targets and results

| Target | Goal | Result | Run |
|---|---|---|---|
| Core clock | 8.51 ns (117.5 MHz) | placed slow-corner WNS +0.206 ns, TNS 0 | R03 |
| AXI clock | 17.02 ns, clk / 2 | timed with clk as related clocks | R03 |
| Setup and hold after the clock trees, slow and fast | no violation | setup +0.040 / +2.740 ns, hold +0.048 / +0.044 ns (flow estimate) | R04 |
| Clock trees balanced at the registers | within 100 ps | 20 ps slow, 96 ps fast | R04 |
| SRAM clock ahead of its registers | 0.5 to 1 ns | 0.68 to 0.86 ns slow | R04 |
| Global route overflow | 0 | 17,171 | R05 |
| Segment 47 to first record, four protons | at most 48 cycles, equal to the model | 37 (model 37) | bench at f6c9f1e, test=workload |
| Back-end cycles per four-proton frame | at most 48 | 44 | bench at f6c9f1e, test=workload |
| Lost frames, sustained workload | 0 | 0 | bench at f6c9f1e, test=workload |
| Store read, address register to operand | 3 cycles | seen only through the latency's 2P term at the ports; a scratch unit bench of store and matcher, not kept, measured 3 on every read | bench at f6c9f1e |
| Cells, buffers and ties aside | about 31,000, ceiling 93,000 | 53,255 | R03 |
| Starting utilization of the L | 53% | 52.9% | R03 |
| Withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist | absent in the final netlist and GDS | absent from the kit copy, so it cannot be instantiated; the search of the final netlist and GDS is not written yet | `make kit` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 control | CI test command at f6c9f1e |
| Line and branch coverage | 90% | pass (not yet part of CI) | signoff --only coverage at 88e1032 |
| Static IR drop | 3% per rail | not measured yet | |
| Setup and hold after routing, both modes, all corners | no violation | not measured yet | |
| DRC, LVS | clean | not run yet | |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases, the
full RTL of every unit at `PAIR_WIDTH` = 4, the top-level testbench (twelve
runs, all passing, mutants over the bar), the constraints for `func` and
`shift`, and the flow through legal placement, scan stitching and both clock
trees.

Open: global routing, which overflows where signals must cross the SRAMs
vertically (R05 gives the cause; a first floorplan trial, R06, made it
worse and showed that the banks' tie cells and the shared row-write bus
must be kept at the channels), and
everything after it: detailed routing, GDS, the hand-off views, the full
sign-off run in both modes, gate-level simulation, equivalence, power and IR
drop, DRC and LVS, and the project's own scripts for scan flush, four-state
reset, the withdrawn-SRAM search and the clock targets. Each is a row in
`signoff/pending`. Coverage passed when last run but joins CI only at RTL
freeze. The run table in `runs/runs.rst` has every run so far.

## Using the repository

Tools needed on the machine: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, KLayout, Python 3
with pytest, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing
from the kit is committed: `make kit` copies the memory library into
`build/kit`, without the withdrawn 512x64 shape.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the model's tests, the flow through legal placement (global placement, scan stitching, timing repair), `signoff run --early` on the placed database, and the floorplan check (also on a damaged copy, which must fail) |
| `make place` | synthesis to legal placement in `build/flow` |
| `make flow` | the whole flow to `build/flow/6_final.gds` |
| `make signoff` | the whole flow from a clean checkout, then the full sign-off run |
| `make bench` | sign-off's bench check alone |
| `python3 model/gen_cases.py` | writes the test cases into `tests/cases` |

`THREADS` (1 to 8, default 4) pins the thread count of every OpenROAD step,
so runs repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, and the damaged-floorplan input |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | the OpenROAD and Yosys stages, the kit set-up and the project's checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification, interface, constraints, integration notes, model, testbench and review table |
| `runs/` | the run table and a record of each run that decided something |
