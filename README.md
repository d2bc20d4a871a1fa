# Fisher-RSV

Fisher-RSV is the multisample resolve engine of a console GPU. It walks a compressed 4x multisample colour surface in
8x8-pixel tiles and writes the one-sample surface. Tiles whose pixels hold one fragment each are copied from fragment
plane 0, and every other tile goes to one of six hardened slices, which resolve each multi-fragment pixel with a
coverage-weighted box or, on a luma edge, a programmable 3x3-pixel filter. The top level, `rsv_engine`, is the spine
that reads, classifies, distributes and writes. The slice, `rsv_slice`, holds ten SRAMs and is placed six times.
Both are implemented on ASAP7 with the restricted cell list at 1.45 GHz (690 ps).

![The released engine (run engine-grid-eco-1): six slices in two rows either side of the spine, the fabric pins' M7 runs over the south row, the reserved M7 bands dark](doc/images/rsv_engine_routed.png)

Both levels are signed off at release 1.1. The slice gives SIGNOFF PASS in runs slice-whole-5 and slice-whole-6 (a
repeat on the same files, which the engine's run reads), and the engine, as
release 1.0's routed layout with the supply ECO of release 1.1 (run engine-grid-eco-1), in run eco-whole-2 of the
ECO's own configuration (`signoff/rsv_engine_eco.toml`: the engine's checks and locked limits, a `[frozen]` table
for a metal-only change and a static drop goal of 1.8% on each rail). All three ran on the files of commit f8c1c96;
slice-whole-5 started at commit 6ea62e3, whose sign-off inputs are the same. RTL freeze is at commit 0ab2328; the one
later RTL change (commit b56f2f0, the fabric ports' FIFO) names its reason in the specification. `signoff/pending`
is empty.

## Releases

Tags are not kept by every copy of the repository, so this table is the record of each release.

| Release | Commit | Change | Signed off by |
|---|---|---|---|
| 1.0 | c1c8543 | both levels, RTL to GDS, with their benches, constraints, flows, hand-off folder and records | slice-whole-4 (c47e76f), engine-whole-4 (30b83f4) |
| 1.1 | f8c1c96 (its files; records and documents follow up to tag `v1.1`) | supply ECO on 1.0's routed engine (M7 straps over the slices where no fabric run lies, M8 bridges from each M7 strap to its M9 strap): static drop from 1.99%/1.87% to 1.56%/1.57%; flat timing reads sign-off's extraction; a slice-bench test of the slot turn | slice-whole-5 and -6, eco-whole-2 (files of f8c1c96) |

`make` still rebuilds release 1.0's routed engine bit for bit (`build/rsv_engine/final.*`); the ECO stage reads it
and writes its own database (`build/rsv_engine/grid_eco.*`), which sign-off, the own checks and the hand-off folder
read.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput, reference workload | 2.0 pixels per cycle at 4 taps | 2.075 (one-band frame 1.906); the workload passes in gate simulation on the engine's synthesized and final netlists | eco-whole-2, f8c1c96 |
| Core clock, setup at SS | 690 ps | slice +14.9 ps; engine +17.4 ps; flat timing +0.5 ps | slice-whole-5; eco-whole-2; flat timing on engine-grid-eco-1, f8c1c96 |
| Hold at FF | met | slice +8.9 ps; engine +8.2 ps; flat timing +7.0 ps | slice-whole-5; eco-whole-2; flat timing on engine-grid-eco-1, f8c1c96 |
| Register clock slew, port registers against the mean | 60 ps at TT; 5% of the period (34.5 ps) at every corner | engine 35.8 ps; 28.7 ps at SS, 21.6 at TT, 19.3 at FF | eco-whole-2, f8c1c96 |
| Off-list cells, every level | 0 | slice 0; engine 0; engine flat with its six slices 0 of 755,369 instances | make handoff on engine-grid-eco-1, f8c1c96 |
| SLVT share, every level | at most 25% | slice 6.6%; engine 10.3%; flat 7.6% of logic cells | make handoff on engine-grid-eco-1, f8c1c96 |
| Slice floorplan | 1.2:1 at 63% | 1.200, 63.0% placed, 65.4% routed | slice-whole-5, f8c1c96 |
| Engine floorplan | 1.5:1, two rows of three, channels at most 10 um | 1.500, 9.9 um channels, 7.2 um end margins, spine 69.4 um; 85.5% of the core with the slices, routed; die 142,852 um2 (goal met) | eco-whole-2; level figures of engine-grid-eco-1, f8c1c96 |
| M7 kept free for the GPU's buses | a third of the tracks | 34.3% (20 bands of 8 um at 24 um), no engine shape in a band | level figures of engine-grid-eco-1, f8c1c96 |
| Scan chains | at most 1,500 flops, inside a partition | slice 8 of 1,250; engine 23 of 1,491 to 1,492 on `clk`, 1 of 233 on `clk_reg`; every chain flushes at gate level | scan flush on engine-grid-eco-1, f8c1c96 |
| Static IR drop | slice 1.0%, engine 2.0% (3% shared); release 1.1's goal 1.8% in the engine | slice 0.55%, fed only at the engine's M7 crossings; engine 1.56% on VDD, 1.57% on VSS (release 1.0: 1.99% and 1.87%) | slice-whole-5; eco-whole-2, f8c1c96 |
| Power, workload | (reported) | slice 73.7 mW, 55.0 of it the SRAMs' stated figure; engine 467.6 mW, 73.7 mW of it in each slice | slice-whole-5; eco-whole-2, f8c1c96 |
| Equivalence, last netlist to RTL | proved | both levels' released netlists proved, in sign-off and by the own check | slice-whole-5; eco-whole-2; make equiv on engine-grid-eco-1, f8c1c96 |
| Metal-only ECO | cells, places, pins, outline, M1 to M5 unchanged | 0 cells added, removed, resized or moved; 2 nets changed (VDD, VSS); frozen check passes | eco-whole-2, f8c1c96 |
| Bench, mutants | pass; 26 of 30 and 14 of 20 caught | slice 90% and 100% of control mutants; engine 96.7% and 90% | slice-whole-5; eco-whole-2, f8c1c96 |
| Coverage | 90% lines and branches | slice 99.7% and 99.6%; engine 99.9% and 99.7% | slice-whole-5; eco-whole-2, f8c1c96 |
| DRC | clean | 0 violations on the 292 windows (of 1,457 at the engine) that the default seed draws, at both levels | slice-whole-5; eco-whole-2, f8c1c96 |

The figures of the whole runs are in `runs/signoff.csv`, and each run has a record in `runs/`. The SRAMs have a
typical view alone and a stated power, so timing through them and the power and IR figures are estimates. The cell
counts come from the sizing run (`runs/sizing.rst`, commit d2cda69): 37,969 cells a slice at 4 taps, below the
46,000 the requirements estimate, so `TAPS` stays at 4.

The locked limits state 92,000 planned cells for the slice and 58,000 for the engine, twice the requirements'
estimates of 46,000 and 29,000. Both levels are within 1.5 times either figure (37,822 and 66,945 synthesized
cells in slice-whole-5 and eco-whole-2), so the size check passes and no pending row stands for it.

## Release 1.1

Release 1.1 keeps release 1.0's design and adds the supply ECO (`flow/rsv_engine/grid_eco.tcl`, run
`runs/engine-grid-eco-1.rst`). `make signoff` from a clean checkout rebuilds release 1.0's layouts, runs the ECO
stage, both whole sign-off runs (slice first, then the ECO's configuration), the own checks and the hand-off folder,
which is taken from the ECO's layout. Besides the ECO it brings:

* flat timing that reads both levels' wires as sign-off extracts them (OpenROAD's extraction of the released DEF
  files) and every arc by its Liberty table alone; on release 1.0's layout (engine-route-7) the check of commit
  7f02878 reads the splitter path at +17.6 ps against sign-off's +17.9 ps (engine-whole-4), where the released
  check read +2.4 ps (`runs/engine-grid-eco-1.rst`);
* a drop analysis of our own (`make drop-rsv_engine`), which reads sign-off's figures on release 1.0's layout;
* the slot-turn bound in the specification and a slice-bench run that checks it (`tb/README.rst`).

Known limits of 1.1:

* DRC is judged on a sample of windows in each run: 292 of the engine's 1,457 with the default seed. A second draw
  (seed 7) passed on release 1.0's layout; on the ECO's only the default draw was run.
* The engine's mutant draw keeps two survivors with no engine test: `port_rst_n` in `port_reset_seen_n`, and the
  fill's `slot_filled`, which the slice bench's `turn` run now catches but no engine run reaches (`tb/README.rst`).
  Slice 17, 24 and 29 and the engine's centre-bank and corner-flag mutants are argued equivalent there, not proved.
* Flat timing passes setup by 0.5 ps (engine-grid-eco-1, f8c1c96), on the walker's read pointer to `rdreq_shape[8]`,
  an output whose budget counts from a reference register's clock. Sign-off reads the same path at +41.2 ps
  (engine-whole-4, 30b83f4; path reproduced by hand on engine-route-7) because its timer takes the
  reference's late arrival for the setup check (549.1 ps against an early 475.4 ps and a mean of 512.3 ps); from the
  mean it would read +4.2 ps. Sign-off passes either way, so no pending row can stand for it; flat timing is the
  check we hold this path to.
* The M7 tracks over `u_slice_3` are all taken by the fabric runs, so its drop (the worst on both rails) is reduced
  only through M8; moving fabric pins would be a pin change.
* The slice's timing view reads `pix_ready` 5.16 ps pessimistic against flat timing (make handoff on the files of
  f8c1c96), with no cause found.
