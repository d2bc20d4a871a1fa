# Fisher-RSV

Fisher-RSV is the multisample resolve engine of a console GPU. It walks a compressed 4x multisample colour surface in
8x8-pixel tiles and writes the one-sample surface. Tiles whose pixels hold one fragment each are copied from fragment
plane 0, and every other tile goes to one of six hardened slices, which resolve each multi-fragment pixel with a
coverage-weighted box or, on a luma edge, a programmable 3x3-pixel filter. The top level, `rsv_engine`, is the spine
that reads, classifies, distributes and writes. The slice, `rsv_slice`, holds ten SRAMs and is placed six times.
Both are implemented on ASAP7 with the restricted cell list at 1.45 GHz (690 ps).

![The engine of release 1.2 (run engine-route-12 with its supply ECO stage, commit 3de9d12): six slices in two rows either side of the spine, the fabric pins' M7 runs over the south row, the reserved M7 bands dark](doc/images/rsv_engine_routed.png)

Release 1.2 is the signed-off release of both levels: SIGNOFF PASS in runs slice-whole-11 and eco-whole-7, on the
files of commit cbc90ae. It is a power recovery (the record *Power recovery of release 1.2*, `runs/power-recovery-1.rst`):
the standard cells draw 15.27 mW in each slice against the goal of 15.85 mW and 20.83 mW in the engine's own logic
against 21.63 mW, both 18.1% below release 1.1's 18.66 and 25.45 mW (slice-whole-6 and eco-whole-2, files of commit
f8c1c96), with the function,
throughput and every other signed-off figure kept. RTL freeze is at commit 0ab2328; every later RTL change names its
reason in the specification (Changes after freeze).

## Releases

Tags are not kept by every copy of the repository, so this table is the record of each release.

| Release | Commit | Change | Signed off by |
|---|---|---|---|
| 1.0 | c1c8543 | both levels, RTL to GDS, with their benches, constraints, flows, hand-off folder and records | slice-whole-4 (c47e76f), engine-whole-4 (30b83f4) |
| 1.1 | f8c1c96 (its files; records and documents follow up to tag `v1.1`) | supply ECO on 1.0's routed engine (M7 straps over the slices where no fabric run lies, M8 bridges from each M7 strap to its M9 strap): static drop from 1.99%/1.87% to 1.56%/1.57%; flat timing reads sign-off's extraction; a slice-bench test of the slot turn | slice-whole-5 and -6, eco-whole-2 (files of f8c1c96) |
| 1.2 | cbc90ae (its files; records and documents follow up to tag `v1.2`) | power recovery: load enables and clock gates on the registers that loaded in every cycle, pair sums in the slice's align stage, the return bus held still toward the broadcast entries, a gate for each lane of the fabric FIFO words, chain heads near the mean arrival; both levels laid out afresh with release 1.1's supply ECO: standard cells 18.66 to 15.27 mW a slice and 25.45 to 20.83 mW in the engine's own logic, 467.6 to 442.8 mW in all | slice-whole-11, eco-whole-7 (files of cbc90ae) |

