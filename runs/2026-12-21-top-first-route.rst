Top first route, final database and sign-off
============================================

The top was rebuilt from its netlist with the partition's views written from the partition's
tree stage (column roots, run ``8006858``), since the routed partition was not ready when the
top started. Its global route kept three overflow rounds, and its detailed route and final
stage then read the routed partition's views (run ``542295d``). All stages ran with 8 threads.

Global route
------------

Run ``3caa8fa`` had stopped in the global-route stage's electrical repair on EST-0005 (no global
routes) after ``global_route -start_incremental``. With overflow left, the incremental router
drops the routes unless it is also given ``-allow_congestion``. With that flag the stage saved
its database:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:24:58
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2230521       1240659           55.62%             2 /  0 / 30
   M4             2291973       1234550           53.86%             3 /  0 / 102
   M5             2187688        394129           18.02%             1 /  0 /  7
   M6             2843246        847350           29.80%             4 /  0 / 181
   M7             4007730        107496            2.68%             1 /  0 /  2
   Total         16398582       4677508           28.52%            11 /  0 / 322
   ss setup -502.6 ps, tns -421396.9 ps, hold -122.5 ps
   ff setup -174.6 ps, tns -3659.6 ps, hold -423.8 ps

The global router restarts its overflow rounds each time it drops a clock net's non-default rule
(GRT-0273, 21 nets), which is why three rounds took 25 minutes.

Timing on the global routes
---------------------------

The worst setup paths are request write data from a core port's mapper register to the far
partition. Two things add up. Each trunk buffer takes 120 to 200 ps on its global route
(BUFx5 into 33 to 41 fF), and the top's registers are clocked later on the routes than the tree
stage's estimate gave: the path above starts at 772 ps, while the taps were padded to 609 ps at
SS on the placement estimate and the partitions' pins arrive at 309 ps.

.. code-block:: text

   772.0  u_core_port3.map_wdata[122]$_DFF_P_/CLK
   ...    place31916/Y (BUFx5)  122.6 ps, place31915/Y (BUFx5) 200.0 ps, place31914/Y (BUFx6f) 163.5 ps
  1899.2  u_bank_group0/col0_req_wdata[506]
  1396.6  data required time (partition clock pin 1218.1, library setup time 205.4)
  -502.6  slack

Other findings, not yet mended:

- ``scan_mode`` and the reset synchronizers' constant inputs are held by case analysis or tied,
  so the electrical repair leaves their nets unbuffered: slews up to 4.69 ns at the pins of
  ``_24186_`` and its neighbours, 2.86 ns at the test-mode select of ``u_sensor_pin_mux``, and
  2.50 ns at ``u_hreset_sync``.
- Timing repair cloned the sample clock's mux (``clone_1_u_sensor_if.u_sample_clock_mux.u_mux``,
  placed beside the sensor at x = 471 um, while the original stays at x = 257 um), so the
  divider's inverter drives 39 fF across 215 um (497 ps slew at SS) on the sensor clock's path.
- With both corners loaded in the tree stage, ``sensor_clk`` takes the slow corner's latency at
  the fast one, so the FF hold figures of the tree and global-route stages (-576.6 and
  -423.8 ps, from ``sensor_trip_pin`` and ``sensor_enable_pin``) are not results; sign-off
  times one corner at a time.

Detailed route
--------------

A detailed route with up to 20 passes was started on the global route and stopped in its first
pass (63,892 markers at 60% after 31 minutes), since the first pass alone would take about an
hour and the later passes longer. A second start with two passes was stopped at the same point
after 39 minutes, because two passes would not have ended in time for the final stage and
sign-off in this round. The route that finished ran one pass (``ROUTE_PASSES=1``).

One pass took 50 minutes with 12 threads and left 105,634 markers, mostly end-of-line keep-out,
spacing and shorts on M2 to M4, where the band cells' pins and the trunks meet:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2361      0   2311      0    735      0    487      0
   Metal Spacing       14   2396      0   4077      0   5157      0   1854      0   2455      0    124
   Short                0   9514    760   4716    122   9987    217   1896     91   2365    234    485
   eolKeepOut           0  10557      0   6939      0  13932      0   3445      0   1133      0    485
   worst slack max -211.00   (SS, placement estimate)
   worst slack min -58.46

Final stage and sign-off
------------------------

The final stage placed 1,793,748 fillers, connected the supplies, wrote the database and
extracted it. Its timing, with the three corners in one session:

.. code-block:: text

   ss setup -603.9 ps, tns -765433.2 ps, hold -121.1 ps
   tt setup -397.7 ps, tns -135781.6 ps, hold -311.7 ps
   ff setup -272.8 ps, tns -22889.7 ps, hold -426.0 ps

The hold figures carry the slow corner's ``sensor_clk`` latency at TT and FF and are not results.
The GDS stream first stopped on the sensor, which has no layout (``cell thermal_sensor has no
layout``), and keeps it a black box since ``4ec7e52``; the top's GDS is 396 MB with the four
partitions' layouts merged.

A whole ``signoff run signoff/gstm.toml -j 12 --record`` was then started and had not ended when
this record was written. Its first lines:

.. code-block:: text

   ERROR rtl          error run: yosys exited with 1: layout/final.v:212993: ERROR: Failed to detect width for identifier \trunk_11!
   ERROR structure    (the same)
   ERROR crossings    (the same)
   ERROR equiv        (the same)
   ERROR gatesim      error final/build: (the same); error synth/build: the synth netlist lacks the RTL's ports core0_req_x, core0_req_y, ...
   PASS  lock size design bench coverage mutants placement

The floorplan named each trunk buffer and its output net alike (``trunk_11``), which Verilog does
not allow and which also left the final stage's SPEF pins unmatched (STA-1652). The nets are
named ``trunk_net_N`` since ``e9b4007``, which the next build of the top takes.
