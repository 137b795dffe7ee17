The scan enable timed in shift, the prefetch queue's error mend and the top's abstract
======================================================================================

The machine was replaced and the build folder was empty. Three changes came in before the
levels were rebuilt: the shift mode at both levels now times ``scan_en`` (commit ``5a2ac45``), an
entry of the prefetch queue now leaves the queue when it starts (commit ``e59aff1``), and the top
has an abstract stage and a hand-off target (commit ``d0a0d88``). Both levels were then rebuilt
from ``e59aff1`` with ``make partition`` and ``make handoff`` at 8 threads.

Scan enable
-----------

Both levels' functional constraints held ``scan_en`` at 0 and their shift constraints held it at
1, so no mode timed it and its input budgets had no effect. The shift constraints now hold
``scan_mode`` alone, and ``scan_en`` is an input timed against the 10 ns clock. Three things
came up while the constraints were tried on placed databases of both levels (scratch ``sta``
sessions in OpenROAD at SS, ideal clocks, placement estimate):

* ``signoff run --early`` on the top's netlist refused the top's budget of 0 ps (``fail
  input_delay/shift: scan_en: [0, 0] ns as written at SS (max above 0)``).
* With half the shift period (5 ns), the path into P3's ``scan_en`` pin missed by 82.9 ps, since
  the top's net crosses the strip behind a chain of about 50 repeaters (4.1 ns). The budget is now
  1 ns.
* The fabric chain's flops take ``scan_en`` too, and the crossing bound from ``clk`` to ``hclk``
  (909 ps, no hold check) caught those paths at -5,046.3 ps. The bound now starts at the core
  registers, so the port is timed into the fabric flops with both checks.

The partition's views are written with ``scan_en`` free, so that the top's shift mode times the
partition pins against the arcs that the view gives (on the routed partition at SS, setup 839 to
955 ps against the pin's slew and hold +193.8 ps).

.. list-table::
   :header-rows: 1

   * - level, database
     - ``scan_en`` setup
     - ``scan_en`` hold
     - source
   * - partition, placed
     - +8,880.3 ps
     - +27.0 ps
     - scratch session, SS
   * - top, placed on the placed partition's views
     - +3,917.1 ps (P3's pin)
     - +95.5 ps (``clk``), +195.6 ps (``hclk``)
     - scratch session, SS
   * - partition, routed and extracted
     - +8,525.6 ps at SS, +8,816.9 ps at FF (a clock gate's test enable)
     - +8.2 ps at SS, +5.2 ps at FF (a request copy's write data register)
     - scratch session on the final stage's SPEF
   * - partition, routed and extracted
     - shift setup +4.79 ns at SS (a scan input)
     - shift hold +4.6 ps at TT on ``scan_en``, the worst hold of that corner
     - ``signoff``, slack item

Partition
---------

The stages took 25 s (synthesis), 8, 5 and 26 s (floorplan, scan, grid), 134 and 86 s (global
and detailed placement), 892 s (tree), 1,209 s (global route), 5,156 s (detailed route, 16.8 GB,
no marker left after its passes, the last of them stubborn-tile passes at 38 markers), 146 s
(final stage) and 161 s (views). The final stage gave the figures of run ``3ad6973`` once more:

.. code-block:: text

   ss setup -96.7 ps, tns -3309.9 ps, hold 5.2 ps
   tt setup 5.6 ps, tns 0.0 ps, hold 6.6 ps
   ff setup 46.1 ps, tns 0.0 ps, hold 2.6 ps

``signoff run signoff/gstm_bank_group.toml -j 4`` (signoff 1.6d, 1,834 s) read FAIL on the
record check alone, because timing the scan enable moved two recorded figures:

.. code-block:: text

   fail exceptions: 2, recorded as 3 (within 0.02)
   fail timed_endpoints: 34050, recorded as 28278 (within 566)

Slack and electrical stayed open with the figures of the listed rows, and the other 25 checks
passed. The run was repeated with ``--record``.

Top
---

The top was built from ``e59aff1`` on the routed partition's views with ``make handoff`` at 8
threads, without ``ROUTE_PASSES``, so the route stage went on to a second of its twenty detailed
passes. That would have run past the session, so the stage was stopped in its second pass and
the top has no routed database, no abstract and no sign-off from this run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - other
   * - placement (65 s)
     - -111.2 ps (``west_stage_n`` to ``axi_rready``, 380 ps of wire and repeaters)
     -
     - 85,544 um2, 31%
   * - tree (390 s, SS and FF in one session)
     - -92.4 ps (TNS -1.26 ns)
     - -139.5 ps at SS, -444.2 ps at FF (the sensor domain, read with both corners loaded)
     - 87,675 um2, 32%
   * - first global route (2,252 s)
     - -371.7 ps (TNS -235.4 ns)
     - -112.0 ps
     - 36 overflow
   * - route stage, after three rounds of repair
     - -260.3 ps (TNS -14.7 ns)
     - -163.7 ps
     - 312 slew misses
   * - route stage, after hold repair
     - -290.6 ps (TNS -21.3 ns)
     - -7.3 ps
     - 321 slew misses
   * - route stage, fresh global route
     - -284.8 ps (TNS -92.1 ns)
     - -41.1 ps
     - 1,767 overflow, 1,845 slew misses
   * - first detailed pass
     -
     -
     - 50,873 markers

The placed figure is 172.8 ps worse than run ``cd8a54a``'s (+61.6 ps), on the AXI read ready,
which is the AND of the prefetch engine's ready register and the west reset stage register;
the cause was not traced. The fresh global route reads 132.8 ps better than that of run
``9d0e187`` and its first pass left 50,873 markers against 59,824.

Shift mode on the top's tree database, with the routed partition's views (scratch sessions,
placement estimate, one corner each):

.. code-block:: text

   SS  scan_en setup +3,117.9 ps (u_bank_group3/scan_en), hold -63.7 ps
   FF  scan_en setup +4,635.3 ps (u_bank_group3/scan_en), hold -117.3 ps
       the hold misses on the prefetch engine's beat data registers' SE pins
   SS  whole shift mode: setup +505.6 ps, hold -133.1 ps

The tree stage does not repair hold with ``scan_en`` free, and the route stage's hold repair
does, so the scan enable's hold after the route stage was not read. The abstract script ran on
the same tree database at SS in 54 s (scratch session) and wrote a LEF of the outline and a
Liberty view with 4,021 arcs on ``clk`` and 136 on ``ahb_hclk``.

Not run
-------

The top's sign-off, its final stage and views, flat timing, the clock report and the IR split
were not run. The scan enable's figures at the top rest on the placement estimate and on the
partition's routed views, and are not sign-off's.
