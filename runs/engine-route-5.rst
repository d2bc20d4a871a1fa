Engine, fifth route: a third pair of M7 straps
==============================================

Run ``engine-route-5`` is commit dfa7202: engine-route-4 with three pairs of 0.416 um M7 straps in every gap
between the reserved bands (commit 71e1b36), and the fabric input registers moved one buffer up the clock tree
(commit dfa7202). It reached detailed routing and stopped there.

Static drop
-----------

Sign-off's drop analysis draws each slice's whole current at the middle of its M6 pins, two of which lie inside a
band. An analysis of our own (OpenROAD's ``analyze_power_grid`` on the layout of engine-route-2, with sign-off's
instance power and each slice at 73.7 mW, fed over the M9 straps) matched sign-off's 1.99% and 1.87% to 0.01
points, and split the VDD drop into 1.23 points along the slices' M6 pins to the nearest M7 strap, 0.44 along M7
to an M8 crossing, 0.14 on M8 and 0.13 in the vias. Variants of the grid, judged by the same analysis:

.. list-table::
   :header-rows: 1

   * - M7 straps in each 16 um gap
     - VDD
     - VSS
   * - two pairs of 0.544 um, 2.4 um apart (engine-route-2)
     - 1.99%
     - 1.87%
   * - two pairs moved against the bands
     - 2.15%
     - 2.22%
   * - three pairs of 0.288 um
     - 2.06%
     - 1.80%
   * - three pairs of 0.416 um, 0.6 um apart (this run)
     - 1.59%
     - 1.47%
   * - three pairs of 0.544 um
     - 1.53%
     - 1.38%

Denser M8 does not fit under the 2.4 um rule of the upper mesh, and the whole of M8's resistance is worth 0.14
points, so the change had to be on M7.

Routing
-------

Global routing passed with 56 overflowed edges and +3.0 ps of setup. Detailed routing left 687 violations after
its first call, 324 of them in the spine's crowded middle round (190, 150) um. A second call from the saved
database (a probe outside the flow) brought them to 92, and a third went between 85 and 162 without closing. All
that was left lay at the south-edge fabric pins, M6 jogs into the south slices' obstruction and shorts between
neighbouring pins:

.. code-block:: text

   Short  net:rdret_data[58] inst:u_slice_1  (111.605, 0.512) - (112.875, 0.544)  M6
   Short  net:wr_data[22] net:wr_data[24]    (138.304, 0.629) - (138.336, 0.811)  M7

The extra straps took 99 of the 1,989 M7 pin slots, so 752 of the 893 neighbouring pins stood two tracks apart,
against 661 before. The grid went back to two pairs (``engine-route-6``), and the drop stays at about 2.0% with it.
A run that kept the three pairs and widened the pins' span to 256 um (``engine-route-6b``, in a second work tree)
overflowed global routing at 210 edges.
