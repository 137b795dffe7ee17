The top rebuilt with the resumed descriptor
===========================================

Commit ``c4296d2`` changed the prefetch engine so that a descriptor which an earlier
descriptor's AXI error stops after its first burst is resumed after the clear. The engine sits
in the top, so the top was rebuilt from synthesis with ``make THREADS=8 ROUTE_PASSES=1 handoff``
on a tree whose flow inputs are those of ``c4296d2`` (run ``c4296d2``). The partition's stages
were kept. Its abstract stage ran once more, because ``abstract.tcl`` had changed in ``11cd700``
since its views were written, and its LEF and six Liberty files came out byte for byte equal to
those of the scratch copy written with that script in run ``e59aff1``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run ``e59aff1``
     - run ``c4296d2``
   * - placement, SS
     - -111.2 ps
     - -8.2 ps
   * - tree, SS (SS and FF in one session)
     - -92.4 ps, TNS -1.3 ns
     - -370.9 ps, TNS -4.9 ns
   * - first global route, SS
     - -371.7 ps, 36 overflow
     - -516.0 ps, TNS -166.3 ns, 2 overflow
   * - route stage, after repair on the global routes
     - -290.6 ps, TNS -21.3 ns
     - -428.7 ps, TNS -10.5 ns, 269 slew misses
   * - route stage, fresh global route
     - -284.8 ps, 1,767 overflow
     - -343.5 ps, TNS -78.4 ns, 650 overflow
   * - one detailed pass
     - 50,873 markers
     - 48,357 markers
   * - final stage, SS
     - -328.6 ps, TNS -159.7 ns, hold -56.7 ps
     - -313.2 ps, TNS -127.1 ns, hold -56.6 ps
   * - design area
     - 89,203 um2 (33%)
     - 89,132 um2 (33%)

The stages took 13 s for synthesis, 25 s and 6 s for the floorplan and scan, 583 s for the grid,
335 s and 82 s for placement, 426 s for the tree, 2,229 s for the global route stage, 4,122 s for
the route stage (22.1 GB peak) and 1,569 s for the final stage.

The temperature flag after the tree
-----------------------------------

From the tree on, the worst endpoint is ``u_sensor_if.temp_seen``, the core-domain register
that notes the sensor's first temperature. A scratch session on the tree database with SS alone
read:

.. code-block:: text

   u_sensor_if.u_sensor/clk          1040.56   (divider register, sample clock muxes)
   u_sensor_if.u_sensor/temp_valid   1459.15
   place29495/Y                      1741.65   (four repeaters westward)
   u_sensor_if.temp_seen/D           1892.26   required 1547.73, slack -344.53

The sensor is clocked through the divider register and the two sample clock muxes, about 360 ps
after the core registers, and gives ``temp_valid`` 419 ps after its clock, so the path has
little room for wire. On the placement of this run ``temp_seen``, ``throttle`` and
``enable_local`` sit at x = 220 um, beside the sensor interface's reset stage and the trip
registers, 410 um west of the sensor (x = 632 um); in run ``e59aff1`` they sat at x = 629 to 640
um and the path met by about 40 ps. With ideal clocks at placement the path has the sensor's
360 ps of extra latency to spare, so the timing-driven placer does not hold the register near
the sensor, and no step of the flow places these registers. The
final stage still reads the path as the worst (-313.2 ps), with the transports into P0 and P3
next (-302.2 ps on ``u_bank_group0/col0_req_addr[9]``).

A scratch run at 4 threads moved ``temp``, ``temp_seen`` and ``alarm`` and their D pins' drivers
onto the sensor's pins after global placement (in the manner of the reset stages). It read
-329.6 ps on the same path after the tree. The repeaters that timing-driven placement had put on
the net towards the register's old site stayed where they were, so the net still ran about 275 um
west and back. The flow was not changed.

Sign-off
--------

``signoff run signoff/gstm.toml --only slack,electrical -j 8`` (signoff 1.6d) on the final
database, with its own output folder, reported after 41 minutes. A second run with ``--only
sdc,constrained,exceptions,crossings -j 4`` and its own folder started eleven minutes later, beside
it. Both read SIGNOFF PARTIAL.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - slack
     - open, 29 of 42: setup -302.2 ps at SS in func (2,123 of 31,605 endpoints, TNS -135.7 ns,
       ``g_request_transport[1].g_set[0].addr_q[1]`` into ``u_bank_group0/col0_req_addr[9]``),
       -122.3 ps at TT (28 endpoints, the same path) and -22.4 ps at FF (2 endpoints,
       ``temp_valid`` into ``temp_seen``); hold in func -12.8 ps at SS (5 endpoints, a scan
       link between the transports), -10.6 ps at TT (28) and -24.1 ps at FF (146,
       ``u_bank_group2/col0_rsp_rdata[330]`` into a response transport's side register);
       output hold of ``axi_araddr[6]`` from ``u_prefetch.piece_beat[1]`` -27.8 ps at SS (15 of
       1,111 endpoints) and -11.6 ps at TT, +0.6 ps at FF; shift setup passes, shift hold
       -129.4, -98.0 and -78.8 ps at SS, TT and FF from ``u_sensor_if.alarm`` into the sensor
       domain's scan links
   * - electrical
     - open, 7 of 13: 2,483 pins over the 320 ps slew limit at SS, 1,138 at TT and 1,017 at FF,
       worst ``trunk_33/A`` (893.4 ps at SS), ``u_bank_group1/col1_req_write[8]`` (729.1 ps),
       then clock gates' test enables on ``scan_en``'s net (``gatecopy_21/SE`` 673.2 ps)
   * - crossings
     - pass, 10 of 10
   * - sdc, constrained, exceptions
     - pass, 21, 19 and 3 items, after 74 minutes (timed endpoints 75,955, 18 exceptions over
       613 endpoints)

The endpoint slacks in sign-off's ``sta.tsv`` give ``temp_seen`` -297.5 ps at SS, -120.5 ps at
TT and -22.4 ps at FF, and ``scan_en`` in shift, to 10,483 endpoints:

.. code-block:: text

   SS  setup +981.4 ps (u_bank_group3/scan_en), hold -10.0 ps (u_prefetch.u_drain.wr_wdata[108]/SE)
   TT  setup +1,817.4 ps (u_bank_group3/scan_en), hold -11.3 ps (u_prefetch.u_drain.wr_wdata[108]/SE)
   FF  setup +2,221.5 ps (u_bank_group3/scan_en), hold -9.0 ps (u_prefetch.u_drain.wr_wdata[108]/SE)

Against run ``e59aff1``'s slack item, setup at SS is 26.4 ps better and TNS 30.7 ns smaller, func
hold is better at every corner, and ``scan_en``'s hold went from +67.6 ps at SS and +29.3 ps at FF
to about -10 ps at every corner; ``axi_araddr``'s output hold, which passed there, now misses.
Neither change was traced. The slew misses at SS rose from 2,424 to 2,483, and their worst fell
from 1,076 to 893 ps.

Not run
-------

The top's whole sign-off, flat timing, the clock report and the IR split were not run on this
database, and no tool has read its hand-off views back. The partition was not rebuilt; its
figures are those of run ``e59aff1``. The fix for ``temp_seen``'s placement was not made.
