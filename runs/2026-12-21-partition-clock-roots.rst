Partition clock roots, detailed route and first sign-off
========================================================

The partition's global route of run ``38f6530`` read -100.7 ps of setup at SS and -97.4 ps of
hold at FF, and its detailed route had been stopped at 2,858 markers. This run found the cause
of the timing loss in the clock tree, changed the tree, and took the partition through detailed
routing, fill, extraction, GDS and its views to a whole ``signoff run``. All flow stages ran with
8 threads.

Diagnosis
---------

The worst setup paths on the global routes all started at free (ungated) response valid
registers. One path read at the tree stage's placement estimate and on the global routes, in one
session each (``report_checks -format full_clock_expanded``):

.. code-block:: text

   placement estimate                       global routes
   clkbuf_0_clk_regs/Y       208.7 ps        246.2 ps
   clkbuf_1_0_0_clk_regs/A   216.4 ps        303.8 ps   (wire 7.7 ps, then 57.6 ps; slew 31 -> 175 ps)
   valid_q/CLK               384.9 ps        489.3 ps
   slack                      +4.8 ps       -104.8 ps

   Net clknet_0_clk_regs      wire 10.3 fF   wire 27.4 fF

The net from ``clkbuf_0_clk_regs`` (x = 115 um) to ``clkbuf_1_0_0_clk_regs`` (x = 76 um) is 39 um
long as the crow flies, but its guides run down the east side of the inner macros, west along
y = 5 um on M4 and up again, since the two inner bank macros (x = 78.9 to 112.4 um) stand side by
side over the whole core height and block M1 to M4. The tree builder had put one register tree
over both columns, with its root just east of the wall, so its first levels crossed under the
macros.

Fix
---

``flow/gstm_bank_group/clock.tcl`` gives each column two roots of its own beside the clock pin
(BUFx16f, 1 um above the core's south edge), one for its free registers and one for its clock
gates, moves every sink of ``clk`` to its column's root, and lets the tree builder grow a tree
under each root and behind each gate. Only the pin's net crosses, along the south channel. The
register roots and the gates are then padded to the latest mean arrival at SS:

.. code-block:: text

   column roots: 714 sinks moved, wall from 78.941 to 112.381 um
   root round 0: 36 groups from 214.1 to 293.9 ps, register roots 215.0 214.1, target 293.9 ps
   root round 1: 36 groups from 278.3 to 284.8 ps, register roots 283.0 282.1, target 293.9 ps
   root round 3: 36 groups from 280.0 to 305.5 ps, register roots 283.0 282.1, target 293.9 ps
   round 0: free registers at 282.6 ps, 0 early branches

The target stays at round 0's latest group, and round 2 overshot some gates by up to 12 ps. The
arrivals at all 5,742 clock pins timed on the placement estimate of the tree
stage's database then lay between 260 and 360 ps at SS (a histogram in 20 ps bins: 52, 937,
3,329, 1,422 and 2).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage (run)
     - SS setup
     - SS TNS
     - FF hold
     - other
   * - tree, one tree (``e05726a``)
     - -17.8 ps
     - -37.5 ps
     - +7.0 ps
     - 62% utilization
   * - global route, one tree (``38f6530``)
     - -100.7 ps
     - -90,257 ps
     - -97.4 ps
     - no overflow
   * - tree, column roots (``8006858``)
     - -26.8 ps
     - -74.8 ps
     - +7.7 ps
     - 1,149 hold buffers and HB1 rounds of 4,079, 1,707, 641, 39; 61% utilization
   * - global route, column roots (``8006858``)
     - -38.8 ps
     - -2,651 ps
     - -17.9 ps
     - no overflow (M2 50%, M3 65%, M4 47%, M5 54%)
   * - detailed route (``8006858``)
     - -20.9 ps
     - -47.5 ps
     - n/a
     - SS only, placement estimate (SS hold -21.7 ps); clean after 8 passes (19,846, 4,066, 3,632, 213, 25, 2, 2, 0 markers), 56 minutes
   * - final, extracted (``542295d``)
     - -83.0 ps
     - -12,920 ps
     - -12.9 ps
     - SS hold -33.6 ps, TT setup +32.5 ps

The detailed route of the one-tree run had 2,858 markers left in its fourth pass after 70
minutes; this one was clean in its eighth pass after 56 minutes, from the same placement and the
same global-route settings. The final stage first stopped on DPL-0050 (no filler for the SLVT
implant), and fills with the SLVT fillers too since ``542295d``.

The worst extracted setup path runs from a request copy's bank register through the arbitration
into a macro's write data (``u_sram3.u_macro/wd_in[104]``), and carries two BUFx2 hold buffers
and one HB1 delay cell (55.9 ps at SS) that hold repair put in at the tree stage, where the
macro's 50 ps hold time binds.

Sign-off
--------

``signoff run signoff/gstm_bank_group.toml -j 6`` on the final database of ``542295d`` took 27
minutes:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   ERROR gatesim      error synth/build: the synth netlist lacks the RTL's ports group_index, scan_in, scan_out, col0_req_valid, col0_req_write and 14 more
   ERROR power        error run: the final netlist lacks the RTL's ports group_index, scan_in, scan_out, col0_req_valid, col0_req_write and 14 more
   ERROR ir           error run: the final netlist lacks the RTL's ports ...
   FAIL  electrical   fail slew/func/SS: 17 pins over; worst _25865_/A 0.3404 ns (at most 0.32)
                      fail port_buffers: 406 ports meet logic with no buffer or pad between
   FAIL  slack        fail setup/func/SS: -0.083001 ns; 443 of 12058 endpoints miss
                      fail hold/func/SS: -0.028518 ns, col0_req_wdata[1141] to u_column0.gen_copy[8].wdata_q[117]
                      fail hold/func/FF: -0.012603 ns; 98 of 12058 endpoints miss
                      fail hold/shift/SS: -0.064197 ns, scan_in[1] to u_column0.gen_copy[3].wdata_q[10]/SI
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught; fail control: 65 % (at least 70), 13 of 20
   ERROR record       runs/signoff.csv has no row for gstm_bank_group: run once with --record
   PASS  lock placement size grid design lvs crossings equiv macros bench coverage parasitics
         corners rtl routing drc exceptions clocks constrained sdc
   SIGNOFF FAIL gstm_bank_group (not signed off): 20 passed

What followed:

- ``gatesim``, ``power`` and ``ir`` could not run because synthesis splits every port into bits
  (``splitnets -ports``), so neither netlist has the RTL's bus ports. A trial that split only
  internal nets gave the same 23,186 cells with bus ports, but the global placement stage then
  stopped in the scan stitching (``invalid command name "NULL"``), which finds the scan ports by
  their escaped bit names, and the scan shift simulation's netlist reader refuses bus ports. The
  change waits for those scripts, and the three checks stay open.
- ``structure``: ``scan_mode`` reaches nothing in the partition (its clock gates take ``scan_en``),
  and is listed under ``[[allow]]`` with that reason.
- ``mutants``: the partition's bench ran only the ``workload`` test, so the mutants in the
  arbiters' aging and write priority survived. It now runs the eight tests that send requests
  through the partitions (all but ``ahb``).
- ``electrical``: the input ports meet logic without a buffer, and 17 pins miss the 320 ps slew
  limit by up to 20 ps; not yet mended.
- ``slack``: not yet mended; the hold misses sit on request copies fed from the ports and on scan
  inputs, the setup misses on the arbitration into the macros' write data.
