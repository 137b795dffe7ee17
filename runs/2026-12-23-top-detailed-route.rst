Top on the routed partition's views: detailed route, final stage and sign-off
=============================================================================

The build folder of run ``73860d7`` survived again, with the top's global route database on the
routed partition's views. The route stage that the previous record left at 60% of its first
detailed pass had stopped with the machine's session, and no route database was saved. This
record covers the route stage run again from the same sources (``43f2578``; the flow is unchanged
at ``ad88dc2``), the top's final stage, its first whole ``signoff`` run since run ``0d0d6fa``,
and one scratch global route with larger layer reductions.

Route stage
-----------

``make THREADS=8 ROUTE_PASSES=1 gstm-final`` ran the route stage in 135 minutes (19.9 GB peak)
and the final stage in 29 minutes (14.4 GB), beside the scratch global route below. The repair on
the global routes gave the figures of the previous record to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - step, slow corner alone, global-route parasitics
     - setup
     - TNS
     - hold
     - pins over the slew limit
   * - before repair
     - -208.2 ps
     - -12.60 ns
     - -28.4 ps
     - 450
   * - slew repair (698 slew misses found)
     - -145.2 ps
     - -4.11 ns
     - -30.5 ps
     - 4
   * - setup repair (185 endpoints found)
     - -74.2 ps
     - -0.32 ns
     - -30.5 ps
     - 4
   * - hold repair with a 35 ps margin (1,446 endpoints found)
     - -75.0 ps
     - -0.32 ns
     - +20.4 ps
     - 4

None of the three incremental global routes wrote a congestion report, which the router does only
when overflow is left. The first detailed pass took 92 minutes at 8 threads and left 329,407
markers, against 125,986 in the one pass of the trial's global routes (views of the partition's
tree database, without the repair), and with one pass set the stage stopped there. No antenna
violation was found, so no second routing followed. The router's report names the markers by type
and layer:

.. list-table::
   :header-rows: 1

   * - marker
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - M6
   * - short
     - 60,098
     - 3,886
     - 22,824
     - 514
     - 47,681
     - 539
     - 4,613
     - 8,007
   * - end-of-line keep-out
     - 29,685
     -
     - 24,869
     -
     - 35,116
     -
     - 10,166
     - 3,612
   * - metal spacing
     - 7,190
     -
     - 9,390
     -
     - 7,809
     -
     - 2,918
     - 2,409
   * - end-of-line spacing
     - 7,253
     -
     - 7,365
     -
     - 4,526
     -
     - 1,795
     - 563
   * - cut spacing table
     -
     -
     -
     - 6,859
     -
     - 7,675
     -
     -

The marker file lists at most 10,000 markers of each type, 63,936 in all. Binned by their
centres in a scratch script against the floorplan's regions, 30,506 of them lie in the north band,
27,116 in the south band, 5,730 in the west region, 178 in the two channels, 16 in the sensor slot
and 390 over the four partitions. So the bands hold nine tenths of the markers, on M2 to M4 most
of them. The standard cells there are sparse: a scratch count on the route database gives 32,667
cells with 4,817 um2 in the north band and 32,249 with 4,784 um2 in the south band, about 10% of a
band's 47,306 um2. What fills the bands is wiring. The transports run east to west, and on the
first global route of this build the horizontal layers carry most of the demand (M2 34.2%, M4
34.6%, M6 32.9% of their capacity, against M3 16.9%, M5 13.5% and M7 4.9%); the congestion map
(``runs/gstm_routed_views_congestion.png``) puts the bands beside the partitions at 80 to 100%.

Why this pass left 2.6 times the trial's markers was not traced: the two global routes differ by
the partition's views, by the repair's 1,012 slew buffers and 909 hold buffers and by their
incremental routes. A scratch pass of this build's global route database without the repair
(4 threads, beside the sign-off run) had counted 9,168 markers at 10% of the pass, where the
route stage had counted 20,111, and was stopped there after 14 minutes of routing to keep the
sign-off run's memory, so it decides nothing.

The route stage's own figures on the placement estimate, slow corner alone, are -67.1 ps (TNS
-0.33 ns) and hold -48.8 ps.

Larger layer reductions
-----------------------

The previous record asked whether the top's low reductions (0.15 on M2 down to 0 on M6 and M7)
leave the detailed router too little room. A scratch session on this build's tree database ran
the first global route with ten rounds of overflow repair, as the stage does, at 4 threads with
the reductions raised to 0.3 on M2 and M3, 0.25 on M4, 0.15 on M5 and 0.05 on M6 and M7:

.. list-table::
   :header-rows: 1

   * - reductions
     - overflow after ten rounds
     - wire length
     - time
   * - the stage's (M2 0.15, M3 0.1, M4 0.05, M5 0.05, M6 0, M7 0)
     - none
     - 3,487,515 um
     - 88 minutes at 8 threads
   * - raised (M2 0.3, M3 0.3, M4 0.25, M5 0.15, M6 0.05, M7 0.05)
     - 4,321 (M6 2,155, M4 1,363, M2 775, M5 18, M3 7, M7 3)
     - 3,913,637 um
     - 72 minutes at 4 threads

