The top of run e59aff1 routed, its views, and the scan enable at the top
=========================================================================

The top of run ``e59aff1`` had been stopped in its route stage's second detailed pass (run record
"The scan enable timed in shift, the prefetch queue's error mend and the top's abstract"). Its
stages up to the global route were kept, and ``make THREADS=8 ROUTE_PASSES=1 handoff`` at commit
``2550392``, whose flow inputs are those of ``e59aff1``, ran the route stage, the final stage, the
top's abstract and the hand-off copy. The abstract stage ran with commit ``11cd700``'s
``abstract.tcl``, which came in while the route stage ran.

Views without the input driver
------------------------------

The top's budgets give every input a ``BUFx4_ASAP7_75t_L`` driving cell. With a driving cell set,
the timer ignores ``set_input_transition``, so the abstract script's two slew views were equal and
every arc counted the driver. A scratch session on run ``e59aff1``'s tree database read, on
``ahb_haddr[2]`` at SS, 43.5 ps of slew and 34.9 ps of driver delay whether 10 or 320 ps of
transition was set; ``set_drive 0`` did not clear the cell. With ``set_driving_cell`` made a no-op
before the constraints are read (commit ``11cd700``), the same session read 10 and 320 ps of slew
and no driver delay. The SS view written from that database then had clock arcs 28.8 ps shorter
(570.0 to 541.2 ps on the first output) and setup tables that differ between the two slews (314.3
and 314.3 ps before, 331.7 and 372.1 ps after). The partition's budgets already left the driver
out in a view's session: its views, written again with the change on the routed partition of run
``e59aff1`` (scratch copy, 4 threads), are byte for byte those of the build.

Route and final stages
----------------------

The route stage took 4,605 s (23.1 GB peak). Its repairs on the global routes and its fresh global
route gave the figures of the stopped run to the tenth of a picosecond (-290.6 ps after repair,
-284.8 ps and 1,767 overflow on the fresh route), and its one detailed pass left 50,873 markers.
The final stage took 1,819 s (22.0 GB) and read, on the extracted routes:

.. code-block:: text

   ss setup -328.6 ps, tns -159652.9 ps, hold -56.7 ps
   tt setup -128.6 ps, tns -1999.8 ps, hold -283.5 ps
   ff setup -184.5 ps, tns -1645.9 ps, hold -423.4 ps

The TT and FF lines come from one session with the three corners loaded, so their clock latencies
mix corners; sign-off's figures below are one corner a session. Design area 89,203 um2 (33%). The
stage's worst slew is 499.1 ps on ``load_slew48714/A``; sign-off's slew figures are below.

Views
-----

The top's abstract stage took 623 s for the three corners, one session each. The LEF gives
the outline, 1,288.8 x 214.8 um, and the pins; each Liberty view has 2,700 pin groups, 4,021 arcs
on ``clk`` and 136 on ``ahb_hclk``. ``make handoff`` copied GDS (710 MB, partitions merged), LEF, Liberty at SS, TT and
FF, netlist, SPEF and the constraints of both modes to ``build/handoff``. The views were not read
back by another tool.

Scan enable at the top
----------------------

Shift mode on the final database, with its SPEF and the routed partition's views (scratch
sessions, one corner each):

.. code-block:: text

   SS  scan_en setup +526.1 ps (u_bank_group3/scan_en), hold +79.5 ps
       (u_prefetch.u_drain.wr_wdata[120] SE)
   FF  scan_en setup +1,955.0 ps (u_bank_group3/scan_en), hold +16.1 ps
       (u_prefetch.beat_data[169] SE)
   SS  whole shift mode: setup +495.7 ps, hold -130.3 ps
   FF  whole shift mode: setup +675.9 ps, hold -81.0 ps

The scan enable's hold misses on the tree database (-63.7 ps at SS, -117.3 ps at FF) are gone
after the route stage, whose hold repair treats ``scan_en`` as a free input. Its setup fell from +3,117.9 ps on the tree database's placement
estimate to +526.1 ps at SS on the extracted routes, where the net runs as one chain of about 50
``BUFx24`` repeaters with up to 90 loads each, 6.9 ns from the port to P3's pin. Which stage built
that chain was not traced.

Sign-off
--------

``signoff run signoff/gstm.toml --only slack,electrical,sdc,constrained,exceptions,crossings -j 8``
(signoff 1.6d) on the final database, with its own output folder. Its timing sessions ran one at a
time, about 7 minutes each; slack and electrical reported after 51 minutes and the whole run took
90 minutes. It reads SIGNOFF PARTIAL: 4 items pass, slack and electrical are open.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - slack
     - open, 32 of 42: setup -328.6 ps at SS in func (2,577 of 31,590 endpoints, TNS -166.4 ns,
       request transport 6's write data into P3's column 1 write data), -128.6 ps at TT (43) and
       -29.6 ps at FF (1), request transport 7's address into P0; ``axi_arvalid`` -8.4 ps at SS
       from the west reset stage; hold in func -23.8 ps at SS and -17.6 ps at TT
       (``core0_req_y[4]`` into core port 0's entry registers) and -33.0 ps at FF (439 endpoints,
       a response transport's register into a request transport's scan input); shift setup
       passes, shift hold -130.3, -100.0 and -81.0 ps at SS, TT and FF on the sensor domain's
       scan links
   * - electrical
     - open, 7 of 13: 2,424 pins over the 320 ps slew limit at SS, 986 at TT and 864 at FF, worst
       ``scan_en``'s net into clock gates' test enables (``gatecopy_29/SE`` 1,076 ps at SS), then
       scan flops' SE pins and partition request pins near 600 ps
   * - crossings
     - pass, 10 of 10
   * - sdc, constrained, exceptions
     - pass, 21, 19 and 3 items

Sign-off's shift timing (``sta.tsv`` of each shift session) times ``scan_en`` to 10,474
endpoints at each corner:

.. code-block:: text

   SS  setup +541.6 ps (u_bank_group3/scan_en), hold +67.6 ps (u_prefetch.u_drain.wr_wdata[120]/SE)
   TT  setup +1,472.5 ps (u_bank_group3/scan_en), hold +42.7 ps (u_prefetch.u_drain.wr_wdata[120]/SE)
   FF  setup +1,937.9 ps (u_bank_group3/scan_en), hold +29.3 ps (u_prefetch.beat_data[169]/SE)

Against run ``9d0e187``'s slack item (the same outline before the prefetch queue's mend, 59,824
markers), setup at SS is 2.2 ps worse, the slew misses at SS fell from 3,252 to 2,424 and their
worst rose from 703 to 1,076 ps.

Not run
-------

The top's whole sign-off (its IR item alone was still running after 2 h 35 min in run ``43f2578``), flat
timing, the clock report and the IR split were not run on this database. The partition was not
rebuilt; its figures are those of run ``e59aff1``.
