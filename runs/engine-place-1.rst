Engine, first placement and clock trees
=======================================

Run ``engine-place-1`` placed the engine with the flow of commit 7f491a2 on the RTL of commit 28041a0. Run
``engine-cts-1`` took the RTL of commit 3023bb3 through placement, the clock trees and a first global route.

At the first placement the slow-corner WNS was -84.9 ps (TNS -1,179 ps). The worst paths were unbuffered scan
feed-through wires from ``u_slice_4`` and ``u_slice_5`` to the west ``scan_out`` pins (about 380 um), then
``u_broadcast.read_half`` to its counts (-43 ps, a full-adder chain over 150 to 215 um) and the east column's
valid into ``u_write_merge.owner`` (-31 ps). The RTL was changed at those paths (commit 3023bb3). That change brought
a new one, ``u_broadcast.read_slot`` to ``out_data`` at -178.6 ps at placement, since the one-hot half select now
fans out across the whole buffer.

After the clock trees and repair, func-mode setup was -83.6 ps (TNS -294 ps), led by ``wr_ready`` and
``rdreq_ready`` into the enables of the port skid buffers' clock gates: the inputs arrive 310 ps after the mean
clock and the gates sit about 200 ps early in the tree. Shift mode met setup (+18.8 ps). Clock slew was 38.5 ps on
``clk`` and 23.0 ps on ``clk_reg``, port registers within 19.6 ps of the mean.

Hold repair needed 20,895 buffers, which took the spine from 64% to 74% and made global route overflow (119,701
tracks at first, 175 gcell edges at the end, worst 112% near (272.5, 163.0) um). All spine traffic runs east and
west on M2, M4 and M6 only. The route was stopped there.

Next: order each scan chain by the clock leaf of its flops so that neighbours share a leaf and most hold buffers go,
retry a hold margin of 0, take the port readies out of the clock-gate enables in the RTL, and pipeline the broadcast
output select.
