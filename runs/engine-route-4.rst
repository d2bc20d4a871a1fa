Engine, fourth route: slices level with the spine
=================================================

Run ``engine-route-4`` is commit 98506df to global routing: the fabric ports' FIFO, the reset pins' input delay
counted from the clock's edge at the pin (commit 71376b1), and delay buffers on the clock trunk (commits 5756397,
52f0975 and 98506df).

Slice clocks
------------

The slices are hung on the clock trunk ahead of the spine's registers by their own tree delay. From the trunk, the
farthest of them still reached their registers up to 50 ps after the spine's mean at the slow corner, and the
global route's hold repair put buffers at their inputs. Buffers on the trunk behind the slices' taps now hold the
spine back until the latest slice is level. The clock tree stage's report (``4_cts_slice_clock.txt``):

.. code-block:: text

   before   slow u_slice_4: pin 258.4, inside 163.4 to 331.6, registers at 505.8, +48.0 from the spine's mean
   after    slow u_slice_4: pin 285.9, inside 159.9 to 328.1, registers at 529.9,  +9.2 from the spine's mean

Four buffers of about 16 ps each went in, and every slice stood within -3 to +9 ps of the mean at the slow corner.
Setup at the clock tree stage was +1.8 ps.

Hold
----

The hold buffers did not go down: 6,632 at global route against 6,345, and 170 overflowed edges were left, so the
run stopped there. An analysis of the global routes at the fast corner found where the hold misses were:

.. code-block:: text

   endpoints  mean slack (ps)  start        end
   440        -11.8            rdret_data   u_return_router.beat_data
    48         -3.8            slice pix_data        column stages
    33         -3.6            column stages         slice tile_data

The fabric inputs hold from the spine's mean arrival, and the return router's beat register stood 24 ps after it,
with the 5% derate on about 340 ps of tree opening another 30 ps (the worst path: reference register at 319 ps,
early, against 376 ps at the beat register, late). At a hold margin of 10 ps that is some 3 buffers for each of the
521 inputs, all in the spine's lowest rows where the port registers are packed. The next run moves those
registers up past their leaf buffer (commit dfa7202).