With more room kept back, the horizontal layers overflow, M6 the most, and the wire length grows
by 12%. The bands and the M6 over the partitions have no horizontal capacity to spare for the
router, so larger reductions alone trade markers for overflow. What would give the transports
room (taller bands or fewer horizontal wires across a cut) changes the floorplan or the RTL and
was not tried.

Final stage
-----------

The final stage extracted the route with its markers (87,422 nets) and timed all three corners in
one session: SS setup -91.8 ps (TNS -7.95 ns) and hold -59.0 ps, TT -44.7 ps and hold -255.2 ps,
FF -96.2 ps and hold -373.0 ps. The FF and TT hold figures come with the slow corner's latency
loaded beside them and are the two-corner artifact that the previous records describe; sign-off
times each corner alone. The worst setup paths are P3's request valid of column 1
(``u_bank_group3/col1_req_valid[3]``, -91.8 ps) and response transport 3's side 1 read data
registers (-75.9 to -85.9 ps), then response transports 5, 7 and 2. Four pins exceed the 320 ps
slew limit at SS, up to 341.95 ps, all at inputs of the route stage's slew buffers. The design
area is 88,492 um2, 45% of the core. The layout picture, where the M8 and M9 mesh covers most of
the outline, is ``runs/gstm_final_layout.png``.

On the final databases ``make check-floorplan-final`` passes every item of the top (SLVT 1.6% of
77,920 cells, 7.5% with the four partitions; 20 chains with 10,315 flops) and fails the
partition's utilization at 62.3% against 60%, as in run ``3ad6973``. The top's netlist holds
22,525 hold cells (``HB1`` cells) and 24,131 buffers. With the partition's 38,892 cells, the
whole design has 233,488 cells.

Scratch sessions on the final stage's database and parasitics, one corner loaded in each (func
mode): setup -91.8 ps at SS (TNS -12.0 ns) and +124.6 ps at FF; hold -7.2 ps at SS and -21.1 ps
at FF, the FF misses on core port 4's entry registers (-21.1 to -15.9 ps) and on the AHB
outputs ``ahb_hreadyout`` and ``ahb_hresp`` (-4.9 and -4.4 ps). The route stage's hold repair at
SS with a 35 ps margin thus left FF short by up to 21.1 ps after detailed routing. The grant path
misses by 28.6 ps at SS: ``u_bank_group2/req_hold[3]`` leaves P2 827.9 ps after its clock pin,
which the tree reaches at 331.8 ps, and meets request transport 3's far set valid at 1,443.2 ps
against 1,414.6 ps. ``throttle`` meets its 450 ps output budget by 346.3 ps at SS, 142.0 ps from
its register's clock pin (at 651.8 ps) to the pin.

Sign-off
--------

``signoff run signoff/gstm.toml -j 8`` (signoff 1.6d) started on the final stage's database at
14:34 and was still running its IR check (VSS) 2 h 35 min later, when this record was written; its
IR, routing, clocks, levels and constraint checks had not reported, and the run stopped with the
machine's session without a verdict. Those checks were run again with ``--only`` on the same
database, as the record on the timing views and the route repair gives. What it had reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants, placement, power,
       grid, parasitics, corners
     - pass
   * - crossings
     - fail: the static scan entry named ``u_ahb_regs.desc_src`` and ``scan_out``, which match
       no crossing, since ``scan_out[19]`` is budgeted against the fabric clock like the fabric
       chain's last register. With the entry renewed (``ef5a8cd``), ``signoff run --only
       crossings`` on the same database passes
   * - slack
     - open, 34 of 42: func setup -91.8 ps at SS (408 of 31,581 endpoints, TNS -9.9 ns); hold
       -8.4 ps at SS, -12.6 ps at TT and -18.4 ps at FF in func, ``ahb_hreadyout`` -5.3 ps at FF,
       shift hold -31.7 ps at SS on the sensor domain's scan links
   * - electrical
     - open, 7 of 13: 279 pins over the 320 ps slew limit at SS, 185 at TT, 316 at FF, worst
       ``trunk_33/A`` at 867 ps
   * - drc
     - open, 3 of 31 on the deck's 418 of the die's 2,090 windows: M4 may not bend 8,917, M4
       spacing 7,547 and 7,416, M5 spacing 3,052 and 868, M6 may not bend 545
   * - lvs
     - open, 6 of 7: 1,150 shorts, the supplies among them

Flat timing (``make flat-timing`` and ``make clock-report`` on these outputs and the partition's
of run ``73860d7``) fails: func setup -172.5 ps at SS (1,197 endpoints, request transport 3's
near set valid into P3's bank selects) and +93.4 ps at FF, hold -93.6 ps at SS and -69.1 ps at FF
in both modes, from the partitions' response registers into the response transports' side
registers. The clock report puts the top's 3,760 registers at 548.8 to 697.7 ps at SS (mean
631.2 ps) and the partitions' at means of 520.0 to 568.3 ps, so the partitions' registers are
clocked 63 to 111 ps before the top's on average, which the hold misses out of the partitions
pay. The CI run on ``ef5a8cd`` passed in 1,832 seconds beside the sign-off run.
