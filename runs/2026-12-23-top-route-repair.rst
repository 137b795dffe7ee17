Top on the routed partition's views: repair on the global routes, and a first detailed pass
===========================================================================================

The build folder of run ``73860d7`` survived on this machine: the partition built to its final
stage and views, and the top built on those views up to its tree. This record covers the top's
global route stage on those views (run ``73860d7``; the flow up to that stage is unchanged since),
scratch sessions on the trial top of run ``73860d7`` (views of the partition's tree database, its
own build folder), the route stage's repair on the global routes that they led to (``17b7124``
and ``43f2578``), a detailed pass of the trial's old global routes, and the partition's sign-off
run on its unchanged database.

A note on the stage stamps: a first ``make`` named the build folder by its full path, which
changed the level settings that each stamp holds, and so reran the partition's synthesis,
floorplan, scan and grid stages before it was stopped. Run again under the folder's usual name,
those stages gave databases whose sums equal those that the later stamps hold (the grid
database's sum is the one in the global placement stamp), so nothing after them reran.
``17b7124`` changed ``flow/scripts/route.tcl`` only by a hook that a level without its own
``repair_groute.tcl``, the partition, does not take, and the partition's route stage was not run
again for it: its stamp was renewed by hand and its database kept. A build from an empty folder
runs that stage with the new script.

The top's global route on the routed partition's views
------------------------------------------------------

``make gstm-groute`` at 8 threads ran the stage on the routed partition's views in 233 minutes
(5.4 GB peak), beside the scratch sessions, the partition's sign-off and a CI run:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - first global route, ten rounds
     - no overflow, 3,487,515 um, 88 minutes
   * - electrical repair on placement
     - 2,023 slew misses, 1,952 buffers
   * - fresh route of the repaired netlist
     - no overflow, 3,529,128 um, 114 minutes (34 in the trial)
   * - three rounds of repair on the fresh routes
     - 2,461, 525 and 514 slew misses on the placement estimate
   * - timing on the global routes, both corners in one session
     - -208.2 ps at SS (TNS -11.2 ns), hold -58.5 ps at SS; FF setup -100.6 ps and hold
       -354.9 ps, read with both corners loaded; 450 pins over the 320 ps slew limit, up to
       760.2 ps at a trunk buffer's input

The worst path runs from P0's response read data (473.8 ps from its clock pin in the view) through
the three OR links of response transport 3's side 1, each driving about 29 fF of wire with 172 to
196 ps of delay, into the side register, with 384.6 ps of slew at its input; then request valid
and address pins of P3 and P0. Against the trial on the tree views (-253.0 ps, 594 slew misses),
the routed views' figures are better, and the same placement-estimate misses remain.
The stage's congestion map, all layers together, is ``runs/gstm_routed_views_congestion.png``:
the partitions read full, since their own layers up to M5 are blocked, and the bands beside
them read 80 to 100% along most of the strip.

Repair on the global routes' own parasitics
-------------------------------------------

The global route stage's rounds on the fresh routes estimate what they change on placement,
because the incremental router once stopped inside a repair on global-route estimates
(GRT-0183). On the trial's global route database (views of the partition's tree database, both
corners in one session: -253.0 ps at SS, 594 pins over the slew limit), the worst path's last
wire into P3's request address pin reads 32.8 fF and 230.5 ps of slew on placement but 51.2 fF
and 607.9 ps on its global route, which runs mostly on M2 to M4 through the full bands. The
guides saved in the database give the same figures when read back in a new session. In scratch
sessions with SS alone, one thread each:

.. list-table::
   :header-rows: 1

   * - step on the trial's global routes, each routed incrementally
     - setup at SS
     - TNS
     - hold at SS
     - pins over the slew limit
   * - as the global route stage left them
     - -253.0 ps
     - -15.3 ns
     - -68.7 ps
     - 591
   * - slew repair on global-route parasitics (890 buffers on 640 nets)
     - -183.6 ps
     - -9.86 ns
     -
     - 5
   * - then setup repair there (41 buffers, 1,023 cells resized)
     - -62.6 ps
     - -0.34 ns
     - -68.7 ps
     - 5
   * - a second round of both (both corners loaded)
     - -64.3 ps
     - -0.34 ns
     -
     - 4
   * - hold repair at SS with a 15 ps margin (489 hold buffers)
     - -63.6 ps
     - -0.35 ns
     - -3.4 ps (FF -17.5 ps)
     - 5
   * - hold repair at SS with a 35 ps margin (1,203 hold buffers)
     - -58.1 ps
     - -0.33 ns
     - +19.9 ps (FF -10.8 ps)
     - 5

