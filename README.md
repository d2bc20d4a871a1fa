# Fisher-RSV

Fisher-RSV is the multisample resolve engine of a console GPU. It walks a compressed 4x multisample colour surface in
8x8-pixel tiles and writes the one-sample surface. Tiles whose pixels hold one fragment each are copied from fragment
plane 0, and every other tile goes to one of six hardened slices, which resolve each multi-fragment pixel with a
coverage-weighted box or, on a luma edge, a programmable 3x3-pixel filter. The top level, `rsv_engine`, is the spine
that reads, classifies, distributes and writes. The slice, `rsv_slice`, holds ten SRAMs and is placed six times.
Both are implemented on ASAP7 with the restricted cell list at 1.45 GHz (690 ps).

![The engine of release 1.2 (run engine-route-10 with its supply ECO stage): six slices in two rows either side of the spine, the fabric pins' M7 runs over the south row, the reserved M7 bands dark](doc/images/rsv_engine_routed.png)

Release 1.1 is the signed-off release of both levels (slice-whole-5 and -6, eco-whole-2, files of commit f8c1c96).
Release 1.2, a power recovery (`runs/power-recovery-1.rst`), is not signed off yet. At commit 1875e09 the slice gives
SIGNOFF PASS in run slice-whole-9, with 15.27 mW of standard-cell power against its goal of 15.85 mW (release 1.1:
18.66 mW). The engine, laid out afresh (run engine-route-10) with release 1.1's supply ECO stage on its routed
database, passes every check of run eco-whole-5 at the same commit but two, which stand in `signoff/pending`: the
standard-cell power goal (21.77 mW against 21.63 mW; release 1.1: 25.45 mW) and the clock arrival of two port
registers, the heads of two scan chains, at the slow corner (37.6 ps from the mean against 34.5 ps). RTL freeze is
at commit 0ab2328; every later RTL change names its reason in the specification (Changes after freeze).

## Releases

Tags are not kept by every copy of the repository, so this table is the record of each release.

| Release | Commit | Change | Signed off by |
|---|---|---|---|
| 1.0 | c1c8543 | both levels, RTL to GDS, with their benches, constraints, flows, hand-off folder and records | slice-whole-4 (c47e76f), engine-whole-4 (30b83f4) |
| 1.1 | f8c1c96 (its files; records and documents follow up to tag `v1.1`) | supply ECO on 1.0's routed engine (M7 straps over the slices where no fabric run lies, M8 bridges from each M7 strap to its M9 strap): static drop from 1.99%/1.87% to 1.56%/1.57%; flat timing reads sign-off's extraction; a slice-bench test of the slot turn | slice-whole-5 and -6, eco-whole-2 (files of f8c1c96) |

`make` builds release 1.2's routed engine (`build/rsv_engine/final.*`); the supply ECO stage reads it and writes
its own database (`build/rsv_engine/grid_eco.*`), which sign-off, the own checks and the hand-off folder read. The
layouts of releases 1.0 and 1.1 come from their commits.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput, reference workload | 2.0 pixels per cycle at 4 taps | 2.075 (one-band frame 1.906); the workload passes in gate simulation on the engine's synthesized and final netlists | eco-whole-5, 1875e09 |
| Standard-cell power, workload (release 1.2's goal) | at most 85% of release 1.1's: 15.85 mW (slice), 21.63 mW (engine's own logic); total no higher than 1.1's | slice 15.27 mW (1.1: 18.66), 70.33 mW in all; engine 21.77 mW (1.1: 25.45), over its goal and listed in `signoff/pending`; 443.7 mW in all with its six slices | slice-whole-9; eco-whole-5, 1875e09 |
| Core clock, setup at SS | 690 ps | slice +14.4 ps; engine +3.9 ps; flat timing +2.7 ps | slice-whole-9; eco-whole-5; flat timing on engine-route-10, 80ddc3b |
| Hold at FF | met | slice +8.6 ps; engine +12.8 ps; flat timing +8.7 ps | slice-whole-9; eco-whole-5; flat timing on engine-route-10, 80ddc3b |
| Register clock slew, port registers against the mean | 60 ps at TT; 5% of the period (34.5 ps) at every corner | engine: clock slew passes; two scan-chain heads 37.6 ps from the mean at SS, over and listed in `signoff/pending`, the other 1,293 port registers within | eco-whole-5, 1875e09 |
| Off-list cells, every level | 0 | slice 0; engine 0; engine flat with its six slices 0 of 753,274 instances | make handoff on engine-route-10, 1875e09 |
| SLVT share, every level | at most 25% | slice 6.1%; engine 8.9%; flat 6.9% of logic cells | census and make handoff on engine-route-10, 1875e09 |
| Slice floorplan | 1.2:1 at 63% | 1.200, 62.8% placed, 65.1% routed; die 17,090 um2 (goal met) | slice-whole-9, 1875e09; level figures |
| Engine floorplan | 1.5:1, two rows of three, channels at most 10 um | 1.500, 9.864 um channels, 7.2 um end margins, spine 69.4 um; 85.2% of the core with the slices, routed; die 143,369 um2 (goal met) | eco-whole-5; level figures of engine-route-10, 80ddc3b |
| M7 kept free for the GPU's buses | a third of the tracks | 34.45% (20 bands of 8 um at 24 um), no engine shape in a band | level figures of engine-route-10, 80ddc3b |
| Scan chains | at most 1,500 flops, inside a partition | slice 8 of 1,202 to 1,203; engine 23 of 1,491 to 1,492 on `clk`, 1 of 233 on `clk_reg`; every chain flushes at gate level | scan flush on engine-route-10, 80ddc3b |
| Static IR drop | slice 1.0%, engine 2.0% (3% shared); release 1.1's goal 1.8% in the engine | slice 0.54%, fed only at the engine's M7 crossings; engine 1.52% on VDD, 1.40% on VSS | slice-whole-9; eco-whole-5, 1875e09 |
| Equivalence, last netlist to RTL | proved | both levels' released netlists proved, in sign-off and by the own check | slice-whole-9; eco-whole-5; make equiv on engine-route-10, 80ddc3b |
| Function against release 1.1 | unchanged | every output equal in every cycle of every locked bench run at both levels, from zeros and from a random start | lockstep check, 87b93e7 |
| Metal-only supply ECO | cells, places, pins, outline, M1 to M5 unchanged | 0 cells added, removed, resized or moved; frozen check passes | eco-whole-5, 1875e09 |
| Bench, mutants | pass; 26 of 30 and 14 of 20 caught | slice 90% and 95% of control mutants; engine 93.3% and 90% | slice-whole-9; eco-whole-5, 1875e09 |
| Coverage | 90% lines and branches | slice 99.8% and 99.0%; engine passes (eco-whole-5; figures in its report) | slice-whole-9; eco-whole-5, 1875e09 |
| DRC | clean | slice: 0 violations on the windows of the default draw and of seed 2; engine: 0 violations on the default draw's 292 windows (seed 2 not finished) | slice-whole-9 and a seed-2 run on its layout; eco-whole-5, 1875e09 |

The figures of the whole runs are in `runs/signoff.csv`, and each run has a record in `runs/`. The SRAMs have a
typical view alone and a stated power, so timing through them and the power and IR figures are estimates. The cell
counts come from the sizing run (`runs/sizing.rst`, commit d2cda69): 37,969 cells a slice at 4 taps, below the
46,000 the requirements estimate, so `TAPS` stays at 4.

The locked limits state 92,000 planned cells for the slice and 58,000 for the engine, twice the requirements'
estimates of 46,000 and 29,000. Both levels are within 1.5 times either figure (38,714 and 66,628 synthesized
cells in slice-whole-9 and the engine's synthesis at commit 1875e09), so the size check passes and no pending row stands for it.

## Release 1.2

Release 1.2 is a power recovery. The breakdown of release 1.1's power (`make power-breakdown-NAME`,
`runs/power-recovery-1.rst`) showed, on the reports of slice-whole-6 and eco-whole-2 (files of commit f8c1c96), that a flop on the
free-running clock costs about 1.8 uW at 1.45 GHz and that the root clock tree, which drives every such flop and every clock gate in every cycle, was the largest group of
standard-cell power at both levels. Release 1.2 therefore:

* gives a load enable, and so a clock gate, to every register that loaded in every cycle with data that was unused
  or unchanged (1,295 such flops in the slice and 3,429 in the engine in slice-whole-6 and eco-whole-2, 150 and 1,051 in the
  synthesis of commits 1ea97cf and f7eee90), with gates of
  the RTL where synthesis keeps the multiplexer of a register behind the core reset, and one gate in front of the
  many small gates of the slice's configuration sets and drain FIFO;
* adds each channel's lanes in pairs in the multiply-accumulate array's align stage (384 flops in place of 768 in the
  synthesis of commit caf782c, bit-exact, same latency);
* holds the return bus still toward the broadcast entries, the classifier's decode and the tile trunk outside their
  own beats;
* takes surplus hold buffers off the read-return inputs in the engine's ECO stage, and keeps the engine's channels
  within 10 um for the wider slice.

The specification names each change (Clock gating and power; Changes after freeze), the review of the plan is cases
24 to 34 of `doc/design_review.rst`, and a lockstep check in CI compares every output of release 1.1's RTL and the
working RTL in every cycle of every locked bench run. The benches and their case folders are locked from this
release on. `make signoff` from a clean checkout rebuilds both levels, runs the supply ECO stage on the new engine,
both whole sign-off runs (slice first, then the ECO's configuration), the own checks and the hand-off folder.

Known limits of 1.2:

* Open at the engine (`signoff/pending`): its standard-cell power is 21.77 mW in eco-whole-5 (commit 1875e09) against the goal of
  21.63 mW. The first layout of the same RTL (engine-route-8, commit f7eee90) read 21.33 mW, so the goal sits within the spread of
  one layout to the next. The root clock tree did not shrink with its sinks (its upper levels grew from 30 buffers in
  eco-whole-2 to 166 in engine-route-8), and holding the return bus still toward the tile trunk and the classifier added buffer switching there; taking
  that isolation out is the next measure (`runs/power-recovery-1.rst`).
* Open at the engine: two scan-chain heads, which sign-off counts as port registers through `scan_in`, now sit
  behind clock gates and are clocked 37.6 ps after the mean at the slow corner in eco-whole-5 (commit 1875e09), against 5% of the period (34.5 ps).
  The scan stitch is to start each chain on a register of the free-running tree.
* The SRAMs' clocks are not gated; their Liberty charges every clock edge, so about 40 mW of each slice's 55 mW of
  macro power in slice-whole-9 (commit 1875e09) would follow their access share.
* DRC is judged on a sample of windows in each run; the default draw and a second seed (seed 2) were run on the slice's
  release layout; the engine's seed-2 run on engine-route-10 (commit 1875e09) was stopped after 57 of its 292 windows, so the engine's
  second draw is not judged.
* Mutant survivors with no test (the benches are locked): the slice's `tile_sop` one (107), which shows only for a
  stream that breaks the framed-stream convention; at the engine, the edge test's `luma_valid` stuck at 1 in slice 2 (90), which makes the pair stage repeat the last pixel's decision in every cycle; we take the scheduler to take it again unchanged, which was not analysed in full, and the known `port_rst_n` (27) and `slot_filled` (110). Slice 17, 25 and 31 are argued equivalent in
  `tb/README.rst`, not proved.
* Flat timing and sign-off differ on the fabric ports: sign-off takes the budget's reference register at its late
  arrival with no reconvergence credit, flat timing by its own rules, and sign-off's extraction reads the M7 runs
  from the pins slower than the flow's own (up to 14 ps on the read-return inputs in engine-route-8, commit f7eee90). Flat timing's
  worst path on engine-route-10 (commit 80ddc3b) is an output, `wr_data[181]`, at +2.7 ps.
* The M7 tracks over `u_slice_3` are all taken by the fabric runs, so its drop is reduced only through M8.
* The slice's timing view reads `pix_ready` 5.16 ps pessimistic against flat timing (make handoff on the files of f8c1c96), with no cause
  found; it was not measured again.
* The slice's banks stand 2.7 um below its north edge in slice-route-4 (commit 1ea97cf), where the macro script means them to be flush; moving them
  would change the slice's layout, so it is left for a later release.
* CI took 100 minutes in the clean-clone run of commit f8c1c96, against the 30 minutes the requirements aim at; the
  lockstep steps add about 20 minutes to the function lane (their runs here at commits 1d1956b to 87b93e7), which runs beside the longer flow lane.

## Own checks

These cover what the sign-off command does not, and each is shown failing on a bad input by its test in `tests/`.

| Check | Entry | Last result |
|---|---|---|
| Equivalence of the released layout netlist with the RTL, function mode (scan held off) | `make equiv-rsv_slice`, `make equiv-rsv_engine` | both released netlists equal (slice-route-4; engine-route-10, 80ddc3b) |
| Lockstep of release 1.1's RTL and the working RTL: every output in every cycle of every locked bench run, from zeros and from a random start | `tests/test_lockstep.sh`, in `make test` | 11 and 12 runs pass from zeros and from seed 1 (87b93e7); the planted faults fail |
| Scan flush through every chain, gate level, the engine with the slices' netlists | `make scan-flush-NAME` | 8 of 8 and 72 of 72 chains (engine-route-10, 80ddc3b) |
| Four-state run from X: every control output known after reset | `make four-state-NAME` | pass at both levels (engine-route-10, 80ddc3b) |
| Flat timing of the engine with its six slices, both modes and corners, on wires extracted as sign-off extracts them | `make flat-timing` | passes: func setup +2.7 ps, hold +8.7 ps; shift setup +162.3 ps; `rdreq_shape[8]` +86.3 ps (engine-route-10, 80ddc3b) |
| Utilization and M7 reservation from the layouts | `make level-figures` | pass, 34.45% of M7 free (engine-route-10, 80ddc3b) |
| Census of every level | `make census-NAME` | pass at both levels, SLVT 6.1% and 8.9% (engine-route-10, 80ddc3b) |
| Floorplan and scan targets | `make check-floorplan` | pass, channels 9.864 um (engine-route-10, 80ddc3b) |
| Routing: unrouted nets, router violations, unlisted negative slack | `scripts/check_route.py`, in `make test` | pass at both levels (engine-route-10, 80ddc3b) |
| Upper mesh: every M8 and M9 strap asked for, nothing in a band | the engine's global-route stage | pass (engine-route-10, 80ddc3b) |
| Supply ECO: no strap within spacing of a signal wire, no bridge within spacing of the other net's M8, nothing in a band, both nets connected | the ECO stage | pass (engine-route-10, 80ddc3b) |

The static drop analysis (`make drop-rsv_engine`) is not a check: sign-off judges the drop. At commit f8c1c96 it
read 1.99% and 1.87% on release 1.0's layout (engine-route-7), sign-off's figures in engine-whole-4, and 1.56% and
1.57% on the ECO's (engine-grid-eco-1), sign-off's figures in eco-whole-2; it was not run on release 1.2's layout.

The power breakdown (`make power-breakdown-NAME`) is not a check either: it splits sign-off's power of a level by
cell class, unit, clock gate and free-running register (`runs/power-recovery-1.rst`).

## Using it

```
make test            # what CI runs: model, benches with coverage and mutants, the flow at full size (slice to GDS,
                     # engine through detailed routing, its ECO stage and release 1.1's supply ECO), early
                     # sign-off, route checks, equivalence, scan flush, four-state runs and the script tests
make signoff         # both levels to GDS with the supply ECO, the sign-off command on the slice and on the ECO's
                     # configuration, the own checks and the hand-off folder (outside CI)
make drop-rsv_engine # static drop of release 1.0's layout and the ECO's
make gds-rsv_slice   # one level's layout; stages rerun only when their inputs' content changes
make place-rsv_engine
```

A CI run of commit 5c439b9 took 51 minutes on this machine's 15 cores, against the 30 minutes the requirements aim
at; the engine's layout is 27 minutes of it. A clean-clone run of commit f8c1c96 with an empty HOME passed its 21
steps in 100 minutes, at low priority beside two whole sign-off runs; it rebuilt release 1.0's routed engine and
the ECO's layout bit for bit (equal `final.def` and `grid_eco.def`).

The build folder `build/` can be a link to a cache folder. The project needs the sign-off command `signoff`, the
installed ASAP7 platform of the OpenROAD flow (`$FLOW_HOME/platforms/asap7`), Python 3 with KLayout's module
(`$PYTHON_EXE`), and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
versions and the step each runs.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the review table, integration notes |
| `rtl/`, `macros/` | the RTL, one module per file; the SRAMs' behavioural models |
| `model/`, `tests/cases/` | the reference model and the cases it generates |
| `tb/` | the engine and slice testbenches |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout stages by level; the cell-list script, census and floorplan check |
| `tools/` | tool commands, synthesis script, make includes and log excerpts |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | the run table and records |
