The top's ECO on the routed database of run c4296d2
===================================================

Run ``c4296d2`` left the routed top with sign-off figures worse than those stated before it:
``scan_en`` short of hold by 10.0, 11.3 and 9.0 ps at SS, TT and FF into the prefetch drain's
scan flops, ``axi_araddr`` short of output hold by 27.8 ps at SS, shift hold -129.4 ps at SS on
the sensor domain's scan links, and 2,483, 1,138 and 1,017 pins over the slew limit at SS, TT
and FF. The route stage repairs hold on the global routes, at SS in the functional mode with
``scan_en`` free, and no later stage repaired anything, so what the detailed routes lost stayed
lost. In that repair session ``scan_mode`` is 0, so the sensor registers were timed on the
divided clock, while in shift they take ``clk`` through their mux.

The ECO stage of commit ``368cda6`` mends both on the routed database. The top was not rebuilt:
the stage ran on run ``c4296d2``'s ``5_2_route.odb``, with that run's RTL in the work tree
(``rtl/gstm_prefetch.sv`` of ``c4296d2``; commit ``6d53594`` rewrote two of its state choices,
and a yosys equivalence run proved the two modules equal), as ``make THREADS=8 ROUTE_PASSES=1
ECO_ROUTE_PASSES=2 handoff``. Its stages before the ECO kept their databases, since their inputs
had not changed.

The stage
---------

``flow/scripts/eco.tcl`` extracts the routed database in a session of its own, then runs one
session a corner, SS first and FF second, each on the database that the one before saved, as
sign-off reads one corner a session. Each session:

