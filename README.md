# Fisher-RSV

Fisher-RSV is the multisample resolve engine of a console GPU. It walks a compressed 4x multisample colour surface in
8x8-pixel tiles and writes the one-sample surface. A tile whose pixels each hold one fragment (masks 0x00, 0x55, 0xAA
and 0xFF) is copied, each pixel from the plane of its fragment, and every other tile goes to one of six hardened
slices, which resolve each multi-fragment pixel with a coverage-weighted box or, on a luma edge, a programmable
3x3-pixel filter. The top level, `rsv_engine`, is the spine that reads, classifies, distributes and writes. The
slice, `rsv_slice`, holds ten SRAMs and is placed six times. Both are implemented on ASAP7 with the restricted cell
list at 1.45 GHz (690 ps).

![The engine of release 1.4 (run engine-route-18 with its supply ECO stage, commit e3ef941): six slices in two rows either side of the spine, the fabric pins' M7 runs over the south row, the reserved M7 bands dark](doc/images/rsv_engine_routed.png)

Release 1.4 mends two faults of release 1.3 against the requirements: tiles whose pixels each hold one fragment on
any plane are copied, so frames of them keep two pixels a cycle, and the engine meets release 1.2's standard-cell
power goal again. Both levels are signed off: SIGNOFF PASS in slice-whole-13 and eco-whole-11 (files of commit e3ef941), and the own checks pass. RTL freeze is at commit 0ab2328; every later RTL change
names its reason in the specification (Changes after freeze).

## Releases

Tags are not kept by every copy of the repository, so this table is the record of each release.

| Release | Commit | Change | Signed off by |
|---|---|---|---|
| 1.0 | c1c8543 | both levels, RTL to GDS, with their benches, constraints, flows, hand-off folder and records | slice-whole-4 (c47e76f), engine-whole-4 (30b83f4) |
| 1.1 | f8c1c96 (its files; records and documents follow up to tag `v1.1`) | supply ECO on 1.0's routed engine (M7 straps over the slices where no fabric run lies, M8 bridges from each M7 strap to its M9 strap): static drop from 1.99%/1.87% to 1.56%/1.57%; flat timing reads sign-off's extraction; a slice-bench test of the slot turn | slice-whole-5 and -6, eco-whole-2 (files of f8c1c96) |
| 1.2 | cbc90ae (its files; records and documents follow up to tag `v1.2`) | power recovery: load enables and clock gates on the registers that loaded in every cycle, pair sums in the slice's align stage, the return bus held still toward the broadcast entries, a gate for each lane of the fabric FIFO words, chain heads near the mean arrival; standard cells 18.66 to 15.27 mW a slice and 25.45 to 20.83 mW in the engine's own logic | slice-whole-11, eco-whole-7 (files of cbc90ae) |
| 1.3 | 2eacbba (its files; records and documents follow up to tag `v1.3`) | throughput over the whole edge range: a broadcast buffer of 40 entries, 31 engine chains and 79 scan ports; single-fragment pixels written as their fragment, bit for bit; the engine's rate bench; both levels laid out afresh with release 1.1's supply ECO | slice-whole-12 (SIGNOFF PASS); eco-whole-9 passes every check but release 1.2's standard-cell power goal (files of 2eacbba) |
| 1.4 | e3ef941 (its files; records and documents follow up to tag `v1.4`) | tiles of one-fragment pixels on any plane copied, each row merged from its pixels' planes; the classifier's and broadcast buffer's entry gates behind one gate each, larger inferred gates and no crosstalk buffers in the engine: standard cells 24.40 (eco-whole-9, 2eacbba) to 18.92 mW (eco-whole-11, e3ef941); four more rate runs | slice-whole-13, eco-whole-11 (files of e3ef941) |

`make` builds release 1.4's routed engine (`build/rsv_engine/final.*`); the supply ECO stage reads it and writes
its own database (`build/rsv_engine/grid_eco.*`), which sign-off, the own checks and the hand-off folder read. The
layouts of earlier releases come from their commits.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput at 4 taps | two resolved pixels per cycle with up to one pixel in four on an edge, on frames with clustered edges, read latency 64 to 128 cycles in order | two pixels a cycle is the sustained rate. Workload (25%) 2.034; rate bench `rate0` 2.466, `rate5` 2.591, `rate10` 2.703, `rate20` 2.904, `quarter` (25%, all-edge tiles) 2.195, `wide20` (256 x 256) 2.930, `single128` (no edge, latency 128) 2.340, one-fragment frames `frag55` 2.466, `fragmix` 2.328, `fraghalf` 2.361, `fragwork` 2.148; each run fails below 2.0. A 256-tile frame whose slices carry about 90% of its cycles or more can read up to 2% less: half the tiles mixed with 32 edge and 16 box pixels read 1.985 to 2.006, and 2.105 to 2.110 on 1,024 tiles. Single tiles on four planes exceed the read return (34 beats a tile) and stay below 2.0. One-band frame, band in tile rows 5 to 10: 1.940 (reported, not a target) | eco-whole-11, e3ef941 (workload, band); rate bench in Verilator on the RTL of d81b428; rate-mix-1, d81b428 |
| Single-fragment pixels | written as their fragment; tiles of them straight to the output | bit for bit in the `copy` run (518 one-fragment pixels of masks 0x55, 0xAA, 0xFF, 426 of them -0, infinities or NaNs, in mixed tiles and in copied tiles on two to four planes) and the locked `random` case at both levels | rate bench, d81b428; slice-whole-13 and eco-whole-11 |
| Standard-cell power, workload (release 1.2's goal) | at most 15.85 mW (slice), 21.63 mW (engine's own logic); total no higher than 1.1's | slice 14.96 mW, 69.97 mW in all; engine 18.92 mW, 438.7 mW in all with its six slices (1.1: 467.6) | slice-whole-13; eco-whole-11, e3ef941 |
| Core clock, setup at SS | 690 ps | slice +13.4 ps; engine +5.0 ps; flat timing +4.9 ps | slice-whole-13; eco-whole-11; flat timing on engine-route-18, e3ef941 |
| Hold at FF | met | slice +7.7 ps; engine +12.5 ps; flat timing +7.7 ps | slice-whole-13; eco-whole-11; flat timing on engine-route-18, e3ef941 |
| Register clock slew, port registers against the mean | 60 ps at TT; 5% of the period (34.5 ps) at every corner | slice: 25.9 ps of slew, port registers within 10.1 ps; engine: 35.6 ps of slew, port registers within 25.7 ps | slice-whole-13; eco-whole-11, e3ef941 |
| Off-list cells, every level | 0 | slice 0; engine 0; engine flat with its six slices 0 of 777,372 instances | census and make handoff on engine-route-18, e3ef941 |
| SLVT share, every level | at most 25% | slice 6.4%; engine 9.9%; flat 8.1% of logic cells | census and make handoff on engine-route-18, e3ef941 |
| Slice floorplan | 1.2:1 at 63% | 1.200, 63.4% planned, 65.7% routed; die 17,090 um2 (goal met), the outline frozen at RTL freeze | slice-whole-13, e3ef941 |
| Engine floorplan | 1.5:1, two rows of three, channels at most 10 um | 1.500, 9.864 um channels, 7.2 um end margins, spine 69.4 um; die 143,369 um2 (goal met) | eco-whole-11; floorplan check of engine-route-18, e3ef941 |
| M7 kept free for the GPU's buses | a third of the tracks | 34.45% (20 bands of 8 um at 24 um), no engine shape in a band | level figures of engine-route-18, e3ef941 |
| Scan chains | at most 1,500 flops, inside a partition | slice 8 of 1,206 to 1,207; engine 30 of 1,473 to 1,474 on `clk`, 1 of 233 on `clk_reg`; every chain flushes at gate level, 79 of 79 | scan flush on engine-route-18, e3ef941 |
| Static IR drop | slice 1.0%, engine 2.0% (3% shared); release 1.1's goal 1.8% in the engine | slice 0.58%, fed only at the engine's M7 crossings; engine 1.52% on VDD, 1.40% on VSS | slice-whole-13; eco-whole-11, e3ef941 |
| Equivalence, last netlist to RTL | proved | both released netlists proved, in sign-off and by the own check | slice-whole-13; eco-whole-11; make equiv on engine-route-18, e3ef941 |
| Metal-only supply ECO | cells, places, pins, outline, M1 to M5 unchanged | 0 cells added, removed, resized or moved; frozen check passes | eco-whole-11, e3ef941 |
| Bench, mutants | pass; 26 of 30 and 14 of 20 caught | slice 93.3% and 95% of control mutants; engine 93.3% and 95% | slice-whole-13; eco-whole-11, e3ef941 |
| Coverage | 90% lines and branches | slice 99.8% and 99.0%; engine 99.9% and 99.5%, the rate bench's runs included | slice-whole-13; eco-whole-11, e3ef941 |
| DRC | clean | slice: 0 violations on the default draw's windows; engine: 0 violations on the 292 windows of the default draw | slice-whole-13; eco-whole-11, e3ef941 |

The figures of the whole runs are in `runs/signoff.csv`, and each run has a record in `runs/`, release 1.4's in
`runs/release-1.4.rst`. The SRAMs have a typical view alone and a stated power, so timing through them and the power
and IR figures are estimates.

The locked limits state 92,000 planned cells for the slice and 58,000 for the engine, twice the requirements'
estimates of 46,000 and 29,000. Both levels are within 1.5 times the locked figures (39,192 and 82,358
synthesized cells in slice-whole-13 and eco-whole-11, files of e3ef941), so the size check passes and no pending row stands for it. The
engine is 2.8 times the requirements' estimate, mostly for the broadcast buffer (the specification, Planned size).

## Release 1.4

Release 1.4 mends two faults of release 1.3 against the requirements (`runs/release-1.4.rst`):

* A tile whose pixels each hold one fragment, on any plane, is now a single tile. It is read from the planes that
  it uses, a second mask block read telling the broadcast unit each pixel's plane when there are two or more, and
  the broadcast unit assembles each row from the beats of its pixels' planes (the specification, Service and
  Broadcast buffer). Such tiles went to the slices before, and three of the rate bench's four frames of them read
  1.178 to 1.827 pixels a cycle on the RTL of 1481ca8 (`fraghalf` read 2.036); all four now read 2.148 to 2.466
  on the RTL of d81b428.
