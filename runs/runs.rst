Runs
====

One row for each run that decided something. Figures are from the run's own reports; a dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing (TAPS 4)
     - rsv_slice
     - d2cda69
     - synthesis
     - 0 (estimate)
     - -
     - -
     - -
     - -
     - 9,443
   * - slice-place-1
     - rsv_slice
     - 5f55b56
     - placement
     - -5.4
     - -9.1
     - -6.2 (ideal clocks)
     - -
     - -
     - 17,193 core
   * - slice-route-1
     - rsv_slice
     - 7e25cbe
     - GDS, sign-off timing, layout, decks
     - +16.8
     - 0
     - +7.5
     - 0
     - 0
     - 16,731 core
   * - engine-place-1
     - rsv_engine
     - 7f491a2
     - placement
     - -84.9
     - -1,179
     - +3.9 (ideal clocks)
     - -
     - -
     - 131,848 die
   * - engine-cts-1
     - rsv_engine
     - 3023bb3
     - global route (overflow)
     - -83.6
     - -294
     - +6.5
     - 175 edges
     - -
     - 131,848 die
   * - slice-route-2
     - rsv_slice
     - e8526a0
     - GDS, whole sign-off run: every check passes
     - +14.9
     - 0
     - +8.9
     - 0
     - 0
     - 16,731 core
   * - engine-route-1
     - rsv_engine
     - e8526a0
     - GDS after the ECO stage (0 router violations; -9.8 ps, TNS -34 ps before it)
     - -6.4
     - -12
     - +12.5
     - 73 edges allowed
     - 0
     - 142,852 die
   * - engine-whole-1
     - rsv_engine
     - 3e9905b
     - whole sign-off run: SIGNOFF FAIL (rtl, crossings, ir, drc, slack)
     - -0.3
     - -0.3
     - +13.0
     - 73 edges allowed
     - 1,395
     - 142,852 die
   * - slice-whole-2
     - rsv_slice
     - ba426c7
     - GDS, whole sign-off run: SIGNOFF PASS
     - +14.9
     - 0
     - +8.9
     - 0
     - 0
     - 16,731 core
   * - engine-route-2
     - rsv_engine
     - 52d4b07
     - GDS after three ECO rounds (0 router violations), upper M8 and M9 mesh
     - -5.5
     - -14.1
     - +10.6
     - 73 edges allowed
     - 0
     - 142,852 die
   * - engine-whole-2
     - rsv_engine
     - 52d4b07
     - whole sign-off run: one setup endpoint missed, every other check passes
     - -2.6
     - -2.6
     - +12.6
     - 73 edges allowed
     - 0
     - 142,852 die
   * - engine-route-3
     - rsv_engine
     - fbadeef with b56f2f0's RTL
     - global route: overflow after repair (6,345 hold buffers)
     - +7.9 (clock tree)
     - 0
     - -
     - 233 edges, 100 allowed
     - -
     - 142,852 die
   * - engine-route-4
     - rsv_engine
     - 98506df
     - global route: overflow after repair (6,632 hold buffers)
     - +1.8 (clock tree)
     - 0
     - -
     - 170 edges, 100 allowed
     - -
     - 142,852 die
   * - engine-route-5
     - rsv_engine
     - dfa7202
     - detailed route: 687 violations, 85 to 162 after two more calls, at the south-edge pins
     - +3.0 (global route)
     - 0
     - -12.8 (global route, one endpoint)
     - 56 edges
     - 687
     - 142,852 die
   * - engine-route-6
     - rsv_engine
     - fddae7d
     - GDS after the ECO stage (0 router violations, the second detailed-route call)
     - +1.7
     - 0
     - +12.1
     - 116 edges, 150 allowed
     - 0
     - 142,852 die
   * - slice-whole-3
     - rsv_slice
     - d9133de
     - whole sign-off run: SIGNOFF PASS, die-area goal met
     - +14.9
     - 0
     - +8.9
     - -
     - 0
     - 17,013 die
   * - engine-whole-3
     - rsv_engine
     - d9133de
     - whole sign-off run: SIGNOFF FAIL (clock slew 66.0 ps on 164 pins; levels read while slice-whole-3 ran)
     - +5.8
     - 0
     - +12.0
     - 116 edges, 150 allowed
     - 0
     - 142,852 die
   * - slice-whole-4
     - rsv_slice
     - c47e76f
     - whole sign-off run: SIGNOFF PASS, die-area goal met
     - +14.9
     - 0
     - +8.9
     - -
     - 0
     - 17,013 die
   * - engine-route-7
     - rsv_engine
     - f03b531
     - GDS after the ECO stage (0 router violations, first detailed-route call); own clock leaves for the fabric inputs
     - +2.4
     - 0
     - +11.2
     - 1,331 edges, 1,500 allowed
     - 0
     - 142,852 die
   * - engine-whole-4
     - rsv_engine
     - 30b83f4
     - whole sign-off run: SIGNOFF PASS, die-area goal met
     - +17.6
     - 0
     - +8.4
     - 1,331 edges, 1,500 allowed
     - 0
     - 142,852 die
   * - engine-grid-eco-1
     - rsv_engine
     - 14d965d
     - release 1.1's supply ECO on engine-route-7's final database: GDS, no signal net touched (own drop analysis
       1.56% and 1.57%)
     - +2.4
     - 0
     - +11.0
     - -
     - 0 (no routing; sign-off ``routing`` clean)
     - 142,852 die
   * - slice-whole-5
     - rsv_slice
     - 6ea62e3
     - whole sign-off run: SIGNOFF PASS, die-area goal met (slot-turn run in the bench)
     - +14.9
     - 0
     - +8.9
     - -
     - 0
     - 17,013 die
   * - eco-whole-1
     - rsv_engine
     - f8c1c96
     - whole sign-off run of the ECO's configuration: SIGNOFF FAIL on ``levels`` alone, the slice's result folder
       emptied during it, so no slice power was counted (drop 0.74%, not valid)
     - +17.4
     - 0
     - +8.2
     - -
     - 0
     - 142,852 die
   * - slice-whole-6
     - rsv_slice
     - f8c1c96
     - whole sign-off run, repeated after its folder was emptied: SIGNOFF PASS
     - +14.9
     - 0
     - +8.9
     - -
     - 0
     - 17,013 die
   * - eco-whole-2
     - rsv_engine
     - f8c1c96
     - whole sign-off run of the ECO's configuration: SIGNOFF PASS, drop goal met (1.56% and 1.57%), 467.6 mW
     - +17.4
     - 0
     - +8.2
     - -
     - 0
     - 142,852 die
   * - slice-route-3
     - rsv_slice
     - caf782c
     - GDS; load enables and the array's pair sums; sign-off power alone: 15.353 mW of standard cells
     - +15.2
     - 0
     - +9.1
     - 0
     - 0
     - 17,090 die
   * - slice-route-4
     - rsv_slice
     - 1ea97cf
     - GDS; group gates of the configuration sets and the drain FIFO added; sign-off power alone: 15.274 mW
     - +7.4
     - 0
     - +8.7
     - 0
     - 0
     - 17,090 die
   * - slice-whole-7
     - rsv_slice
     - 5060d55
     - whole sign-off run of slice-route-4: SIGNOFF PASS, 70.33 mW (15.27 mW of standard cells, goal 15.85)
     - +14.4
     - 0
     - +8.6
     - -
     - 0
     - 17,090 die
   * - engine-route-8
     - rsv_engine
     - f7eee90
     - GDS with the supply ECO stage; engine load enables and bus isolation; sign-off power alone: 21.330 mW of standard cells
     - +3.1
     - 0
     - +12.5
     - -
     - 0
     - 143,594 die
   * - eco-whole-3
     - rsv_engine
     - 87b93e7
     - whole sign-off run of engine-route-8, stopped after slack failed: -5.3 ps on rdret_data[295], 2 read-return inputs (flow read +8.4 ps)
     - -5.3
     - -8.3
     - -
     - -
     - -
     - 143,594 die
   * - engine-route-9
     - rsv_engine
     - c7d2485
     - GDS; the ECO stage takes one hold buffer off 91 read-return inputs below 25 ps of setup; flat timing +13.4 ps
     - +8.1
     - 0
     - +12.5
     - -
     - 0
     - 143,594 die
   * - eco-whole-4
     - rsv_engine
     - c7d2485
     - whole sign-off run of engine-route-9, stopped after slack had passed: the layout's channels were 10.008 um, over the 10 um of the requirements
     - -
     - -
     - -
     - -
     - -
     - 143,594 die
   * - engine-route-10
     - rsv_engine
     - 80ddc3b
     - GDS with the supply ECO stage; column pitch rounded down (channels 9.864 um), 11 read-return hold buffers taken off; flat timing +2.7 ps, hold +8.7 ps
     - +3.4
     - 0
     - +12.9
     - -
     - 0
     - 143,369 die
   * - slice-whole-8
     - rsv_slice
     - c7d2485
     - whole sign-off run of slice-route-4, stopped in its mutant check so that both levels could run at one commit
     - -
     - -
     - -
     - -
     - -
     - 17,090 die
   * - slice-whole-9
     - rsv_slice
     - 1875e09
     - whole sign-off run of slice-route-4: SIGNOFF PASS, 70.33 mW (15.27 mW of standard cells, goal 15.85)
     - +14.4
     - 0
     - +8.6
     - -
     - 0
     - 17,090 die
   * - eco-whole-5
     - rsv_engine
     - 1875e09
     - whole sign-off run of engine-route-10, SIGNOFF FAIL: clocks (two scan-chain heads 37.6 ps from the mean, 34.5 allowed) and the power goal (21.77 mW of standard cells, goal 21.63) miss; drop 1.52% and 1.40%
     - +3.9
     - 0
     - +12.8
     - -
     - 0
     - 143,369 die
   * - engine-route-11
     - rsv_engine
     - ca455c5
     - GDS with the supply ECO stage (flow only); return bus unmasked toward the classifier and the trunk, chain heads near the mean (the flow of 9db45b7); stopped: the write port's address lane clocked up to 38.9 ps after the mean, 33 port registers beyond the flow's 30 ps
     - +5.6
     - 0
     - +13.0
     - -
     - 0
     - 143,369 die
   * - engine-route-12
     - rsv_engine
     - 3de9d12
     - GDS with the supply ECO stage; a clock gate for each lane of the port FIFO words; port registers -20.3 to +14.5 ps; flat timing +6.9 ps, hold +8.7 ps; sign-off power alone: 20.832 mW of standard cells
     - +5.7
     - 0
     - +13.0
     - -
     - 0
     - 143,369 die
   * - slice-whole-10
     - rsv_slice
     - 3de9d12
     - whole sign-off run of slice-route-4: SIGNOFF PASS, 70.33 mW (15.27 mW of standard cells, goal 15.85)
     - +14.4
     - 0
     - +8.6
     - -
     - 0
     - 17,090 die
   * - eco-whole-6
     - rsv_engine
     - 3de9d12
     - whole sign-off run of engine-route-12, stopped after its clocks check, which failed only on the pending row whose item now passes (nothing under the row); slack had passed (its figures went with the stopped run)
     - -
     - -
     - -
     - -
     - -
     - 143,369 die
   * - slice-whole-11
     - rsv_slice
     - cbc90ae
     - whole sign-off run of slice-route-4: SIGNOFF PASS, 70.33 mW (15.27 mW of standard cells, goal 15.85)
     - +14.4
     - 0
     - +8.6
     - -
     - 0
     - 17,090 die
   * - eco-whole-7
     - rsv_engine
     - cbc90ae
     - whole sign-off run of engine-route-12 with its supply ECO stage: SIGNOFF PASS, 442.81 mW (20.83 mW of standard cells, goal 21.63), drop 1.52% and 1.41%, port registers within 21.0 ps
     - +5.4
     - 0
     - +12.9
     - -
     - 0
     - 143,369 die
   * - engine-drc-seed-2
     - rsv_engine
     - 3de9d12
     - sign-off's drc check alone with seed 2 on engine-route-12 with its supply ECO stage: 0 violations on 292 windows
     - -
     - -
     - -
     - -
     - 0
     - 143,369 die
   * - slice-route-5
     - rsv_slice
     - 5ad662c
     - GDS; die 17,167.9 um2 at 439 rows, over the goal's 17,150
     - +10.0
     - 0
     - +8.6
     - -
     - 0
     - 17,168 die
   * - slice-route-6
     - rsv_slice
     - 4c7e5fd
     - GDS with the outline frozen at 438 rows, 63.4% planned
     - +9.5
     - 0
     - +7.9
     - -
     - 0
     - 17,090 die
   * - slice-whole-12
     - rsv_slice
     - 6fb9982
     - whole sign-off run of slice-route-6: SIGNOFF PASS, 69.97 mW (14.96 mW of standard cells, goal 15.85)
     - +13.4
     - 0
     - +7.7
     - -
     - 0
     - 17,090 die
   * - engine-route-13
     - rsv_engine
     - 6fb9982
     - supply ECO stage: 40 broadcast entries, 31 chains; port band +33.1 ps at the slow corner
     - +4.4
     - 0
     - +10.0
     - 106 edges at global route
     - 0
     - 143,369 die
   * - engine-route-14
     - rsv_engine
     - 5ad662c
     - detailed route: 88 violations at the fabric pins (73 M6 shorts over the south row); stopped
     - -22.1 (global route)
     - -
     - -
     - -
     - 88
     - 143,369 die
   * - engine-route-15
     - rsv_engine
     - 5ad662c
     - ECO stage, with port cells moved to their pins' x (stage not committed): 196 router violations left; stopped
     - -79.6 (global route)
     - -
     - -
     - 38 edges at global route
     - 196
     - 143,369 die
   * - eco-whole-8
     - rsv_engine
     - 6fb9982
     - whole sign-off run of engine-route-13 with its supply ECO stage: electrical failed (two read-return ports meet their registers with no buffer); stopped before drc and mutants
     - +4.4 (flow)
     - 0
     - +10.0 (flow)
     - -
     - -
     - 143,369 die
   * - engine-route-16
     - rsv_engine
     - 2eacbba
     - supply ECO stage: engine-route-13 with a port buffer on each of the two read-return inputs
     - +4.4
     - 0
     - +13.0
     - 106 edges at global route
     - 0
     - 143,369 die
   * - eco-whole-9
     - rsv_engine
     - 2eacbba
     - whole sign-off run of engine-route-16 with its supply ECO stage: SIGNOFF FAIL on the standard-cell power goal alone (24.40 mW, goal 21.63; listed in signoff/pending), 444.22 mW in all
     - +5.9
     - 0
     - +13.0
     - -
     - 0
     - 143,369 die
   * - rate-mix-1
     - rsv_engine
     - d81b428
     - RTL in Verilator, frames outside the benches: half the tiles mixed (32 edge, 16 box) 1.985 to 2.006 pixels a cycle on 256 tiles, 2.105 to 2.110 on 1,024; 35% mixed (45 edge, 19 box) 2.007 to 2.076; one band at the start, middle and end 2.199, 1.951, 1.605
     - -
     - -
     - -
     - -
     - -
     - -
   * - engine-route-17
     - rsv_engine
     - not committed (d81b428's RTL with a gate for each pixel lane of each broadcast entry)
     - global route: 6,077 overflowed gcell edges after repair (1,500 allowed) round the broadcast buffer; stopped
     - -92.7 (global route)
     - -19,199
     - -
     - 6,077 edges
     - -
     - 143,369 die
   * - engine-route-18
     - rsv_engine
     - e3ef941
     - supply ECO stage; root clock tree 304 buffers and 240 gates (3.13 mW by the router's estimate after the tree)
     - +7.8
     - 0
     - +12.8
     - 14 edges at global route
     - 0
     - 143,369 die
   * - slice-whole-13
     - rsv_slice
     - e3ef941
     - whole sign-off run of slice-route-6 (slice files unchanged since 4c7e5fd): SIGNOFF PASS, 69.97 mW (14.96 mW of standard cells, goal 15.85)
     - +13.4
     - 0
     - +7.7
     - -
     - 0
     - 17,090 die
   * - eco-whole-10
     - rsv_engine
     - e3ef941
     - whole sign-off run of engine-route-18, stopped after 30 minutes: its GDS was release 1.3's, since the GDS stage had not been run again, so lvs failed (3,426,900 shapes of the database missing from the GDS); power passed, 18.92 mW of standard cells
     - -
     - -
     - -
     - -
     - -
     - 143,369 die
   * - eco-whole-11
     - rsv_engine
     - e3ef941
     - whole sign-off run of engine-route-18 with its supply ECO stage: SIGNOFF PASS, 30 passed; 438.74 mW in all, 18.92 mW of standard cells (goal 21.63)
     - +5.0
     - 0
     - +12.5
     - -
     - 0
     - 143,369 die