* CI took 100 minutes in a clean-clone run of commit f8c1c96 beside two whole sign-off runs, against the 30 minutes
  the requirements aim at.

## Own checks

These cover what the sign-off command does not, and each is shown failing on a bad input by its test in `tests/`.

| Check | Entry | Last result |
|---|---|---|
| Equivalence of the released layout netlist with the RTL, function mode (scan held off) | `make equiv-rsv_slice`, `make equiv-rsv_engine` | both released netlists equal (engine-grid-eco-1, f8c1c96) |
| Scan flush through every chain, gate level, the engine with the slices' netlists | `make scan-flush-NAME` | 8 of 8 and 72 of 72 chains (engine-grid-eco-1, f8c1c96) |
| Four-state run from X: every control output known after reset | `make four-state-NAME` | pass at both levels (engine-grid-eco-1, f8c1c96) |
| Flat timing of the engine with its six slices, both modes and corners, on wires extracted as sign-off extracts them | `make flat-timing` | passes: func setup +0.5 ps, hold +7.0 ps; shift setup +169.4 ps (engine-grid-eco-1, f8c1c96) |
| Utilization and M7 reservation from the layouts | `make level-figures` | pass, 34.3% of M7 free (engine-grid-eco-1, f8c1c96) |
| Census of every level | `make census-NAME` | pass at both levels (released layouts, f8c1c96) |
| Floorplan and scan targets | `make check-floorplan` | pass (engine-route-7, f03b531; CI, 5c439b9) |
| Routing: unrouted nets, router violations, unlisted negative slack | `scripts/check_route.py`, in `make test` | pass at both levels (engine-grid-eco-1, f8c1c96) |
| Upper mesh: every M8 and M9 strap asked for, nothing in a band | the engine's global-route stage | pass (engine-route-7, f03b531) |
| Supply ECO: no strap within spacing of a signal wire, no bridge within spacing of the other net's M8, nothing in a band, both nets connected | the ECO stage | pass (engine-grid-eco-1, f8c1c96) |

The static drop analysis (`make drop-rsv_engine`) is not a check: sign-off judges the drop. At commit f8c1c96 it
reads 1.99% and 1.87% on release 1.0's layout (engine-route-7), sign-off's figures in engine-whole-4, and 1.56% and
1.57% on the ECO's (engine-grid-eco-1), sign-off's figures in eco-whole-2.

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
