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

The routed partition (final database of run `542295d`), 191.328 x 96 um: the two inner bank
macros side by side in the middle, a logic column on each side of them and the outer macros at
the ends, with M5 on top.

![placed top](runs/gstm_layout.png)

The top after its clock tree (run `8006858`), 945.312 x 155.94 um, drawn as macros over
placement density: the west region with the ping-pong buffers, the four partitions with their
channels, the sensor slot at the midpoint, and the bands along the north and south edges.

The design is not signed off. The partition has been routed, filled and streamed to GDS, and
`signoff` has run in full on it. It routes clean, and DRC, LVS, routing, clocks, equivalence,
bench, coverage and mutants pass, but it misses setup by 83 ps and hold by up to 64 ps, 17 pins
miss the slew limit, and gate-level simulation, power and IR cannot run, because the netlists
have one port per bit. The top has been routed with one pass of the detailed router, which left
105,634 markers, filled, extracted and streamed to GDS; it misses setup by 604 ps at SS on the
transports. Its whole `signoff` run was started at the end of this round and had not ended. By
then the checks that read its final netlist had stopped, since a trunk buffer and its output net
share a name there (mended in the floorplan for the next build), and lock, size, design, bench,
coverage, mutants and placement had passed.

The RTL is frozen at commit `54f9c4b` (block plan, first section).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, placed | 909 ps, 27 ps setup uncertainty, 5% OCV | partition +15.2 ps; top -45.5 ps with the partition's views of its tree stage | `936c145`; `8006858` |
| core clock at SS, after the clock tree | the same | partition -26.8 ps; top -89.8 ps | `8006858` |
| core clock at SS, global routes | the same | partition -38.8 ps; top -502.6 ps | `8006858` |
| core clock at SS, routed and extracted | the same | partition -83.0 ps (sign-off, 443 of 12,058 endpoints); top -603.9 ps at SS in the final stage (TNS -765 ns), extracted with 105,634 markers left | `542295d`; `c10598e` |
| hold, routed and extracted | 8 ps uncertainty | partition -12.6 ps at FF, -28.5 ps at SS in func, -64.2 ps at SS in shift (sign-off); top -426.0 ps at FF in the final stage's three-corner session, where `sensor_clk` takes the slow corner's latency, so not a result | `542295d`; `c10598e` |
| grant path (partition output) | at the pin by 600 ps | 590.7 ps routed and extracted | `542295d` |
| fabric clock | 400 MHz, asynchronous, 75 ps | crossings bounded by `set_max_delay`; not timed on the routed top | `c10598e` |
| scan shift | 100 MHz, full scan and clock gating | 20 chains shift in simulation at both levels; the partition misses shift hold by 64.2 ps at SS | `6168149`; `542295d` |
| port delays | core 320 ps, AXI 500 ps, `throttle` 450 ps, AHB 1.1 ns | in the SDC of both modes; held by `signoff --early` in CI | CI |
| SLVT share | at most 25% of cells | partition 11.1% after the tree; top 3.7% placed | `e05726a`; `718e627` |
| outline | strip of about 6 to 1 | 945.312 x 155.94 um, 6.06 to 1 | `718e627` |
| partition utilization | starts at 54% | 54.0% after scan replacement, 56.9% placed, 61% after the tree and after routing | `2548adc`; `936c145`; `542295d` |
| channels | at most 12 um | 12.00 um | `718e627` |
| pin edges and order | cores 0-3 north, 4-7 south, west for AXI, AHB, `throttle` | passes `scripts/check_floorplan.py` | `718e627` |
| layers | partition M1-M5, top M1-M7, M8-M9 power | passes `scripts/check_floorplan.py` | `936c145`; `718e627` |
| partition route | clean | no overflow; detailed route clean after 8 passes; sign-off DRC and routing pass | `8006858`; `542295d` |
| top global route | no overflow | 322 after three rounds | `8006858` |
| top detailed route | clean | 105,634 markers after one pass (50 minutes, 12 threads) | `c10598e` |
| static IR drop | 2% (0.5% partition, 1.5% top) | not run: sign-off's IR check stops on the netlists' bit ports | `542295d` |
| reset outputs known | no control output unknown after reset | four-state simulation passes, 5,892 checks | `a5c5a76` |
| peak throughput | 8 reads per cycle | 8.00 | bench `workload` |
| read latency without contention | at most 8 cycles | 6 | bench `workload` |
| size | about 104,000 placed cells | 114,337 at synthesis (top 21,593 with the response chains, partition 23,186) | `54f9c4b` |

