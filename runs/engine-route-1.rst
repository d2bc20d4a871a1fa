Engine, first route
===================

Run ``engine-route-1`` took the engine through placement, the clock trees, global and detailed routing and the
ECO stage, with the RTL of commit 3d77217 and the flow of commit e8526a0. It follows
``engine-cts-1``, whose global route overflowed after hold repair had added 20,895 buffers.

Hold and scan
-------------

Before repair, 4,763 endpoints missed hold at the fast corner, and 4,411 of them were scan inputs: the chains were
stitched by location in thin strips along the spine, so neighbours sat on different clock leaves, and gated
branches arrived up to 83 ps after ungated ones. The chains are now columns of the spine, and after the tree each is
put in the order of its flops' clock leaves, latest first, with its last flop kept last. Hold misses before repair fell
to 74 and the buffers to a few hundred (257 at a 5 ps margin, 997 at 10 ps).

A first version of the reorder also moved the chain's end to the new last flop. Where repair had shared a buffer
between the old last flop's scan-out path and its functional loads, that rewired a functional net, and the
equivalence proof of the clock-tree netlist failed at ``u_slice_5.tile_data[218]`` in the clean-clone CI run. The
last flop now stays last, and the proof passes.

Timing paths fixed in the RTL
-----------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - Fix
   * - ``u_broadcast.read_slot`` to ``out_data`` (48-way select)
     - -178.6 ps placed
     - two register stages, two groups of 24 halves; a second copy of the select for the upper 128 bits
   * - ``wr_ready``, ``rdreq_ready`` to skid clock-gate enables
     - -83.6 ps after the tree
     - readies steer data multiplexers only, one valid copy a 64-bit lane, no inferred gate on the port skids
   * - ``u_classifier.mixed_read_pointer`` to ``mixed_head_a``
     - -120.3 ps placed
     - head read in two stages, groups of 16 entries
   * - ``u_walker.channel_phase`` to ``issue_delta``
     - -94 ps placed
     - the issue stage keeps the neighbour direction, the offset is chosen behind it
   * - ``rst_n`` to the synchronisers' first stages
     - -55 ps after the tree
     - both first stages placed at the pin

Congestion
----------

All overflow was east-west, over the spine. Placement proved unstable: small netlist changes moved the broadcast
unit round the classifier, and global route then overflowed by anything from 23 to 59,944 tracks. Lower densities
(0.62, 0.70) and padding the broadcast unit's cells did not help (276 and 1,665 tracks). What helped:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after repair
   * - none (spine 58.3 um, density 0.78)
     - 59,944 tracks
   * - classifier and broadcast unit seeded on stretches of their own
     - 5,671
   * - channels 9.9 um, M4 and M6 adjusted by 0.1
     - 107
   * - 7.2 um margin at each end: spine 69.4 um, 54% full
     - 377
   * - density 0.68
     - 147
   * - broadcast rows and router beat register seeded under the pins of their write lane
     - 5 (21 with 150 rounds)

The last edges left are three pin cells of south-edge fabric ports, where the slices leave no horizontal track and
the global router models no M7 jog, and single tracks over the lanes. A first route with 21 such edges ended with
no router violation, so the flow allows 100. The slice's grid changed once more before the final route, and with the
placement that followed 73 edges were left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - first route (21 edges, scan end moved)
     - final route (73 edges)
   * - router violations
     - 0
     - 0
   * - wires or vias in the M7 bands
     - 0
     - 0
   * - func setup, slow
     - -19.0 ps (TNS -53 ps)
     - -9.8 ps (TNS -34 ps), ``wr_ready`` into the write port's skid lanes and the distributor's tap count
   * - hold, fast
     - -7.0 ps
     - +5.1 ps
   * - shift setup, slow
     - +52.2 ps
     - +33.0 ps

The ECO stage on the final route added 997 cells and rerouted 2,413 nets with no router violation: func setup
-6.4 ps (TNS -12 ps), shift setup -0.5 ps, hold +12.5 ps. The final netlist proves equal to the RTL. The sign-off command's timing, electrical and clock groups on the
final layout: one endpoint of 71,686 misses setup by 0.285 ps in both modes (``rst_n`` into the first stage of
``u_reset_port_core``, against its 690 ps bound); hold (+13.0 ps), the electrical and the clock checks pass. Not run on
this layout: the whole sign-off
command at the engine level, the flat timing of both levels and the engine's IR drop.