The router stopped on nothing. Slew and setup repair took 10 minutes, hold repair 18. The hold
misses are on the entry registers of core ports 4 and 7, whose gated branches arrive about 146
ps after the input budgets' reference register on the global routes (773.7 against 627.2 ps at
SS); with the 35 ps margin, FF keeps -10.8 ps on the prefetch engine's beat registers behind the
AXI read data, which meet hold at SS by more than the margin. With both corners loaded, hold
repair stood for over 20 minutes at its first endpoint, the sensor's enable pin, whose -394.8 ps
at FF is the slow corner's latency up to the sensor clock's divider and not a miss that one
corner alone shows; that session was stopped. The worst setup paths left are the AXI inputs
into the prefetch engine's state (-42 to -64 ps), transport gate enables and a few request
address pins of P3.

Since ``17b7124`` and ``43f2578``, the top's route stage does this before its detailed route
(``flow/gstm/repair_groute.tcl``): slew repair, setup repair, then hold repair at SS with 35 ps,
each routed incrementally, in the stage's one-corner session.

A detailed pass of the trial's global routes
--------------------------------------------

To learn the detailed router's time on this outline, the trial's global routes (without the
repair above) were routed with 6 threads beside the top's global route stage. Pass 0 took 65
minutes and left 125,986 markers, mostly shorts and end-of-line keep-outs on M2 to M4; pass 1
ran at about 30% after 22 minutes and was stopped. Wire length 3,608,266 um (M2 827,236, M3
675,593, M4 893,057, M5 405,702, M6 652,970, M7 153,705 um).

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   3067      0   3113      0    633      0    515      0
   EOL                  0   2550      0   3421      0   2804      0    873      0    356      0     56
   Metal Spacing      137   2455      0   5063      0   4789      0   1737      0   1757      0    140
   Short                0   9683   1047   8338    234  10433    348   3091     71   3028    154    340
   eolKeepOut           0  10773      0  10719      0  16694      0   5066      0   1925      0    446

The top's route stage
---------------------

``make gstm-final`` at 8 threads with ``ROUTE_PASSES=1`` (one detailed pass, so that the stage
could end within the session) started the route stage from commit ``43f2578`` on the global
route database above. Its repair on the global routes, SS alone:

.. list-table::
   :header-rows: 1

   * - step, each routed incrementally
     - setup at SS
     - TNS
     - hold at SS
     - pins over the slew limit
   * - as the global route stage left them
     - -208.2 ps
     - -12.6 ns
     - -28.4 ps
     - 450
   * - slew repair (1,012 buffers on 698 nets)
     - -145.2 ps
     - -4.11 ns
     - -30.5 ps
     - 4
   * - setup repair (14 buffers)
     - -74.2 ps
     - -0.32 ns
     - -30.5 ps
     - 4
   * - hold repair at SS with 35 ps (909 hold buffers on 1,446 endpoints)
     - -75.0 ps
     - -0.32 ns
     - +20.4 ps
     - 4

The repair took 35 minutes. FF was not timed in this session.

The detailed pass then ran with 8 threads and had reached 60% after 42 minutes with 234,247
markers counted so far (10% after 5 minutes with 20,111, 40% after 30 with 132,415), slower than
the trial's pass 0 on the old routes (40% after 26 minutes at 6 threads). The stage was still
running, unfinished, when this record was committed: its end, its database and the final stage
are not part of this record.

The partition's sign-off
------------------------

``signoff run signoff/gstm_bank_group.toml -j 6 --record`` on the partition's unchanged final
database and views (run ``73860d7``), with signoff 1.6d, took 57 minutes beside the top's global
route stage and ended SIGNOFF OPEN: 25 checks passed, slack and electrical are open with the
figures of runs ``3ad6973`` and ``8c4ff3a`` (setup -96.7 ps at SS, 248 of 12,062 endpoints; 4
pins over the slew limit at SS up to 338.3 ps and 32 at FF up to 328.7 ps; hold +2.6 ps), and
the 15 figures it wrote equal those already in ``runs/signoff.csv``. Mutant 105 survives as
before.

What is open
------------

- The top's route stage, with one detailed pass, had not ended when this record was committed,
  and its final stage and sign-off are not in it, so the top has no sign-off since run
  ``0d0d6fa``, and flat timing, the clock report and the IR split have not run on a route of
  this outline.
- Hold at FF after the route stage's repair was not timed; the trial's scratch session left
  -10.8 ps there on the prefetch engine's beat registers.
- The top's global route stage took 233 minutes, 114 of them in the fresh route, and its three
  rounds on the placement estimate are now followed by the route stage's own repair; whether
  those rounds still gain anything was not measured.
- The congestion map puts the bands beside the partitions at 80 to 100% of their capacity, and
  one detailed pass of the trial left 125,986 markers. Whether higher reductions on M2 to M4 (the
  top's are 0.15, 0.1 and 0.05) trade overflow for detailed routability was not tried.
- The partition keeps -96.7 ps at SS and its slew misses; its sign-off reads OPEN.
