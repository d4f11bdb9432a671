# Murre-TFP

Murre-TFP is the track-finding processor of a proton CT telescope readout
chip. It takes 128-strip hit segments from the link receiver, masks dead
strips, finds clusters, holds them for up to 64 frames in eight
256x64 SRAMs, pairs x, u and v clusters into space points, and builds,
matches and resolves entry and exit tracks into 64-bit records. It is one
flat block, `murre_tfp`, on IHP SG13G2 at 117.5 MHz, with ten SRAM macros
inside an L-shaped outline. Software reaches it over AXI4-Lite.

![layout of run R29](runs/r29_final.png)

**Release 1.2 is in progress; release 1.1 is the signed-off release.**
Release 1.2 rebuilds the clock trees for the routed wire and recovers the
power and margin that release 1.1's post-route clock trim cost. Run R41,
`make signoff THREADS=8` from a clean checkout of commit 4cd6bbc with an
empty build folder, reached the end of its views in 1 h 52 min and ended
in 2 h 29 min. `signoff run --record` on its database ended `SIGNOFF PASS
murre_tfp: 30 passed; not applicable: frozen, rebuilt, levels, record`
(clock trees 12.434 mW against the goal of 12.5, total power 46.684 mW),
and `runs/signoff.csv` holds its figures since commit 7977851. A plain
`signoff run` on the same database from 7977851 ended `SIGNOFF PASS
murre_tfp: 31 passed; not applicable: frozen, rebuilt, levels`. The
targets check of `make checks` misses one aim, the tree stage's model
error at the slow corner (0.137 ns against 0.1), which
`signoff/pending` lists; so `make signoff` still exits 1. `--release` has
not been run for release 1.2 and there is no tag `v1.2` (see What is
closed and what is open and `runs/r41_clean_signoff.rst`). Every figure
in the table below is release 1.1's, from run R29; release 1.2's figures
are under What is closed and what is open.

Release 1.1's closing run R29, `make signoff THREADS=8` from a clean
checkout of commit 9a14be5 with an empty build folder, built the block
from synthesis to GDS and views in 3 h 11 min. On R29's database,
`signoff run --record` wrote release 1.1's figures into
`runs/signoff.csv`, and `signoff run --release` at commit e858859 ended
`SIGNOFF PASS murre_tfp: 30 passed; not applicable: frozen, rebuilt,
levels, faults`. The run record is `runs/r29_release_1_1.rst`. Release
1.1 is commit 6de47dd (tag `v1.1`) and stays reproducible from it;
release 1.0 was commit 868f754 (tag `v1.0`, run R24). The flow of
release 1.2 changes the tree stage and every stage after it, so R29's
database is not rebuilt by the current commit.

Release 1.1 differs from 1.0 in the items of the review table's release
1.0 rows. Release 1.2 differs from 1.1 in the rows RR-10 to RR-12: the
tree built on wire measured on R29's routed clock nets, with a rule of
twice the width and spacing on every clock net above the leaves; the
model error of the tree stage measured at every register; and the flow's
fast parasitics scaled once.

The RTL is frozen at commit 7d70629; later RTL changes need a reason from
a report, a review or a failing test. The outline is the L with corners
(0, 0), (1337.76, 0), (1337.76, 737.1), (2229.6, 737.1), (2229.6, 1640.52)
and (0, 1640.52) µm, a bounding box of 2229.6 x 1640.52 µm and
3,000,328 µm² of area. The corners are committed in
`flow/murre_tfp.outline`, the floorplan is drawn from them, and the
floorplan check requires exactly that polygon.

## Targets and results

Every row is from run R29. "Sign-off" is the `--record` run on its
database, whose checks the `--release` run repeated; `make checks` and
`make reports` ran on the same database.