* The engine's standard-cell power meets release 1.2's goal again, 18.92 mW against 21.63 mW in eco-whole-11 (e3ef941;
  24.40 mW in release 1.3, eco-whole-9, 2eacbba): the gates of the classifier's queues and of the
  broadcast buffer sit behind one gate for each store, synthesis infers larger clock gates in the engine, and the
  router's crosstalk buffers are left out of the engine's repairs (the specification, Clock gating and power).

The rate bench gained four runs of one-fragment frames (`frag55`, `fragmix`, `fraghalf`, `fragwork`), and the
`copy` case four copied tiles on two to four planes.

Release 1.3 (`runs/release-1.3.rst`) gave the broadcast buffer 40 entries, so that frames with fewer edges than the
reference workload keep two pixels a cycle, and has the drain read a one-fragment pixel of a mixed tile as its
fragment. Release 1.2 was a power recovery (`runs/power-recovery-1.rst`); its goals stay in the ECO's configuration
and the slice's. The benches and case folders of release 1.2 are locked.

Known limits of 1.4:

* Single tiles on four planes need 34 read beats in the 32 cycles that two pixels take, so a frame of them reads at
  most about 1.86 pixels a cycle, and the reference workload with all its single tiles on three planes needs 3,195
  beats in 3,200 cycles: a fragment row read returns one plane, so no order of reads helps (design review, case 39).
  No run holds such a frame; it stands in `signoff/pending` under a key of its own.
