# Gampaha-STM

Gampaha-STM is the shared tile memory between the two rows of vision cores in one cluster of the
vision accelerator. Eight cores, four on the north edge and four on the south, each issue one
request per cycle: a tile read by 2D coordinate with a halo offset, or a 128-bit word write. The
64 KB memory is 16 banks of one 256x128 SRAM, held in four copies of one hardened bank-group
partition, and split into two halves for double buffering. A descriptor-driven prefetch engine
fills the idle half over a 256-bit AXI4 read master. An AHB-Lite slave on the fabric clock
carries configuration and the readout of an integrated thermal sensor, whose alarm drives
`throttle`. The kit is ASAP7 and the core clock is 1.1 GHz at SS, 0.63 V, 100 C.

![routed partition](runs/gstm_bank_group_layout.png)

The routed partition (final database of run `3ad6973`), 191.328 x 96 um: the two inner bank
macros side by side in the middle, a logic column on each side of them and the outer macros at
the ends, with M5 on top.

![placed top](runs/gstm_layout.png)

The top on its first global routes (run `e59aff1`), 1,288.8 x 214.8 um, drawn as macros over
placement density: the west region with the ping-pong buffers, the four partitions with their
channels, the sensor slot at the midpoint, and the bands of 59.4 um along the north and south
edges. Its congestion map is `runs/gstm_congestion.png`, where the bands beside the partitions
run at 80 to 100% of their capacity. The routed top of run `c4296d2` after the ECO stage of commit
`368cda6` (13,908 markers left), with the M8 and M9 mesh over most of the picture, is in
`runs/gstm_final_layout.png`.

