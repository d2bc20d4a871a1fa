# Fisher-RSV

Fisher-RSV is the multisample resolve engine of a console GPU. It walks a compressed 4x multisample colour surface in
8x8-pixel tiles and writes the one-sample surface. Tiles whose pixels hold one fragment each are copied from fragment
plane 0, and every other tile goes to one of six hardened slices, which resolve each multi-fragment pixel with a
coverage-weighted box or, on a luma edge, a programmable 3x3-pixel filter. The top level, `rsv_engine`, is the spine
that reads, classifies, distributes and writes. The slice, `rsv_slice`, holds ten SRAMs and is placed six times.
Both are implemented on ASAP7 with the restricted cell list at 1.45 GHz (690 ps).

![The engine after placement: six slices in two rows either side of the spine, the reserved M7 bands dark](doc/images/rsv_engine_placed.png)

**The design is not signed off.** The slice is routed to GDS and passes the sign-off command's timing, layout and
deck groups. The engine is placed, but its global route overflows after hold repair, and its timing misses. Every open
item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput, reference workload | 2.0 pixels per cycle at 4 taps | 2.076 on the RTL (one-band frame 1.916); not yet on the netlist | engine bench `workload`, 3023bb3 |
| Core clock, setup at SS | 690 ps | slice routed +16.8 ps; engine placed -178.6 ps, after the trees -83.6 ps | slice-route-1, 7e25cbe; engine-cts-1, 3023bb3 |
| Hold at FF | met | slice routed +7.5 ps; engine after the trees +6.5 ps | slice-route-1, 7e25cbe; engine-cts-1, 3023bb3 |
| Off-list cells, every level | 0 | slice 0 of 90,957 (fill and taps included); engine 0 of 74,956 placed | census, 5ca812d |
| SLVT share, every level | at most 25% | slice 7.9%; engine 4.1% | census, 5ca812d |
| Slice floorplan | 1.2:1 at 63% | 1.200, 62.9% placed, 65.5% routed | slice-route-1, 7e25cbe |
| Engine floorplan | 1.5:1, two rows of three, channels at most 10 um | 1.500, 8.03 um channels | engine-place-1, 7f491a2 |
| M7 kept free for the GPU's buses | a third of the tracks | 34.2% (19 bands of 8 um at 24 um) | engine-place-1, 7f491a2 |
| Scan chains | at most 1,500 flops, inside a partition | slice 8 of 1,280; engine 23 of 1,438 on `clk` and 1 of 233 on `clk_reg` | slice-route-1, 7e25cbe; engine-place-1, 7f491a2 |
| Static IR drop | slice 1.0%, engine 2.0% (3% shared) | slice not run; engine 2.12% estimate on the placed grid | engine-place-1, 7f491a2 |
| Bench, mutants | pass; 26 of 30 and 14 of 20 caught | slice 29 and 19, engine 27 and 17 | sign-off mutants group, 1e40c83 |
| Coverage | 90% lines and branches | slice 99.7% lines, 99.6% branches; engine 99.9%, 99.7% | sign-off coverage group, 1e40c83 |

The cell counts come from the sizing run (`runs/sizing.rst`, commit d2cda69): 37,969 cells a slice at 4 taps, below the 46,000 the
requirements estimate, so `TAPS` stays at 4. Runs and their records are in `runs/`.

## Using it

```
make test            # what CI runs: model, benches with mutants, the flow (slice to GDS, engine to placement), early sign-off
make gds-rsv_slice   # one level's layout; stages rerun only when their inputs' content changes
make place-rsv_engine
```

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