* A 256-tile frame whose slices carry about 90% of its cycles can read up to 2% below two pixels a cycle (rate-mix-1,
  d81b428), as the targets table says; no bench run holds such a frame.
* The router's crosstalk buffers are left out of the engine's repairs, and no noise or crosstalk analysis is run at
  either level, by sign-off or by an own check.
* In a mixed tile a one-fragment pixel with a fragment other than 0 is still queued and computed, and its result word
  is written but not read. Not queuing it would change the classifier's pixel counts, the load view and the locked
  cases' queued counts.
* The benches see only the ports, so they tell a copied tile from one resolved in a slice by the rate alone, and
  `fraghalf` passed on the RTL of release 1.3 too (2.036).
* One-band frames are reported, not held to the target. With the band in tile rows 5 to 10 (the `band` run) the
  frame reads 1.940 pixels a cycle (eco-whole-11, e3ef941); the same generator and seed with the band at the start of the walk
  read 2.199 and at its end 1.605 (rate-mix-1, d81b428), since the classifier then reaches the band only after about
  100 single tiles have been written and the slices work alone (design review, case 2).
* The workload reads 2.034 pixels a cycle (eco-whole-11, e3ef941), below release 1.2's 2.075 in eco-whole-7 (cbc90ae), since
  with 40 entries single-tile rows take more of the request port; `fragwork` keeps 7.4% above 2.0 (2.148, rate bench in Verilator on the RTL of
  d81b428).