| Target | Goal | Result | Source |
|---|---|---|---|
| Core clock, setup at every corner, both modes | 8.51 ns (117.5 MHz), no violation | pass: func WNS +0.156 ns slow, +2.207 typ, +2.832 fast; shift +23.086 slow, +23.664 typ, +24.016 fast; TNS 0 everywhere | sign-off |
| Hold, both modes, every corner | no violation | pass: worst +0.022 ns (fast corner; slow +0.171, typ +0.073); TNS 0 | sign-off |
| AXI clock | 17.02 ns, clk / 2 | timed with clk as related clocks, passes | sign-off |
| Arrival budget between the clock ports | published | 0.15 ns either way, timed as 0.41 ns setup and 0.20 ns hold uncertainty; worst crossing +0.323 ns setup (slow, `axi_aclk` to `clk`), +0.047 ns hold (fast, `clk` to `axi_aclk`) | sign-off, `make reports` |
| `scan_en` in shift, tester's 10 ns | no violation | setup +29.365 ns slow, hold +0.657 ns fast (worst of the corners) | `make reports` |
| Port skew that shift tolerates | published | ±20 ns; the lockup latch crossing has 23.086 ns for `clk` early and 25.336 ns for `clk` late (worst corners) | `make reports` |
| Clock port skew | at most 0.5 ns in func | func 0.075 ns at slow (`clk`, `u_hit.hit_ready`), `axi_aclk` 0.005 ns; shift 0.240 ns against its 1.5 ns | sign-off |
| Clock pin slew at typical | at most 150 ps | 108.8 ps, 0 of 5,552 pins over | sign-off |
| Clock trees balanced at the registers | within 100 ps | +11 ps slow, +11 ps fast | `make checks` (targets) |
| clk insertion at the registers | reported | slow 2.681 to 3.015 ns (mean 2.774); typ 1.649 to 1.879 (mean 1.731); fast 1.084 to 1.246 (mean 1.151) | `make reports` |
| clk spread at the registers, slow | at most 0.4 ns (Specification, Clock trees) | 0.334 ns; fast 0.162 ns | `make checks` (targets) |
| SRAM clock ahead of its registers | 0.5 to 1 ns | mask memories 0.756 to 0.837 ns; station 0: 0.726 to 0.817 ns; station 1: 0.661 to 0.709 ns; station 2: 0.833 to 0.889 ns; station 3: 0.813 to 0.871 ns | `make checks` (targets) |
| clk insertion at the latest register, slow (release 1.2) | at most 2.3 ns | 3.015 ns, missed | `make checks` (targets) |
| Clock cells added after detailed route (release 1.2) | at most 100 | 1,620, missed: 1,606 trim buffers, 3 memory tap buffers and 3 `axi_aclk` delay buffers of the three ECO rounds, and 8 clock slew buffers of the last ECO stage | `make checks` (targets) |
| Model error, tree stage against extraction at each register (release 1.2) | within 0.1 ns at slow and fast | worst 0.568 ns slow, 0.145 ns fast (mean 0.334 and 0.039 ns), missed | `make checks` (targets) |
| Global route overflow | 0 | 0 | flow |
| DRC | clean, no waiver | 0 markers, 862 rules (density not checked by the deck; SRAMs black boxes) | sign-off |
| LVS | clean, no waiver | pass: 168,038 instances, 71,957 nets, 346 ports compared (SRAMs black boxes) | sign-off |
| Antenna | no net over the rule | none | sign-off |
| Slew, capacitance, fanout, port buffers | within Liberty limits, a buffer at every switching port | 0 pins over at every corner in both modes | sign-off |
| Every shape inside the outline, supply pins on TopMetal1 | nothing beyond the L | 34 of 34 drawn layers inside; VDD and VSS on TopMetal1 only | `make checks` |
| Static IR drop, sustained workload | within 3% | 0.098% (1.18 mV, VSS; VDD 0.095%), fed at the chip's TopMetal2 crossings every 100 µm; 0.109% at 200 µm, 0.134% at 400 µm | sign-off; pitches from `make reports` |
| Power, sustained workload (bounds of release 1.2) | at most 47.0 mW, clock trees at most 12.5 mW | 49.9 mW (SRAMs 15.0, clock trees 15.7, registers 15.2, logic 4.0), missed | sign-off goals |
| Equivalence with the synthesized netlist | proved | pass | sign-off |
| Final netlist against the RTL, by register name | proved | pass, 6 of 6 items | sign-off |
| Gate-level bench, synthesized and final netlists | pass | pass | sign-off |
| Scan flush, 16 chains | every bit after the chain's length | pass: 5,551 flops and one lockup latch, 346 or 347 a chain, shifted with `clk` in phase, 20 ns early and 20 ns late | `make checks` |
| No control output unknown after reset (Icarus, four-state) | none | none | `make checks` |
| Withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist | absent in the netlists and GDS | absent | `make checks` |
| Segment 47 to first record, four protons | at most 48 cycles, equal to the model | 37 (model 37) | sign-off bench |
| Store read, address register to matcher operand | the model's 3 cycles | 3 on every measured read of all twelve runs | `tests/test_read_latency.sh`, RTL only, in CI |
| Back-end cycles per four-proton frame | at most 48 | 44 | sign-off bench |
| Lost frames, sustained workload | 0 | 0 | sign-off bench |
| Line and branch coverage | 90% | 100% and 100%, no exclusion | sign-off; in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control | sign-off; in CI |
| Cells of the synthesized netlist, buffers and ties aside | about 31,000, ceiling 62,000 | 52,880 logic cells, 5,551 registers (57,126 cells in sign-off's count) | sign-off size |
| Starting utilization of the L | 53% | 52.9% | `make checks` (targets) |
| Placed cells over the L | cell area at most 958,241 µm² (release 1.2) | 60.1% with the SRAMs (958,241 µm² of cells, 71,395 cells) | sign-off goals |
| Die width and height | at most 2229.6 x 1640.52 µm | 2229.6 x 1640.52 µm | sign-off goals |

The rows marked release 1.2 are that release's aims, measured on R29's
database by the release 1.2 checks. The targets check compares each
register's clock arrival after extraction with the arrival that the tree
stage wrote into `build/flow/reports/cts_arrivals.txt`, estimated from
placement at the slow and fast corners, and counts the clock buffers,
inverters and delay cells of the final database that the detailed-route
database does not hold. For a database whose tree stage wrote no arrivals,
as R29's, `scripts/tree_arrivals.tcl` writes them from `4_cts.odb` in the
same way. It runs in openroad with the flow's environment, and `TREE_ODB`
and `TREE_ARRIVALS` name the two files. Power, clock tree power and cell
area are goals of the sign-off configuration. With the release 1.2 checks,
`make test-checks` gave 35 right and 1 wrong on R29. The wrong case is the
targets check on R29's own database, which misses the aims above, and each
damaged case of the three new aims failed for its fault.

The hand-off views (`make views`, listed in the integration notes) are read
back by `make check_views`, which times the netlist with the hand-off SDC
and the slow SPEF against the sign-off run. On R29 against the `--record`
run every slack kind agreed to the picosecond (setup 0.1558 ns, inputs
1.1015, outputs 1.3860; hold 0.1706, inputs 0.3408, outputs 0.3678 ns).
`make test-checks` gave 29 right and 0 wrong and `make test-views`
13 right and 0 wrong on R29, and `make check_views` passed against the
`--release` run too.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases,
the RTL (frozen at 7d70629), the testbench (locked, equal to the
specification's copy: `signoff lock` passes), the constraints for `func`
and `shift`, the whole flow from synthesis to GDS with the hand-off views,
reports and the project's own checks under make. Release 1.1's database
(R29) passes every check of the sign-off tool with the release bars. The
nine findings of the release 1.0 reading (RR-1 to RR-9) are closed by the
tests and runs named in the review table. The reset assertion bench
(`tests/murre_tfp_reset_tb.sv`, the sign-off configuration's extra bench)
judges the outputs between a reset's fall and the second `axi_aclk` edge,
which the locked bench leaves out, and sign-off's faults check requires it
to fail on a reset synchronizer whose assertion is inverted.

Landed for release 1.2 (runs R30 to R36 and R35g, `runs/r30_clock_tree_on_routed_wire.rst`; R37 and R38, `runs/r37_release_1_2.rst`; R39 and R40, `runs/r39_eco_delay_removal.rst`; R41, `runs/r41_clean_signoff.rst`):

- The clock wire measured on R29's 2,975 routed clock nets
  (`scripts/clock_wire_rc.py`, `flow/clock_wire.tcl`): 0.44 ohm per µm on
  every layer from Metal2 to Metal5, 0.183 fF per µm at the slow corner and
  0.144 at the fast one, and 20 ohm a via, against the platform's 2.49 ohm
  and 0.145 fF. The tree stage builds, balances and repairs the trees on it,
  with a buffer every 500 µm, roots over the fanout limit split, taps near
  their loads, memory leads held in 0.6 to 0.9 ns, and the rule
  `clock_trunk` (twice the width and spacing) on every clock net of 50 µm
  or more above the leaves. Global route estimates with the fitted layers and vias.
- Every register's arrival at the tree stage is written, global route
  reports its model error, and the targets check judges the extracted
  model error, the `clk` insertion at the latest register and the clock
  cells added after detailed route. Total power, clock tree power and cell
  area are goals of the sign-off configuration. Each new aim failed once on
  a damaged case (`make test-checks`, 35 right and 1 wrong on R29, the
  wrong one being R29 itself against the new aims).
- The flow's fast SPEF is scaled once: on R31's extraction net `*1` reads
  0.4418 fF typical, 0.4948 fF slow and 0.3888 fF fast, 0.88 of the
  extraction as in the views.
- The ECO step that moved channel registers onto a leaf of their channel,
  which moved none in any round of R29, is removed. Clock trim stays as a
  last resort, from 0.38 ns ahead of the latest register.
- The tree table and picture (`flow/clock_tree.py`) after the tree stage
  and the final stage.
- The ECO rounds take out the flow's own delay buffer ahead of registers
  that are alone at the latest arrival (`clk_trim_*` feeding only
  buffers, when the registers below it lead all others by 0.02 ns or more),
  before they plan the trim (R39, R41). Without it (R37, f0f5ce4) the
  rounds added 182 trim buffers and the clock trees took 12.624 mW.

Open for release 1.2:

- R41 (4cd6bbc, clean `make signoff`, record `runs/r41_clean_signoff.rst`)
  gave R39's figures (`runs/r39_eco_delay_removal.rst`) at every stage after placement. Its sign-off run
  inside `make signoff` failed only on `record`, because
  `runs/signoff.csv` then held release 1.1's power (49.949 mW); the
  `--record` run on its database (from 83b7e5b, which changes no flow
  input) ended SIGNOFF PASS with 30 checks passed, `faults` among them,
  and commit 7977851 holds its figures; a plain `signoff run` from
  7977851 on the same database then passed 31 checks, `record` among
  them. Still to do: `--release`, the
  integration notes' tables, the table above, and tag `v1.2`.
- The release 1.2 aims on R41's final database, by `scripts/targets.py`
  as `make check_targets` runs it:
  - met: 73 clock cells added after detailed route (at most 100); `clk`
    latest 2.189 ns at slow (earliest 1.811, mean 1.939), spread 0.378 ns;
    trees apart +0.012 ns slow and +0.013 ns fast; SRAM leads 0.651 to
    0.940 ns (mask) and 0.601 to 0.821 ns (stations); model error at fast
    0.087 ns; clock fanout 8 at most;
  - missed, listed in `signoff/pending`: model error at slow, worst
    0.137 ns at `u_hit.seg_data[97]` against 0.1 (474 of 5,552 registers
    over).
  - sign-off goals: clock trees 12.434 mW (at most 12.5; R29 15.7), total
    power 46.684 mW (at most 47.0; R29 49.9), cell area 939,371 µm² (at
    most 958,241); setup +0.146 ns, hold +0.014 ns at fast.
- The model error has had five attempts (R31, R37, R38, R40, R39; run
  records). The best is R39's 0.137 ns on R37's tree, which R41 repeats; R40, the rule also
  on leaves of 500 µm or more, read 0.184 ns slow and 0.116 ns fast.
  The cause: the estimator gives every clock net one wire, while the routed rule nets have a fifth less capacitance and, vias
  counted, half the resistance per µm of the long leaves. R38 built the
  tree on the rule nets' wire (`scripts/clock_wire_rc.py --tree-rule`):
  the rule nets then matched, but a 1,461 µm leaf without the rule read
  0.098 ns more wire delay, and the worst error rose to 0.222 ns. Main's
  `flow/clock_wire.tcl` stays the fit on R29.
- The flow's fast SPEF equals the views' on all 69,741 nets of R37 and is
  0.88 of the extraction (`scripts/spef_compare.py`, run record).
- The ECO antenna stages reroute every rule net whole and took 71 min
  of R37's 5 h 10 min.

Runs at a pinned thread count repeat. R28, a clean `make signoff` of
1c36753 on an earlier machine, repeated R24's clock tree and global route and
the first ECO round of R25 pass c to the last digit, and the placed
databases of R34 and R35 are byte for byte R29's.

Noticed and left:

- Routing the trunks ahead of the other nets is not a flow step; both
  routers take all nets in one pass.
- The flow's extraction gives the rule's wider wire the default resistance
  per µm, and a fifth less capacitance (R31).
- The global route's estimate reads the clock 0.11 ns later than the
  extraction on average (R31), so the model error at global route
  overstates the final one.
- The fast corner uses the SRAM timing characterized at −55 °C in place
  of −40 °C, so fast-corner figures of the SRAM paths are estimates. The
  worst fast hold into an SRAM is +0.279 ns and out of one +1.353 ns
  (integration notes, R29).
- The plan lets no scan chain mix the two clocks. Chain 0 does, once,
  through the lockup latch, since the 108 `axi_aclk` flops are too few for
  a chain of their own within 10% of the mean length.
- The split of the 3% drop per rail between the block (0.5%) and the chip
  (2.5%) is the project's choice; sign-off judges the block against the
  whole 3% at the 100 µm pitch only.
- The flow's own final report times `scan_en` and `test_mode` with the
  shift window against `clk`; sign-off's `func` mode holds both at 0. The
  pin table gives their func budget, which sign-off never times.
- The abstract carries gate and diffusion areas but no partial metal area.
- Sign-off's DRC deck does not check density, and the SRAMs are black
  boxes in DRC and LVS.

CI (`.ci/run`, empty home folder) passed 12 of 12 steps at 109d5cb in
728 s, in a fresh clone, on the machine of R41 (83b7e5b: 12 of 12 in 564 s) (539fe9f took 1,140 s on an
earlier one).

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant, coverage and faults checks (the faults check plants an inverted reset synchronizer assertion, which the reset bench must catch), the reset assertion bench, the model's tests, the store read latency check (and its damaged RTL copy, which must fail), the SPEF comparison on small cases (a fast file scaled twice must fail), the flow through legal placement, `signoff run --early` on the placed database, and the floorplan check (also on two damaged copies, one with the notch corner moved by a site, which must fail) |
| `make place` | synthesis to legal placement in `build/flow` |
| `make flow` | the whole flow to `build/flow/6_final.gds` and the hand-off views in `build/flow/views` |
| `make signoff` | the whole flow from a clean checkout, the views, `signoff run` in full, the project's own checks and the reports |
| `make checks` | the project's own checks on the final design: scan flush with the chain and lockup latch rules, four-state reset, withdrawn SRAM, outline and clock targets, every shape inside the outline, and the views against the last sign-off run |
| `make reports` | timing by mode and corner with the five worst paths, the worst `scan_en`, clock crossing and SRAM hold paths, and the static drop of each supply at the chip strap pitches of 100, 200 and 400 µm, into `build/flow/reports/signoff` |
| `make test-checks`, `make test-views` | each own check on the final design and on damaged copies, which must fail |
| `make bench` | sign-off's bench check alone |
| `tests/test_read_latency.sh` | the bench on the RTL with the store read latency checker bound in, and on a copy with one more read stage, which must fail |
| `tests/test_reset_bench.sh` | the reset assertion bench `tests/murre_tfp_reset_tb.sv` (the sign-off configuration's extra bench) on the RTL: outputs between a reset's fall and the second `axi_aclk` edge |
| `python3 scripts/spef_compare.py A.spef B.spef --ratio R` | each net's total capacitance in two SPEF files by net name; fails when the files hold different nets or a net is not R times its first value (used to show that the flow's fast SPEF equals the views') |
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
| `tests/` | generated cases, hand-written inputs of the own checks, the reset assertion bench, and the scripts that damage inputs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | the OpenROAD and Yosys stages, the kit set-up and the project's checks |
| `signoff/` | sign-off configuration, locked limits, the feed points and the pending list |
| `doc/` | the specification, interface, constraints, integration notes, model, testbench and review table |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, the recorded sign-off figures |