- takes the SPEF for every net that no session changed, and the placement estimate for the rest;
- in the shift mode, read first on the fresh session so that the sensor registers take ``clk``
  through their mux, repairs slew (``repair_design``, 10% margin, with ``scan_mode`` and the
  dont-touch cells freed so that it reaches ``scan_en``'s nets), then puts hold buffers on scan
  inputs and scan enables short of 5 ps of hold (an ``HB4xp67`` where more than 40 ps short, else
  an ``HB1xp67``, up to twelve rounds);
- in the functional mode puts hold buffers on register data pins short of 5 ps, where setup at SS
  leaves more than 100 ps (the FF session reads SS's setup from a file that the SS session
  writes, less 60 ps for each buffer that it adds), and at SS lets the resizer repair the rest of
  hold (ports among them), with its own guard on setup;
- legalizes the new cells with every other cell locked, and removes the wires of each net whose
  pins changed or moved.

The last session then routes the nets without wires globally, those nets alone, and removes the
wires of every other net too, and a fresh session routes every net on its guides. Setup is not
repaired.

Three faults shaped it, each met in a run of the stage that was stopped or failed:

- Incremental global routing (``-start_incremental``, ``-end_incremental``) in a fresh session on
  the route stage's guides (650 overflow) stood in the maze router for over 50 minutes with the
  2,230 nets of the SS session, with 50 and with 10 overflow rounds, and a scratch run with one
  round for over 16 minutes; none ended. The changed nets alone took 18 seconds in a scratch
  session (``grt::add_net_to_route``), so their routes see no other net's usage.
- Estimating one net on the placement (``est::estimate_parasitic_net``) stopped the FF session
  with a segmentation fault in ``est::EstimateParasitics::computeAverageCutResistance``. A
  placement estimate of every net before the SPEF is read readies the estimator.
- With the wires of the unchanged nets kept, the detailed router still assigned tracks to every
  net and routed all of them in its first pass, and stopped three times with ``[ERROR DRT-1231]
  Pin ... does not have access point``, each time on another net whose wires had been kept
  (``u_core_port0.rsp_rdata[19]/D``, ``u_core_port7.map_wdata[96]/D``,
  ``u_core_port1.g_entry[1].stored[115]/SI``). So every net is now routed afresh on its guides.

A slew repair judged on the global routes' parasitics in place of the extracted ones was tried
once: the global routes gave 1,797 pins over at SS where the extraction gives 2,483, and that
repair (1,432 buffers) left 1,246 on the SS session's estimate, against 978 for the repair on
the extracted parasitics, so the stage keeps the latter.

The sessions' own figures
-------------------------

On the extracted parasitics, with the changed nets on the placement estimate:

.. list-table::
   :header-rows: 1

   * - step
     - SS
     - FF
   * - shift, before
     - setup +446.0 ps, hold -129.4 ps, 2,483 slew misses
     - setup +662.6 ps, hold -24.1 ps, 666 slew misses
   * - slew repair
     - 3,412 nets found, 2,018 buffers, 58 cells resized; 978 misses left
     - 533 nets found, nothing changed; 666 left
   * - shift hold buffers
     - 15, 3 and 1 pins in three rounds; hold -27.3 ps left, on ``axi_araddr``'s output hold
     - 190, 45 and 2 pins; -24.1 ps left, on a data pin
   * - func, before hold repair
     - setup -302.2 ps (TNS -96.1 ns), hold -27.8 ps
     - setup -22.4 ps, hold -24.1 ps
   * - func hold buffers
     - 11 pins, then the resizer: 17 endpoints, 29 buffers; hold +5.3 ps
     - 201, 28 and 3 pins; hold -2.9 ps
   * - cells
     - 2,077 added, 58 resized, none removed; wires of 2,230 nets removed
     - 469 added; wires of 367 nets removed

The global route of the 5,143 nets without wires finished with congestion.

The detailed route
-----------------

The last session removed the wires of the other 97,000 or so nets, and a fresh session routed
every net on its guides with two passes (``ECO_ROUTE_PASSES=2``). The first pass left 50,503
markers in 20.5 minutes (the route stage's one pass had left 48,357), the second 13,908 in 19.5
minutes (M3 shorts 1,026, M4 end-of-line keep-outs 2,315, M3 and M2 end-of-line keep-outs 1,306
and 1,218), at 8 threads. No antenna rule was broken. The stage took 3,225 s (18.0 GB peak), the
stopped and failed runs above not counted.

The final stage
---------------

The final stage read ``5_3_eco.odb`` and took 1,521 s. With three corners in one session it
reads -321.5 ps at SS (TNS -92.4 ns), against -313.2 ps on the route of run ``c4296d2``, on
``temp_valid`` into ``temp_seen``; the sensor's clock arrives 1,081.6 ps after the edge there and
the register's 657.8 ps. The design area is 89,644 um2 (33%), against 89,132 um2. The abstract,
Liberty views and hand-off copy were rebuilt from it, and ``runs/gstm_final_layout.png`` is its
picture.

Sign-off
--------

``signoff run signoff/gstm.toml --only slack,electrical -j 8`` (signoff 1.6d), with its own
output folder, reported after 40 minutes; it read SIGNOFF PARTIAL, both items open. Against run
``c4296d2`` (sign-off's figures, partial runs):

.. list-table::
   :header-rows: 1

   * - item
     - run ``c4296d2``
     - with the ECO stage
   * - setup, func, SS
     - -302.2 ps, 2,123 endpoints, TNS -135.7 ns (``temp_seen`` -297.5 ps)
     - -305.8 ps, 1,696 endpoints, TNS -100.5 ns, on ``temp_seen``; the transports -300.6 ps
   * - setup, func, TT and FF
     - -122.3 ps (28), -22.4 ps (2)
     - -128.4 ps (16), -29.3 ps (2), on ``temp_seen``
   * - hold, func, SS, TT, FF
     - -12.8 ps (5), -10.6 ps (28), -24.1 ps (146)
     - -19.8 ps (4), -12.8 ps (2), -6.9 ps (21)
   * - hold, shift, SS, TT, FF
     - -129.4, -98.0 and -78.8 ps
     - -18.2 ps (3), -11.4 ps (2), -6.9 ps (22)
   * - ``scan_en`` hold into SE pins, SS, TT, FF
     - -10.0, -11.3 and -9.0 ps
     - +42.1, +24.5 and +19.0 ps
   * - ``axi_araddr`` output hold, func, SS, TT, FF
     - -27.8, -11.6 and +1.3 ps
     - +8.8, +16.1 and +20.0 ps
   * - sensor domain's scan links, shift, SS, TT, FF
     - -129.4, -98.0 and -78.8 ps
     - +5.4, +3.4 and -0.8 ps (``alarm`` into ``sensor_trip_pin[0]``)
   * - pins over the slew limit, SS, TT, FF
     - 2,483, 1,138 and 1,017
     - 869, 567 and 601 (``trunk_33/A`` 910.7 ps at SS)

The worst hold at SS and TT, in both modes, is now ``core7_req_wdata[112]`` into
``u_core_port7.g_entry[1].stored[112]`` and ``g_entry[0]``, and at SS also ``core7_req_wdata[127]``.
The SS session had left those pins with more than its 5 ps margin, and the paths lost about 25 ps
once every net, the clock nets among them, was routed again; which wire or clock branch
changed was not traced. The FF session puts hold buffers on a scan input only with setup to spare
at SS, and the sensor's scan inputs have no setup path in the functional mode, where their scan
inputs from ``clk`` are false paths, so the link into ``sensor_trip_pin[0]`` took none at FF.

``temp_seen``'s path lost 8.3 ps against sign-off's figure on run ``c4296d2`` (-297.5 ps) and is
now the worst, 3.6 ps worse than the worst endpoint of that run. The ECO stage changed no cell on
it; the routes of its repeater chain were made again. The register still stands 410 um west of
the sensor.

A second run, ``--only sdc,constrained,exceptions,crossings -j 4`` with its own folder, started a
minute later beside it and reported after 72 minutes: SIGNOFF PARTIAL, all four items pass
(75,955 timed endpoints, 18 exceptions over 613 endpoints).

What is left
------------

- Setup at SS is 3.6 ps worse than sign-off's figure for run ``c4296d2`` (the temperature flag's
  path), and the worst functional hold at SS (-19.8 against -12.8 ps) and at TT (-12.8 against
  -10.6 ps) is worse on core port 7's write data input, though on fewer endpoints. The repair
  that the rule asks for, that no figure gets worse, is therefore not met. Mending them needs
  another ECO round, whose routing of every net takes about 40 minutes; it was not started.
- The ECO stage routes every net afresh, so each of its runs moves every wire of the design, the
  clock nets among them, after its repairs were judged.
- The slew repair leaves the nets that it judges met on its own estimate, among them the transport
  trunk into ``trunk_33`` and ``scan_en``'s branches into clock gates; why was not traced.
- The TT corner is not repaired by the stage.
- The top's whole sign-off was not run on this database.
