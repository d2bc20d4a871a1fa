Rate of heavily loaded frames (run rate-mix-1)
==============================================

The specification's Throughput section claims two pixels a cycle as the sustained rate. This run measures three
mixes that the rate bench does not hold, to state what a 256-tile frame gives when its slices carry most of its
cycles. It was run on the RTL of commit d81b428 in Verilator, with the rate bench's binary of that RTL, outside the
repository: the frames are not cases of the benches.

Frames were built with the case generator's own functions (``tests/cases/gen_cases.py``): the sky-and-ground
background, ``half_tiles`` for half the tiles in clusters of two to six, ``cluster_tiles`` through ``rate_surface``
for a share of the tiles, and ``fill_edge_tile`` for each mixed tile, threshold 100, with seeds 1 to 8. Each frame
went into a scratch folder under the name of an existing rate case and ran as that case's test (``rate0``,
``wide20``, ``rate5``), with ``+seed=N`` and ``+verilator+seed+N``, so that the fabric model drew its latencies of 64
to 128 cycles anew.

.. list-table::
   :header-rows: 1

   * - Frame
     - Slice load (the specification's count)
     - Draws
     - Pixels a cycle
   * - 128 x 128, half the tiles mixed, 32 edge and 16 box pixels each
     - 50 x (32 x 9 + 16 + 48) / 6 = 2,933 of 3,200 cycles (92%)
     - 8
     - 1.985 to 2.006 (1.997, 2.006, 2.005, 2.006, 2.004, 1.985, 2.002, 1.997)
   * - 256 x 256, the same mix
     - 92%
     - 4
     - 2.105 to 2.110
   * - 128 x 128, 35% of the tiles mixed, 45 edge and 19 box pixels each
     - 35 x (45 x 9 + 19 + 64) / 6 = 2,847 cycles (89%)
     - 8
     - 2.007 to 2.076

Three of the eight draws of the first frame stay below 2.0, by up to 0.8%. On 1,024 tiles the same mix reads 5%
above it, so the shortfall comes from the frame's start and end, when the slices wait for their first tiles and the
last tiles drain. The README and the specification state the sustained rate with these figures.

The same run took the one-band frame of the ``band`` case's generator (``band_scene``, seed 2, 96 mixed tiles) with
its band in tile rows 0 to 5, 5 to 10 and 10 to 15: 2.199, 1.951 and 1.605 pixels a cycle as the rate bench's
``rate0`` test reads them (latency seed 1). The band at the end of the walk stays far below 2.0, since the
classifier reaches it only after about 100 single tiles have been written and the slices then work alone.