* The broadcast unit's output stage that ORs zeroed group words (commit 5ad662c) routed with 73 M6 shorts beside the
  fabric pins, where cells on the port nets stood up to 7 um off their pins' x. The release keeps the first layout's
  RTL, which routed clean, but the flow does not keep those cells on their pins' x, so another placement can bring
  the jogs back (engine-route-14 and -15 in `runs/release-1.3.rst`).
* The slices' registers stand from 37.9 ps ahead of the spine's mean (`u_slice_3`, fast corner) to 23.1 ps after it
  (`u_slice_4`, slow corner) in the flow (engine-route-18, e3ef941); flat timing passes every path across the
  boundary (flat timing on engine-route-18).
* The SRAMs' clocks are not gated; their Liberty charges every clock edge, so about 40 mW of each slice's 55.0 mW of
  macro power (slice-whole-13, e3ef941) would follow their access share.
* DRC is judged on a sample of windows in each run (292 of the engine's 1,457 in eco-whole-11, e3ef941); only the default draw was
  run on release 1.4's layouts.
* Mutant survivors with no test (the benches are locked): the slice's `tile_sop` one (109), which shows only for a stream that breaks the framed-stream convention, and its `highest` and `ring_highest` compares (20, 28), argued equivalent in `tb/README.rst` (slice-whole-13, e3ef941); at the engine `port_rst_n` (27), the corner flag of slice 1's fill (30, argued equivalent) and slice 2's `luma_valid` stuck at 1 (90), which was not analysed in full (eco-whole-11, e3ef941).
* The locked engine benches declare the scan ports as [71:0] while the engine has [78:0]; the simulators extend
  and cut the connection and warn, and the benches hold `scan_en` and `test_mode` low.
* The specification's Slice section as changed in release 1.3 (case 36 of the design review) was not read again by
  a separate reader; the sections changed in release 1.4 were (cases 39 to 41).
* The M7 tracks over `u_slice_3` are all taken by the fabric runs, so its drop is reduced only through M8.
* The slice's banks stand 2.7 um below its north edge in slice-route-6 (4c7e5fd, a rounding in the macro script);
  moving them would change the slice's layout.
* Every earlier ECO and metal change still runs: release 1.1's supply ECO stage is part of the engine's flow, and
  the slice's optional ECO stage (`SLICE_ECO=1`) has not been needed by any release.
* CI took 30 minutes in a clean-clone run of commit e3ef941 here, with the release's `signoff/pending` (21 steps
  passed, with an empty HOME, at low priority), the 30 minutes that the requirements aim at; the engine's flow is 14
  minutes of it.