A run is named by the commit it was made from. The run table and a record of each run that
decided something are in `runs/`, and `runs/signoff.csv` holds the figures that `signoff run
--record` wrote. The SRAMs have only a typical timing view, so every timing figure that crosses
one is an estimate. The top was placed and its tree built with the partition's views of its tree
stage, and its detailed route and final stage read the views of the routed partition.

## What is done and what is open

Done: the specification, interface and integration documents, the design review table, two
Murphi models of the ordering rules and a transaction-level reference model, the full-size RTL of
both levels, the self-checking top-level testbench (nine runs, a cycle model of the arbitration,
coverage and mutants on three draws, reset rounds with exact aging), the constraints of both
levels in both modes, the flow of both levels by stage with designed floorplans, power grids,
scan stitching, clock trees (the partition's column roots and the top's spine), routing, fill,
GDS and views, the top's transport trunks and response chains, and the project's own checks: the
floorplan and scan check with its planted faults, the four-state reset simulation and the scan
shift simulation of both levels (both in CI), and flat timing with the clock report across both
levels and the IR split, which have run only on stand-ins of the sign-off outputs.

Open, with its figure in `signoff/pending` where `signoff` or a project script measures it:

- Partition timing after extraction: setup -83.0 ps at SS on the arbitration into the macros'
  write data, where hold repair put delay cells on the same paths for the macros' 50 ps hold
  time, and hold misses on request copies fed straight from the ports and on scan inputs.
- The partition's 406 input ports drive logic without a buffer, and 17 pins miss the 320 ps
  slew limit by up to 20 ps.
- Synthesis splits every port into bits, so gate-level simulation, power and IR cannot run on
  either level. Keeping bus ports gives the same cells, but the scan stitching and the scan
  shift simulation read the bit names and must change with it.
- The top misses setup by 502.6 ps on its global routes: each transport buffer takes 120 to 200
  ps on its route, and the top's registers are clocked up to 772 ps at SS against the 609 ps to
  which the tree stage padded its taps on the placement estimate. Its global route keeps 322
  overflow, and its detailed route ran one pass for time, leaving 105,634 markers.
- Constant and case-analysis nets at the top (test mode, the reset synchronizers' inputs) are not
  buffered, with slews up to 4.7 ns; timing repair cloned the sensor's sample clock mux, so the
  divider drives 215 um of wire on the sensor clock's path.
- No finished `signoff` run exists for the routed top, so flat timing, the clock report and the
  IR split, which read `signoff`'s outputs, have not run on it either.
- The four-state simulation cannot see an unknown that reaches an output only through an `if`
  condition, because Icarus takes the else branch of an unknown condition.
- Two mutants survive and are listed here as weaknesses of the bench. In the partition's draw,
  mutant 105 lets a column's request copies load during reset, which can only perform a write
  that the core reset rules allow either to perform or to discard (a trial bench saw 13 to 16
  writes performed against 12 to 15). In the top's draw, mutant 96 forces the prefetch queue's
  push accept, which has not been analysed.
- The partition's scan chains are uneven (1,173 to 1,696 flops) and the top's own are 145 to
  1,851.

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
| `make gstm-final` | the top to GDS, with the partition's views |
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