The design is not signed off. The partition's latest whole `signoff` run (run `e59aff1`, the
figures of run `3ad6973` rebuilt a sixth time, with `scan_en` now timed in shift) reads OPEN: 25
checks pass, IR among them (0.33% against the partition's 0.5% share), and setup misses by
96.7 ps at SS on the bank macros' write data and the pair compare, while 4 pins at SS and 32 at
FF exceed the slew limit by up to 18 ps. Shift passes at every corner, with `scan_en` at +4.6 ps
of hold at TT.

The top's latest sign-off is that of run `43f2578`, in the earlier outline, on a detailed route
that kept 329,407 markers: setup -91.8 ps at SS, hold -18.4 ps at FF, 28 of 31 DRC rule items
failing, 1,150 LVS shorts and a static drop of 12.1% at the partitions' centres. Since then the
bands have grown to 59.4 um (outline 1,288.8 x 214.8 um), where a global route at the stock
layer reductions keeps a few tens of overflow, and the supply pads stand 40 um apart. On that
outline the long nets' global routes run about 1.5 times the placement estimate's length (run
record "Top: the placement estimate against the global routes"), so the top's global route stage
keeps its first routes unrepaired and the route stage repairs slew, setup and hold on those
routes' own parasitics. There the resizer's repairs estimate the nets that they change on the
placement until their incremental route, since with the routes as the source every repeater ran
the incremental router's overflow passes over the whole grid and the repairs stood for hours.
The prefetch engine's address handshake changed (below), and each partition's reset stage now
sits on its `rst_n` pin, which took P3's reset from -142.7 ps to +1.6 ps at SS on the first
global route. Rebuilt so on the routed partition's views (runs `cd8a54a` and `9d0e187`), the top
reads +61.6 ps at placement, -103.8 ps after its tree (SS alone, on the AXI read data into the
beat registers, whose hold delay cells are more than FF asks for), 97 overflow on its first
global route, and -198.6 ps (TNS -21.8 ns, 232 slew misses) after the route stage's repairs,
worst on requests into the partitions at the ends of the strip (run record "Top: the prefetch
engine's address handshake, the reset stages, and the global route stage"). The route stage's fresh global route of the repaired netlist then read -417.6 ps at SS, since the
repeaters had been placed and sized for the incremental routes; one detailed pass on it left
59,824 markers in 19 minutes, nine tenths of the listed ones in the bands, and the final stage
reads -326.4 ps at SS on the extracted routes (TNS -195.0 ns, response transport 5's side
registers and core port 3's entry registers the worst). Sign-off's slack and electrical items on that
final database (its clocks item was stopped after 40 minutes) read setup -326.4 ps at SS (TNS
-201.4 ns), hold -35.4 ps at SS and -28.5 ps at FF in func and -60.4 ps in shift, and 3,252 pins
over the slew limit at SS. The top on the new outline has no whole sign-off yet.

The top as it stands is run `c4296d2` (the prefetch engine's resumed descriptor, one detailed
pass in the route stage) with the ECO stage of commit `368cda6` (run record "The top's ECO on the
routed database of run c4296d2"). The top's final stage reads the ECO stage's database
(`flow/scripts/eco.tcl`). The stage repairs the routed top on its extracted parasitics, one
corner a session (SS, then FF): slew, then hold in shift and in the functional mode, by hold
buffers on the pins short of hold and, at SS, the resizer for the rest. It then routes every net
afresh on its guides, and it repairs no setup. Its two detailed passes left 13,908 markers, and
the final stage reads -321.5 ps at SS (TNS -92.4 ns). Sign-off's slack and electrical items on it
(signoff 1.6d, a partial run) read setup -305.8 ps at SS (1,696 of 31,605 endpoints, TNS -100.5
ns), -128.4 ps at TT and -29.3 ps at FF, each on the sensor's `temp_valid` into the temperature
flag `temp_seen`. The placer put that register 410 um west of the sensor, and the sensor's clock
comes about 360 ps after the core registers'. The transports into P0 follow at -300.6 ps. Hold
misses by 19.8 ps at SS and 12.8 ps at TT on core port 7's write data input into its entry
registers (4 and 2 endpoints, in both modes), and by 6.9 ps at FF (21 endpoints in func, scan
links and the transports' write data). `scan_en` meets hold by 42.1, 24.5 and 19.0 ps at SS, TT
and FF, and `axi_araddr`'s output hold by 8.8 ps at SS. The sensor domain's scan links meet
shift hold by 5.4 and 3.4 ps at SS and TT, and at FF the link from `alarm` into
`sensor_trip_pin[0]` misses by 0.8 ps. 869, 567 and 601 pins exceed the slew limit at SS, TT and
FF, worst the transport trunk buffer input `trunk_33/A` (910.7 ps at SS). Its sdc,
constrained, exceptions and crossings items pass (a second partial run). Its other items were not run. The partition's ECO stage runs only when named, since on the partition
an earlier form of it, with setup repair, buffered the outputs and mended hold but lost 210 ps of
setup.

The RTL was frozen at commit `54f9c4b` (block plan, first section). The transport registers
(commit `9d49c8e`, merged in `bc19612`) came after the freeze, with the routed top's sign-off
timing as their reason, and so did the prefetch engine's address handshake: its state now leaves
the wait for `axi_arready` one cycle after the burst is taken, so that `axi_arready` feeds only
two registers, since with the 500 ps input budget its path through the state decode missed by
58.3 ps at SS after the top's tree (early views) and by 145.2 ps on the global routes of run
`f02b952`. The prefetch engine's queue also changed after the freeze, to mend a bug (commit
`e59aff1`): an entry now leaves the queue when it starts, so that one which an AXI error stops
before its first burst or its flip is carried out after `axi_error` is cleared. No routed top
with the earlier queue was kept for an ECO, so the top was rebuilt with the mend (run
`e59aff1`). A second mend of the same kind followed (commit `c4296d2`): a descriptor that an
earlier descriptor's AXI error stops after its first burst is resumed from its next burst after
the clear, where it was abandoned before. The change adds a state and five flops to the
engine's control, and an ECO of that size on the routed top of run `e59aff1` was not attempted,
so the top was rebuilt from synthesis again (run `c4296d2`). No ECO script or patch was written
for either mend.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, placed | 909 ps, 27 ps setup uncertainty, 5% OCV | partition +36.1 ps; top +62.3 ps with the transport registers, +18.2 ps in the taller outline, +20.7 ps on the views of the rebuilt partition, -8.1 ps with the far sets moved (AXI outputs), +61.6 ps with the prefetch handshake and the reset stages, -111.2 ps with the prefetch queue's mend (the AXI read ready), -8.2 ps with the resumed descriptor | `7dbc28b`; `bc19612`; `77ac0fe`; `5528bba`; `8c4ff3a`; `cd8a54a`; `e59aff1`; `c4296d2` |
| core clock at SS, after the clock tree | the same | partition +7.5 ps; top -163.9 ps with the transport registers, -137.9 ps with the gate copies (a prefetch writer's gate copy's enable from P0; TNS -1.5 ns), -161.3 ps on the views of the rebuilt partition (TNS -2.0 ns), -75.5 ps with the far sets moved (TNS -0.84 ns; the AXI read data into the prefetch beat registers, clocked 121 ps before the input budget's reference); on views of the partition's tree database -45.5 ps with both corners in one session and -44.4 ps with SS alone (the grant path into a transport gate's enable); -75.5 ps again on the routed partition's views (both corners) and -112.6 ps with SS alone; -94.1 ps with the prefetch handshake and the reset stages (TNS -1.5 ns, both corners in one session) and -103.8 ps with SS alone (TNS -2.7 ns; the AXI read data into the beat registers); -92.4 ps with the prefetch queue's mend (TNS -1.3 ns, both corners in one session); -370.9 ps with the resumed descriptor (TNS -4.9 ns, both corners in one session), on the sensor's temperature flag, placed 410 um west of the sensor (-344.5 ps with SS alone) | `7dbc28b`; `bc19612`; `77ac0fe`; `5528bba`; `8c4ff3a`; `73860d7`; `cd8a54a`; `e59aff1`; `c4296d2` |
| core clock at SS, global routes | the same | partition -68.9 ps after setup and hold repair there; top -291.6 ps with the transport registers on routes that keep 48,028 overflow, -344.0 ps after ten rounds of overflow repair and the repair's incremental route, and -48.0 ps on the repaired netlist routed afresh (scratch session); -280.5 ps on the fresh routes with the views of the rebuilt partition (TNS -22.7 ns); -253.0 ps with the far sets moved, on views of the partition's tree database after three rounds of repair on the fresh routes (TNS -15.3 ns, both corners in one session); -208.2 ps on the routed partition's views (TNS -11.2 ns), and -74.2 ps (TNS -0.32 ns, 4 slew misses) after the route stage's slew and setup repair on the global routes' own parasitics; in the outline with bands of 59.4 um, -392.6 ps after the global route stage's rounds on the placement estimate and -197.3 ps after the route stage's repair, and -145.2 ps (TNS -7.2 ns) with slew and setup repair on a first global route's own parasitics (scratch session on the same tree); with the prefetch handshake and the reset stages, -436.7 ps on the first route (97 overflow) and -198.6 ps (TNS -21.8 ns, 232 slew misses) after the route stage's three rounds of repair and its hold repair; with the prefetch queue's mend, -371.7 ps on the first route (36 overflow), -290.6 ps after the route stage's repairs and -284.8 ps on its fresh route; with the resumed descriptor, -516.0 ps on the first route (2 overflow), -428.7 ps after the route stage's repairs and -343.5 ps on its fresh route (650 overflow), the temperature flag the worst | `3ad6973`; `5e09d96`; `77ac0fe`; `5528bba`; `73860d7`; `43f2578`; `f02b952`; `cd8a54a`; `9d0e187`; `e59aff1`; `c4296d2` |
| core clock at SS, routed and extracted | the same | partition -96.7 ps (sign-off, 248 of 12,062 endpoints), outputs +10.9 ps; top -751.9 ps (sign-off, 3,610 of 22,211 endpoints) with 55,621 markers left; -91.8 ps (sign-off, 408 of 31,581 endpoints, TNS -9.9 ns) on the routed partition's views with 329,407 markers left; in the outline with bands of 59.4 um, -326.4 ps in the final stage (not sign-off; TNS -195.0 ns) with 59,824 markers left; with the prefetch queue's mend, -328.6 ps in the final stage (TNS -159.7 ns) with 50,873 markers left, and -328.6 ps in sign-off (2,577 of 31,590 endpoints, TNS -166.4 ns); with the resumed descriptor, -313.2 ps in the final stage (TNS -127.1 ns) with 48,357 markers left, and -302.2 ps in sign-off (2,123 of 31,605 endpoints, TNS -135.7 ns); after the ECO stage, -321.5 ps in the final stage (TNS -92.4 ns) with 13,908 markers left, and -305.8 ps in sign-off (1,696 of 31,605 endpoints, TNS -100.5 ns) on the temperature flag | `3ad6973`; `0d0d6fa`; `43f2578`; `9d0e187`; `e59aff1`; `c4296d2`; `368cda6` |
| hold, routed and extracted | 8 ps uncertainty | partition +2.6 ps at FF and +5.6 ps at SS in both modes (sign-off); top -101.2 ps at SS and -73.5 ps at FF from the sensor's trip registers to its trip pins, -86.8 ps at SS on scan inputs in shift (sign-off); on the routed partition's views -8.4 ps at SS and -18.4 ps at FF in func on core port 4's entry registers and a scan link, -31.7 ps at SS in shift (sign-off); in the outline with bands of 59.4 um with the prefetch queue's mend, -23.8 ps at SS and -33.0 ps at FF in func, -130.3 ps at SS in shift on the sensor domain's scan links (sign-off); with the resumed descriptor, -12.8 ps at SS and -24.1 ps at FF in func, `axi_araddr` output hold -27.8 ps at SS, -129.4 ps at SS in shift (sign-off); after the ECO stage, -19.8 ps at SS (4 endpoints, core port 7's write data input), -12.8 ps at TT and -6.9 ps at FF in func, `axi_araddr` +8.8 ps at SS, -18.2 ps at SS in shift on the same input (sign-off) | `3ad6973`; `0d0d6fa`; `43f2578`; `e59aff1`; `c4296d2`; `368cda6` |
| flat timing across both levels | every mode and corner | func setup -621.5 ps and hold -100.1 ps at SS, -260.0 and -73.3 ps at FF; shift setup +454.8 ps, hold -132.8 ps at SS on input ports (`scripts/flat_timing.tcl` on the sign-off outputs); on the routed partition's views func setup -172.5 ps at SS and +111.2 ps at FF, hold -93.6 ps at SS and -69.1 ps at FF from the partitions' response registers into the response transports, with the port budgets counted from the top's own registers as in sign-off | `0d0d6fa`; `43f2578` |
| grant path (partition output) | at the pin by 600 ps | 590.7 ps routed and extracted; at the top, -114.3 ps at SS into the prefetch drain's write gate in the final stage; -28.6 ps at SS into a request transport's far set valid on the routed partition's views (final stage, SS alone) | `542295d`; `0d0d6fa`; `43f2578` |
| `throttle` | 450 ps output budget | +240.3 ps at SS, routed and extracted (final stage); +346.3 ps on the routed partition's views (final stage, SS alone) | `0d0d6fa`; `43f2578` |
| fabric clock | 400 MHz, asynchronous, 75 ps | `hclk` paths +775.5 ps setup at SS and +2.4 ps hold at FF in func (sign-off's path reports); the fabric scan chain's ports are budgeted against `hclk`, and sign-off's constrained and exceptions checks pass on the routed top | `0d0d6fa`; `a6792e5` |
| scan shift | 100 MHz, full scan and clock gating | 20 chains shift in simulation at both levels; partition shift hold +2.6 ps at FF (sign-off); `scan_en` timed in shift from its port since `5a2ac45`: partition +8,525.6 ps setup at SS and +5.2 ps hold at FF, routed and extracted (scratch session), and sign-off's shift slack passes; top +541.6 ps setup at SS into P3's pin, hold +67.6 ps at SS and +29.3 ps at FF (sign-off's shift timing, 10,474 endpoints); with the resumed descriptor +981.4 ps setup at SS and hold -10.0 ps at SS, -11.3 ps at TT and -9.0 ps at FF into the prefetch drain's scan flops (10,483 endpoints); after the ECO stage hold +42.1, +24.5 and +19.0 ps at SS, TT and FF | `1a1d6ce`; `3ad6973`; `e59aff1`; `c4296d2`; `368cda6` |
| port delays | core 320 ps, AXI 500 ps, `throttle` 450 ps, AHB 1.1 ns | in the SDC of both modes; held by `signoff --early` in CI | CI |
| port skew | within 5% of the period (45.45 ps) of the mean | top 108.2 ps at SS, 188 of 3,758 port registers over (sign-off); the clock report puts the top's registers 106.0 ps off their mean at SS and 64.9 ps at FF; on the routed partition's views 101.2 ps at SS (775 of 3,758), 69.9 ps at TT and 51.6 ps at FF (sign-off) | `0d0d6fa`; `43f2578` |
| SLVT share | at most 25% of cells | partition 12.2%, top level 7.0%, 10.8% with the four partitions, routed | `0d0d6fa` |
| outline | strip of about 6 to 1 | 1,288.8 x 214.8 um, 6.00 to 1, with bands of 59.4 um, placed | `f02b952` |
| partition utilization | starts at 54% | 58% placed, 62% after the tree, 62.3% routed | `3ad6973` |
| channels | at most 12 um | 12.00 um, routed | `0d0d6fa`; `3ad6973` |
| pin edges and order | cores 0-3 north, 4-7 south, west for AXI, AHB, `throttle` | passes `scripts/check_floorplan.py` on the routed databases | `0d0d6fa` |
| layers | partition M1-M5, top M1-M7, M8-M9 power | passes `scripts/check_floorplan.py` on the routed databases | `0d0d6fa` |
| partition route | clean | no overflow, no marker after the detailed route (71 min at 8 threads; 84 min in run `8c4ff3a` 152 min in run `73860d7` and 76 min in run `acb3128`); sign-off DRC, LVS and routing pass | `3ad6973`; `8c4ff3a`; `73860d7` |
| top global route | no overflow | 48,028 after three rounds with the transport registers; 3,442 after three rounds with bands of 43.2 um; 1 after ten rounds; none after the fresh route of the repaired netlist; with the far sets moved, on views of the partition's tree database, none after the first route and 1 after the fresh route (155 min for the stage); on the routed partition's views none after either (88 and 114 min of routing, 233 min for the stage); at the stock reductions of 0.25 before the tree (scratch sessions), 6,690 after ten rounds in that outline, 401 with bands of 54 um and 7 with bands of 59.4 um and the west pins three tracks apart | `5e09d96`; `fbb6f67`; `77ac0fe`; `5528bba`; `73860d7`; `acb3128` |
| top detailed route | clean | 55,621 markers after two passes (2 h 27 min, 8 threads); 25,590 after four passes in the 182.4 um outline (89 min, 8 threads); with the far sets moved, on the trial's global routes 125,986 after one pass (65 min, 6 threads), and on the routed partition's views after the route stage's repair 329,407 after one pass (92 min, 8 threads), nine tenths of those that the router's report lists in the bands; in the outline with bands of 59.4 um, 59,824 after one pass, 50,873 with the prefetch queue's mend (route stage 77 min, 8 threads) and 48,357 with the resumed descriptor (route stage 69 min); 13,908 after the ECO stage's two passes over every net (40 min) | `0d0d6fa`; `5528bba`; `73860d7`; `43f2578`; `9d0e187`; `e59aff1`; `c4296d2`; `368cda6` |
| static IR drop | 2% (0.5% partition, 1.5% top) | partition VDD 0.325% and VSS 0.305% with strap pairs at the column ends (sign-off); top VDD 17.857% and VSS 20.143% at the descriptor queue macro, which the grid left unconnected, and `VDD_SENSE` not computed (sign-off, IR split); on the routed partition's views top VDD 12.142% and VSS 10.923% at the partitions' centres, 5 to 7% at the top's cells in the bands, `VDD_SENSE` 0.022% (sign-off, IR split; 21 bumps a rail); a static estimate in OpenROAD on the placement (scratch session) read 9.8% on that map and 6.7% with pads 40 um apart, both at the partitions | `3ad6973`; `0d0d6fa`; `43f2578`; `acb3128` |
| reset outputs known | no control output unknown after reset | four-state simulation passes, 5,892 checks | `a5c5a76` |
| peak throughput | 8 reads per cycle | 8.00 | bench `workload` |
| read latency without contention | at most 8 cycles | 8, with the transport registers | bench `workload` |
| power | no target | partition 47.84 mW at TT on the bench's workload; the top 272.84 mW, counting each partition with the figure of run `0d0d6fa` (sign-off) | `3ad6973`; `0d0d6fa` |
| size | about 104,000 placed cells | 114,337 at synthesis; 219,250 routed (partition 39,552, top level 61,042); 233,488 routed on the routed partition's views (partition 38,892, top level 77,920 with 22,525 hold cells, run `43f2578`); partition 38,892 routed; the top level 30,240 at synthesis with the transport registers, 83,371 after its tree (34,409 hold delay cells), 68,353 after the tree with the gate copies (22,293 hold delay cells); on views of the partition's tree database with the far sets moved, 69,724 after the tree (21,645 hold cells) and 74,198 after the global route stage | `54f9c4b`; `0d0d6fa`; `3ad6973`; `bc19612`; `77ac0fe`; `73860d7` |

A run is named by the commit it was made from. The run table and a record of each run that
decided something are in `runs/`, and `runs/signoff.csv` holds the figures that `signoff run
--record` wrote. The SRAMs have only a typical timing view, so every timing figure that crosses
one is an estimate. The top of run `0d0d6fa` was built up to its detailed route with the views
of the previous routed partition (run `542295d`, the same pins), and its final stage read the
views of the rebuilt one.

## What is done and what is open

Done: the specification, interface and integration documents, the design review table, two
Murphi models of the ordering rules and a transaction-level reference model, the full-size RTL of
both levels, the self-checking top-level testbench (nine runs, a cycle model of the arbitration,
coverage and mutants on three draws, reset rounds with exact aging), the constraints of both
levels in both modes, the flow of both levels by stage with designed floorplans, power grids,
scan stitching, clock trees (the partition's column roots, and the top's spine with clock gates
copied for each tap), routing, fill,
GDS and views, the top's transport trunks and response chains, and the project's own checks: the
floorplan and scan check with its planted faults, the four-state reset simulation and the scan
shift simulation of both levels (both in CI), and flat timing with the clock report across both
levels and the IR split, which have run in every mode on the sign-off outputs of run `0d0d6fa`.
The transport registers of DR-14 have their specification, bench cases, reference model and
Murphi model. An ECO stage repairs slew and hold on a routed database and routes it again; the
top's final stage reads it, and the partition's runs only when named (`make gstm_bank_group-eco`).

Open, with its figure in `signoff/pending` where `signoff` or a project script measures it:

- Partition timing after extraction: setup -96.7 ps at SS (run `3ad6973`) on a column's write
  register into a bank macro's write data and on the request inputs into the pair compare,
  against -62.9 ps in run `0d0d6fa`; that run added resistance-aware layer assignment and a 20%
  slew margin on the global routes, and which of them cost the 34 ps was not traced. Hold and the
  response outputs meet. The first ECO run mended hold and the outputs but left -281.6 ps at SS on
  a rerouted write-data select net. 4 pins at SS and 32 at FF exceed the 320 ps slew limit by up
  to 18 ps.
- The partition's utilization after routing is 62.3%, over the 60% bound of the floorplan check,
  and the whole design has 219,250 cells after routing against about 104,000 (run `0d0d6fa`),
  mostly input buffers, hold delay cells and repair.
- The top missed setup by 751.9 ps at SS in sign-off on the transports across the strip (flat
  timing -621.5 ps, run `0d0d6fa`), which the transport registers now give a cycle each. With
  them, a request crosses the strip twice between its home partition and the next, 3,677 signals
  cross a cut over P1, and the bands grew to 43.2 um (outline 1,095.072 x 182.4 um). The fresh
  global route of the repaired netlist keeps no overflow (runs `6d4b631` and `5528bba`), but the
  far transports into P0 miss by 208.4 and 280.5 ps at SS there. The far sets stand beside their
  mapper registers, so core 7's far set over P3 drives P0's columns in one cycle, and the last
  wire to the partition pin has 1.1 ns of slew, which the partition's view, with no slew limit on
  its inputs and scalar setup arcs, neither repaired nor charged. The views now give each of the
  partition's 2,566 input pins the kit cells' 320 ps limit; the top has not yet been built on
  them. Three rounds of repair on the
  fresh routes took run `5528bba`'s routes to -242.2 ps (TNS -22.2 to -6.1 ns, scratch session);
  the flow has them since `bd43491`. Moving the long nets off M2 met the cycle nearly but
  overflowed M4 and M6 at the inner partitions, and a placement region for each far set stopped
  the detailed placer (run record "Top: taller bands"). The far sets now move halfway along
  their trunks after global placement (since `8c4ff3a`). On views of the partition's tree
  database that build missed by 253.0 ps at SS on its fresh global routes after three rounds of
  repair (run `73860d7`): the transport sets' gated branches arrive up to about 120 ps after the
  mean, the rounds estimate what they change on placement, and 594 pins, 187 of them partition
  inputs, kept more than the 320 ps slew limit on the global routes (run record "Top on the
  partition's tree views, and the input budgets' reference"). On the routed partition's views
  the stage left -208.2 ps at SS and 450 slew misses (run `73860d7`), worst on a response
  transport's OR links. The placement estimate misses the detours of long nets through the
  full bands, so since `17b7124` the route stage repairs slew, setup and hold on the global
  routes' own parasitics before the detailed route: there it took the top to 4 slew misses and
  -74.2 ps at SS (TNS -0.32 ns). Hold is repaired at SS alone with a 35 ps margin, which in a
  scratch session on the trial left -10.8 ps at FF on the prefetch engine's beat registers
  (run record "Top on the routed partition's views: repair on the global routes, and a first
  detailed pass").
- The top's tree stage inserts 25,561 hold cells (run `5528bba`), and 21,645 on the tree views
  with the far sets moved (run `73860d7`): 7,503 on the core ports' entry registers behind the
  request inputs, 2,969 on the ping-pong buffer macros' inputs, 2,704 between the entry and
  mapper registers, whose gates arrive about 80 ps apart, and most of the rest on scan links.
  Every input path pays the whole spread between the late and early clock arrival (89 ps at SS),
  since the input budgets count from a reference register's late arrival and no reconvergence
  pessimism is given back for the shared spine. Earlier, the hold cells sat mostly on the core
  ports' inputs, whose gated entry registers sat 66 ps after the input budgets' reference register
  at FF on the placement of run `5e09d96`. After the tree the top misses by 161.3 ps at SS. The
  tree stage's hold figure at FF (-224.1 ps) is the sensor domain's, read with both corners in one
  session, where the divided clock takes the slow corner's latency up to its divider; timed with
  FF alone the same registers met hold by 61.3 ps on the tree of run `77ac0fe` (run record "Top:
  first detailed route in the 182.4 um outline"). Port registers were skewed by up to 108 ps in
  the sign-off of run `0d0d6fa`.
- Two detailed passes of `0d0d6fa` left 55,621 markers, which sign-off's routing, DRC and LVS
  (1,671 shorts, the supplies among them) fail. In the 182.4 um outline four passes left 25,590
  (run `5528bba`, stopped after four of the stage's twenty passes to end in the session), most on
  M2 to M4 in the bands over P1 and at the ping-pong buffers' pin edge; a scratch route of the
  earlier routes went from 97,835 to 10,260 markers in eight passes (2 h 30 min) and was stopped.
  Sign-off has not read a route of this outline before run `43f2578`, whose one detailed pass
  on the routed partition's views left 329,407 markers, nine tenths of the listed ones in the
  bands, where the cells cover about 10% of the area; raising the layer reductions to 0.3 on M2
  and M3 left 4,321 overflow on the first global route (scratch session), so the bands have no
  horizontal capacity to spare (run record "Top on the routed partition's views: detailed route,
  final stage and sign-off").
- The top's hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  constraints) are built from run `c4296d2`'s routed top after the ECO stage of commit
  `368cda6`, which keeps 13,908 route markers and misses setup, so they describe a layout that is
  not signed off. No tool has read them back.
- `scan_en` is timed in shift at both levels and meets setup and hold at both. At the top its
  net still breaks the 320 ps slew limit into clock gates' test enables (`gatecopy_15/SE` 735.1
  ps at SS) and scan flops' SE pins (331 of the 869 pins over at SS), which the ECO stage's slew
  repair did not mend; why was not traced.
- The grid and bump fixes for the descriptor queue and `VDD_SENSE`, the repair of `scan_mode`'s
  net and the merge of the sample clock mux's clone have run up to the tree or the global route
  but not to sign-off, so the IR, electrical and flat timing rows from `0d0d6fa` stand.
- `make signoff` has not run from a clean checkout. On replaced machines, the partition was
  rebuilt twice from an empty build folder to its views with `make partition` at 8 threads and
  gave run `3ad6973`'s figures both times (-96.7 ps at SS and +2.6 ps of hold at FF in the final
  stage, no route marker); its stages took 40 and 17 minutes up to the end of the tree, 43 and
  18 for the global route, 210 and 84 for the detailed route and 10 and 5 for the final stage and
  views (runs `7798a6d` and `8c4ff3a`), and its sign-off 29 minutes (run `8c4ff3a`), and 57 minutes with signoff 1.6d beside the top's stages, with the same verdict and figures (run `73860d7`). The partition's rebuild from its tree to its
  sign-off took about two hours (run `3ad6973`), and the top's global route stage alone 108
  minutes (run `5528bba`), before a detailed route whose passes take about 20 minutes each
  (run `5528bba`), so the whole rebuild with both sign-offs runs past a working session. A third
  rebuild of the partition gave the same figures again (run `73860d7`), on a machine where its
  stages took 45, 48, 152 and 9 minutes, and a fourth (run `acb3128`) in 17 minutes to the end of
  the tree, 16 for the global route, 76 for the detailed route and 5 for the final stage and
  views, with a sign-off run of 13 minutes and the same verdict. A fifth (commit `42e7eed`) gave
  the same figures again, in 13 minutes to the end of the tree, 15 for the global route, 75 for
  the detailed route and 4 for the final stage and views; its sign-off was not run again.
- The four-state simulation cannot see an unknown that reaches an output only through an `if`
  condition, because Icarus takes the else branch of an unknown condition.
- Two of the bench's core resets hold `rst_n` for 8 edges of `clk` (about 7.6 ns), which can span
  three edges of `ahb_hclk` where the interface specification now asks for 4 (Resets, Core
  reset), so those cases can apply a reset shorter than the specified minimum. They pass.
- Mutants that survive are listed as weaknesses of the bench. In the partition's draw, mutant 105
  lets a column's request copies load during reset, which can only perform a write that the core
  reset rules allow either to perform or to discard. In the top's draw, mutant 97 (mutant 96 before
  commit `c4296d2`, the prefetch queue's push accept stuck at 1) cannot change an outcome, because the register block refuses a
  push into a full queue itself; a k-induction proof of that in a scratch harness passed and is
  not part of the project. In the second draw, mutant 16 inverts the sensor's scan clock, which
  reaches no port. Control mutant 93 of the top's draw drops the reset of a request transport
  set's valid bit, which no bench can see: every internal reset lasts two edges, and at the second
  the set loads a cleared valid. Two more survive with no better test yet, before and after the
  prefetch queue's mend (commit `e59aff1`) and the resumed descriptor (commit `c4296d2`): mutant 26 of the second draw holds bit 4 of a
  bank arbiter's read winner at 0 in its read mask (P3, column 1, bank 2), and mutant 14 of the
  third draw inverts the clock of the first stage of the alive flag's synchronizer.
- The partition's scan chains are uneven (1,202 to 1,667 flops), and the top's own are 3,390
  flops on each of its three core-domain chains and 145 on the fabric chain (run `8c4ff3a`).

## Tools

The project needs these tools on the machine, where they are installed:

- `signoff`, the project's sign-off command (`signoff run signoff/gstm.toml`). Only its
  SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog 13 and Python 3
  with the `klayout` module (`$PYTHON_EXE`).
- `rumur` (Debian package), for `make model` only.

The ASAP7 kit and its SRAM views are used where the flow installs them. The sensor's LEF and
Liberty are written by `scripts/sensor_views.py` and committed in `views/`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the partition's flow through global placement with its planted faults, early sign-off of both levels, the floorplan, four-state and scan shift checks and their planted faults |
| `make partition` | the partition to GDS and its views |
| `make gstm-final` | the top to GDS through its ECO stage, with the partition's views |
| `make THREADS=8 ROUTE_PASSES=1 ECO_ROUTE_PASSES=2 handoff` | the top as its latest run was built: one detailed pass in the route stage and two in the ECO stage, where the scripts' own counts are 20 and 10 |
| `make handoff` | the routed top's hand-off views in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes |
| `make BUILD=DIR VIEWS_FROM=4_cts gstm-groute` | the top on views of the partition's tree database, in a build folder of its own, for an early look at its placement and global route; those views time the partition's tree on the placement estimate, so its figures are not sign-off's |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, then the project's own checks; hours, not in CI |
| `make flat-timing`, `make clock-report`, `make ir-split` | flat timing and clock arrival across both levels, and the IR split, on the `signoff` outputs |
| `make check-fourstate`, `make scan-sim-gstm_bank_group`, `make scan-sim-gstm` | the four-state reset simulation and the scan shift simulations |
| `make model` | the Murphi models and the reference model's self-test |
| `signoff run signoff/gstm.toml --only design,bench` | the bench on the RTL |

`.ci/run` installs what the checks need and calls `make ci`. `build/` holds every result and can
be removed at any time.

## Documents

- `doc/plan.rst`: the block plan, with the floorplan, clocking, power and sizes.
- `doc/interface.rst`: the interface specification, ports, registers and ordering rules.
- `doc/integration.rst`: integration notes and the partition's budgets.
- `doc/design_review.rst`: the design review table.
- `doc/model_checking.rst`: the Murphi models and their results.