`make` builds release 1.2's routed engine (`build/rsv_engine/final.*`); the supply ECO stage reads it and writes
its own database (`build/rsv_engine/grid_eco.*`), which sign-off, the own checks and the hand-off folder read. The
layouts of releases 1.0 and 1.1 come from their commits.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput, reference workload | 2.0 pixels per cycle at 4 taps | 2.075 (one-band frame 1.906); the workload passes in gate simulation on the engine's synthesized and final netlists | eco-whole-7, cbc90ae |
| Standard-cell power, workload (release 1.2's goal) | at most 85% of release 1.1's: 15.85 mW (slice), 21.63 mW (engine's own logic); total no higher than 1.1's | slice 15.27 mW (1.1: 18.66), 70.33 mW in all; engine 20.83 mW (1.1: 25.45), 442.8 mW in all with its six slices (1.1: 467.6) | slice-whole-11; eco-whole-7, cbc90ae |
| Core clock, setup at SS | 690 ps | slice +14.4 ps; engine +5.4 ps; flat timing +6.9 ps | slice-whole-11; eco-whole-7, cbc90ae; flat timing on engine-route-12, 3de9d12 |
| Hold at FF | met | slice +8.6 ps; engine +12.9 ps; flat timing +8.7 ps | slice-whole-11; eco-whole-7, cbc90ae; flat timing on engine-route-12, 3de9d12 |
| Register clock slew, port registers against the mean | 60 ps at TT; 5% of the period (34.5 ps) at every corner | slice: 26.7 ps of slew, port registers within 10.4 ps; engine: 29.1 ps of slew, port registers within 21.0 ps, the scan-chain heads included | slice-whole-11; eco-whole-7, cbc90ae |
| Off-list cells, every level | 0 | slice 0; engine 0; engine flat with its six slices 0 of 755,129 instances | make handoff on engine-route-12, cbc90ae |
| SLVT share, every level | at most 25% | slice 6.1%; engine 8.1%; flat 6.7% of logic cells | census and make handoff on engine-route-12, cbc90ae |
| Slice floorplan | 1.2:1 at 63% | 1.200, 62.8% placed, 65.1% routed; die 17,090 um2 (goal met) | slice-whole-11, cbc90ae; level figures |
| Engine floorplan | 1.5:1, two rows of three, channels at most 10 um | 1.500, 9.864 um channels, 7.2 um end margins, spine 69.4 um; 85.4% of the core with the slices, routed; die 143,369 um2 (goal met) | eco-whole-7, cbc90ae; level figures of engine-route-12, 3de9d12 |
| M7 kept free for the GPU's buses | a third of the tracks | 34.45% (20 bands of 8 um at 24 um), no engine shape in a band | level figures of engine-route-12, 3de9d12 |
| Scan chains | at most 1,500 flops, inside a partition | slice 8 of 1,202 to 1,203; engine 23 of 1,491 to 1,492 on `clk`, 1 of 233 on `clk_reg`; every chain flushes at gate level | scan flush on engine-route-12, 3de9d12 |
| Static IR drop | slice 1.0%, engine 2.0% (3% shared); release 1.1's goal 1.8% in the engine | slice 0.54%, fed only at the engine's M7 crossings; engine 1.52% on VDD, 1.41% on VSS | slice-whole-11; eco-whole-7, cbc90ae |
| Equivalence, last netlist to RTL | proved | both levels' released netlists proved, in sign-off and by the own check | slice-whole-11; eco-whole-7, cbc90ae; make equiv on engine-route-12, 3de9d12 |
| Function against release 1.1 | unchanged | every output equal in every cycle of every locked bench run at both levels, from zeros and from a random start | lockstep check: slice 87b93e7 (its RTL unchanged since), engine on the RTL of f887bf8 |
| Metal-only supply ECO | cells, places, pins, outline, M1 to M5 unchanged | 0 cells added, removed, resized or moved; frozen check passes | eco-whole-7, cbc90ae |
| Bench, mutants | pass; 26 of 30 and 14 of 20 caught | slice 90% and 95% of control mutants; engine 93.3% and 90% | slice-whole-11; eco-whole-7, cbc90ae |
| Coverage | 90% lines and branches | slice 99.8% and 99.0%; engine 99.9% and 99.5% | slice-whole-11; eco-whole-7, cbc90ae |
| DRC | clean | slice: 0 violations on the windows of the default draw and of seed 2; engine: 0 violations on the 292 windows of the default draw and of seed 2 | slice-whole-11 and a seed-2 run on its layout (1875e09); eco-whole-7, cbc90ae, and a seed-2 run on engine-route-12 (3de9d12) |

The figures of the whole runs are in `runs/signoff.csv`, and each run has a record in `runs/`. The SRAMs have a
typical view alone and a stated power, so timing through them and the power and IR figures are estimates. The cell
counts come from the sizing run (`runs/sizing.rst`, commit d2cda69): 37,969 cells a slice at 4 taps, below the
46,000 the requirements estimate, so `TAPS` stays at 4.

The locked limits state 92,000 planned cells for the slice and 58,000 for the engine, twice the requirements'
estimates of 46,000 and 29,000. Both levels are within 1.5 times either figure (38,714 and 66,378 synthesized
cells in slice-whole-11 and eco-whole-7, commit cbc90ae), so the size check passes and no pending row stands for it.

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
* holds the return bus still toward the broadcast entries outside their own beats (the same AND toward the
  classifier's decode and the tile trunk added switching there, and was taken out again in commit ca455c5);
* gives each 64-bit lane of a fabric output FIFO word its own clock gate, so that the gated clock stays within the
  lane (commit f887bf8);
* takes surplus hold buffers off the read-return inputs in the engine's ECO stage, keeps the engine's channels
  within 10 um for the wider slice, and starts each of the engine's scan chains on its flop nearest the mean clock
  arrival, since sign-off counts a chain's head among the port registers (commit 9db45b7).

The specification names each change (Clock gating and power; Changes after freeze), the review of the plan is cases
24 to 34 of the design review (`doc/design_review.rst`), and a lockstep check in CI compares every output of release 1.1's RTL and the
working RTL in every cycle of every locked bench run. The benches and their case folders are locked from this
release on. `make signoff` from a clean checkout rebuilds both levels, runs the supply ECO stage on the new engine,
both whole sign-off runs (slice first, then the ECO's configuration), the own checks and the hand-off folder.

Known limits of 1.2:

* The engine's root clock tree did not shrink with its sinks: its upper levels grew from 30 buffers in eco-whole-2 to
  166 in engine-route-8 (commit f7eee90), which we take to be the tree builder balancing the many gated branches
  against the registers left on the root; 6.89 mW of the engine's 20.83 mW is still that tree (engine-route-12,
  commit 3de9d12).
* The SRAMs' clocks are not gated; their Liberty charges every clock edge, so about 40 mW of each slice's 55 mW of
  macro power in slice-whole-11 (commit cbc90ae) would follow their access share.
* DRC is judged on a sample of windows in each run (292 of the engine's 1,457); the default draw and a second seed
  (seed 2) were run on both release layouts, which leaves at least three fifths of the engine's windows unchecked.
* Mutant survivors with no test (the benches are locked): the slice's `tile_sop` one (107), which shows only for a
  stream that breaks the framed-stream convention; at the engine, the edge test's `luma_valid` stuck at 1 in slice 2 (90), which makes the pair stage repeat the last pixel's decision in every cycle; we take the scheduler to take it again unchanged, which was not analysed in full, and the known `port_rst_n` (27) and `slot_filled` (110). Slice 17, 25 and 31 are argued equivalent in
  `tb/README.rst`, not proved.
* Flat timing and sign-off differ on the fabric ports: sign-off takes the budget's reference register at its late
  arrival with no reconvergence credit, flat timing by its own rules, and sign-off's extraction reads the M7 runs
  from the pins slower than the flow's own (up to 14 ps on the read-return inputs in engine-route-8, commit f7eee90). Flat timing's
  worst path on engine-route-12 (commit 3de9d12) is an input, `rdreq_ready` into the walker's port FIFO, at +6.9 ps.
* The flow's port band at the tree stage does not foresee the routed wires of a gated tree: in engine-route-11
  (commit ca455c5) the write port's address lane read +13.1 ps from the mean at the tree stage and +38.9 ps once
  routed. Lane gates (commit f887bf8) cured that case. The flow reports the band (30 ps) at every stage but does not
  stop on it, so a layout must be read before its whole run.
* The M7 tracks over `u_slice_3` are all taken by the fabric runs, so its drop is reduced only through M8.
* The slice's timing view reads `pix_ready` 5.16 ps pessimistic against flat timing (make handoff on the files of f8c1c96), with no cause
  found; it was not measured again.
* The slice's banks stand 2.7 um below its north edge in slice-route-4 (commit 1ea97cf), where the macro script means them to be flush; moving them
  would change the slice's layout, so it is left for a later release.
* CI took 58 minutes in a clean-clone run of commit f72701b here (25 steps passed), against the 30 minutes the
  requirements aim at; the flow lane is the longer one, and the lockstep steps run beside it in the function lane.

## Own checks

These cover what the sign-off command does not, and each is shown failing on a bad input by its test in `tests/`.

| Check | Entry | Last result |
|---|---|---|
| Equivalence of the released layout netlist with the RTL, function mode (scan held off) | `make equiv-rsv_slice`, `make equiv-rsv_engine` | both released netlists equal (slice-route-4; engine-route-12, 3de9d12) |
| Lockstep of release 1.1's RTL and the working RTL: every output in every cycle of every locked bench run, from zeros and from a random start | `tests/test_lockstep.sh`, in `make test` | slice: 11 runs from zeros and from seed 1 (87b93e7, the slice's RTL unchanged since); engine: 12 runs from zeros and from seed 1 (RTL of f887bf8); the planted faults fail |
| Scan flush through every chain, gate level, the engine with the slices' netlists | `make scan-flush-NAME` | 8 of 8 and 72 of 72 chains (engine-route-12, 3de9d12) |
| Four-state run from X: every control output known after reset | `make four-state-NAME` | pass at both levels (engine-route-12, 3de9d12) |
| Flat timing of the engine with its six slices, both modes and corners, on wires extracted as sign-off extracts them | `make flat-timing` | passes: func setup +6.9 ps, hold +8.7 ps; shift setup +278.3 ps; `rdreq_shape[8]` +82.9 ps (engine-route-12, 3de9d12) |
| Utilization and M7 reservation from the layouts | `make level-figures` | pass, 34.45% of M7 free (engine-route-12, 3de9d12) |
| Census of every level | `make census-NAME` | pass at both levels, SLVT 6.1% and 8.1% (engine-route-12, 3de9d12) |
| Floorplan and scan targets | `make check-floorplan` | pass, channels 9.864 um (engine-route-12, 3de9d12) |
| Routing: unrouted nets, router violations, unlisted negative slack | `scripts/check_route.py`, in `make test` | pass at both levels (engine-route-12, 3de9d12) |
| Upper mesh: every M8 and M9 strap asked for, nothing in a band | the engine's global-route stage | pass (engine-route-12, 3de9d12) |
| Supply ECO: no strap within spacing of a signal wire, no bridge within spacing of the other net's M8, nothing in a band, both nets connected | the ECO stage | pass (engine-route-12, 3de9d12) |

The static drop analysis (`make drop-rsv_engine`) is not a check: sign-off judges the drop. At commit f8c1c96 it
read 1.99% and 1.87% on release 1.0's layout (engine-route-7), sign-off's figures in engine-whole-4, and 1.56% and
1.57% on the ECO's (engine-grid-eco-1), sign-off's figures in eco-whole-2; it was not run on release 1.2's layout.

The power breakdown (`make power-breakdown-NAME`) is not a check either: it splits sign-off's power of a level by
cell class, unit, clock gate and free-running register (the record *Power recovery of release 1.2*, `runs/power-recovery-1.rst`).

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
the ECO's layout bit for bit (equal `final.def` and `grid_eco.def`). Clean-clone runs of commit f72701b (58 minutes)
and of commit cbc90ae (at low priority beside two whole sign-off runs) passed all 25 steps.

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