## Own checks

These cover what the sign-off command does not, and each is shown failing on a bad input by its test in `tests/`.

| Check | Entry | Last result |
|---|---|---|
| Equivalence of the released layout netlist with the RTL, function mode (scan held off) | `make equiv-rsv_slice`, `make equiv-rsv_engine` | both released netlists equal (slice-route-6; engine-route-18, e3ef941) |
| Scan flush through every chain, gate level, the engine with the slices' netlists | `make scan-flush-NAME` | 8 of 8 and 79 of 79 chains (engine-route-18, e3ef941) |
| Four-state run from X: every control output known after reset | `make four-state-NAME` | pass at both levels (engine-route-18, e3ef941) |
| Flat timing of the engine with its six slices, both modes and corners, on wires extracted as sign-off extracts them | `make flat-timing` | passes: func setup +4.9 ps (`rdret_data[221]` to the return router's input register), hold +7.7 ps; shift setup +366.0 ps (engine-route-18, e3ef941) |
| Utilization and M7 reservation from the layouts | `make level-figures` | pass, 34.45% of M7 free (engine-route-18, e3ef941) |
| Census of every level | `make census-NAME` | pass at both levels, SLVT 6.4% and 9.9% of all instances (engine-route-18, e3ef941) |
| Floorplan and scan targets | `make check-floorplan` | pass, channels 9.864 um, 31 engine chains of up to 1,474 flops (engine-route-18, e3ef941) |
| Routing: unrouted nets, router violations, unlisted negative slack | `scripts/check_route.py`, in `make test` | pass at both levels (engine-route-18, e3ef941) |
| Upper mesh: every M8 and M9 strap asked for, nothing in a band | the engine's global-route stage | pass (engine-route-18, e3ef941) |
| Supply ECO: no strap within spacing of a signal wire, no bridge within spacing of the other net's M8, nothing in a band, both nets connected | the ECO stage | pass, 105 M7 straps and 2,736 M8 bridges (engine-route-18, e3ef941) |
| Rate over the edge range, one-fragment frames and single-fragment pixels | the engine's rate bench, in sign-off's coverage and mutant checks (`make test`) | every run passes (figures above) |

The static drop analysis (`make drop-rsv_engine`) is not a check: sign-off judges the drop. At commit f8c1c96 it
read 1.99% and 1.87% on release 1.0's layout (engine-route-7), sign-off's figures in engine-whole-4, and 1.56% and
1.57% on the ECO's (engine-grid-eco-1), sign-off's figures in eco-whole-2; it was not run on the layouts of releases 1.2
to 1.4.

The power breakdown (`make power-breakdown-NAME`) is not a check either: it splits sign-off's power of a level by
cell class, unit, clock gate and free-running register (the record *Power recovery of release 1.2*, `runs/power-recovery-1.rst`).
`flow/rsv_engine/root_tree_power.tcl` estimates the power of the always-running part of the engine's clock tree on a
saved stage, by the router's timer (`runs/release-1.4.rst`).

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
and of commit cbc90ae (at low priority beside two whole sign-off runs) passed all 25 steps. A clean-clone run of
commit 4f2a2dc passed its 21 steps in 35 minutes and rebuilt both release 1.3 layouts bit for bit (equal
`final.def` of the slice and `grid_eco.def` of the engine), and one of commit e3ef941 passed them in 30 minutes
and rebuilt both release 1.4 layouts bit for bit.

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
