=================
Integration notes
=================

Gampaha-STM is delivered as a routed strip of 1,288.8 x 214.8 um that abuts the rows of vision cores
on its north and south edges. It contains four instances of the hardened partition
``gstm_bank_group`` and the analog team's thermal sensor. The ports and their behaviour are
specified in the Interface specification, and the block's construction in the block plan.


Resets and clocks
=================

``rst_n`` resets the whole core domain and discards every accepted request, reads included. It
must be held low for at least 8 rising edges of ``clk`` and 4 of ``ahb_hclk``, so that the
fabric side of the configuration slave sees the reset before the core domain leaves it. The
following must be reset with ``rst_n``, and never left running across it:

* every vision core attached to a core port, because a core that keeps running would pair later
  responses with the reads that were discarded;
* the NoC port that serves the AXI read master, because an AXI link has one reset and beats left
  over from bursts issued before the reset would land in later bursts.

``ahb_hresetn`` resets only the fabric domain, and the core domain keeps running through it.
Both clocks must run while either reset is asserted. ``ahb_hresetn`` must be released
synchronously to ``ahb_hclk``, and the AHB master must leave the block unaddressed for the first
two ``ahb_hclk`` edges after the release, as the Interface specification states in its section
on resets.

The cluster's clock throttling takes ``throttle``, a ``clk`` register at the west edge. It is low
through reset and until the sensor's first reading after it.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - edge
     - ports
     - placement
   * - north
     - ``core0_*`` to ``core3_*``
     - west to east, each core's group centred over ``u_bank_group<c>`` (x about 149, 338, 551
       and 740 um)
   * - south
     - ``core4_*`` to ``core7_*``
     - west to east, core c centred over ``u_bank_group<c-4>``
   * - west
     - ``axi_*``, ``throttle``, ``ahb_*``, ``scan_*``
     - from north to south in that order, ``ahb_hclk`` and ``ahb_hresetn`` among the AHB pins
   * - south, middle
     - ``clk``, ``rst_n``
     - under the sensor slot (x 426 to 462 um)

Pins use the vertical layers M5 and M7 on the north and south edges, and M4 and M6 on the west
edge. ``VDD`` and ``VSS`` are fed from the bump map on M9. ``VDD_SENSE`` is fed from its own bump
over the sensor and is kept apart from the digital grid. It is at core voltage.

The AXI master drives no ``arlock``, ``arqos``, ``arregion`` or user signals. The NoC port ties
them to zero.

Port budgets
------------

The budgets are external delays, against the clock of the port.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - environment
   * - ``core*``
     - ``clk``
     - 320
     - 320
     - neighbours abut, 4 fF load
   * - ``axi_*``
     - ``clk``
     - 500
     - 500
     - NoC at the far west end, 10 fF load
   * - ``throttle``
     - ``clk``
     -
     - 450
     - 10 fF load
   * - ``ahb_*``
     - ``hclk``
     - 1,100
     - 1,100
     - 10 fF load
   * - ``scan_en``
     - ``clk``
     - 1,000
     -
     - timed in ``shift`` against the 10 ns clock, so that its trees across the strip and inside
       the partitions have the rest of the period; held at 0 in ``func``

Every input is driven by ``BUFx4_ASAP7_75t_L``. The uncertainty of ``clk`` is 27 ps for setup
and 8 ps for hold, that of ``hclk`` 75 ps. In ``shift`` every clock runs at 10 ns.

``make handoff`` writes the routed subsystem's views to ``build/handoff``: GDS with the partitions
merged, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes.
The Liberty views are written one corner per session, with no driving cell on any input, so that
no arc carries the buffer above, and each input's setup constraint is a table over its slew.


Partition abstract
==================

``gstm_bank_group`` is one hardened block placed four times, in the same orientation. The
instances differ only in ``group_index[1:0]``, which the top ties to 0 to 3 from west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 191.328 x 96 um
   * - routing layers
     - M1 to M5, M6 and above free for the top
   * - signal pins
     - north and south edges on M3 and M5, over the two logic columns, 1,155 on each edge of
       each column
   * - supply pins
     - ``VDD`` and ``VSS`` on M5 straps
   * - views
     - LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, GDS

The Liberty views are written one corner per session, from constraints in which the clock port
has no driving cell, so that the clock-to-output arcs carry no extra delay.

Budgets
-------

The budgets hold in all four placements. Times are measured from the partition's clock pin and
leave the 27 ps setup uncertainty to the side that owns the register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - pins
     - budget (ps)
     - meaning
   * - ``col*_req_*``
     - 550
     - latest arrival at the pin, leaving the partition 332 ps to its input registers
   * - ``rst_n``
     - 300
     - latest arrival, earlier than the requests because it enters the copies' load enables;
       the top drives it from a stage register placed beside the partition
   * - ``scan_en``
     - 150
     - driven from the top's port, so that its tree inside the partition has most of the cycle.
       It is timed in shift against the 10 ns clock and held at 0 in the functional mode
   * - ``req_hold``, ``pending_half``
     - 600
     - latest time at the pin, leaving the top 282 ps to its clock gates
   * - ``col*_rsp_*``
     - 250
     - latest time at the pin, leaving the top 632 ps to the response transport registers
   * - ``group_index``
     - 1
     - tied at the top and never changes, so it is timed from 1 ps after the clock edge
   * - ``scan_*``
     - 5,000
     - in ``shift``, half the period on each side

The request and response budgets give the top's transport most of the cycle. A request reaches
its partitions from a transport register, and a response reaches a transport register at the
middle of the strip or beside the port, so no transport runs more than about half the strip
(block plan, Transport registers).


Sensor views
============

The thermal sensor is a black box, and the project writes its views from the analog team's
figures. The LEF and Liberty views are generated by ``scripts/sensor_views.py`` and the Verilog
model is written by hand.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - LEF
     - 25 x 20 um block, signal pins on M5 along its south edge, ``vdd_sense`` and ``vss`` as
       M5 straps, obstruction on M1 to M5 over the whole body
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), each with 400 ps from ``clk``
       to the outputs, 120 ps setup and 30 ps hold at ``clk``, the same at every corner
   * - Verilog
     - behavioural model that reads the temperature from the testbench's package
       ``gstm_sensor_env``

The 3 um keep-out is a placement halo set by the floorplan, not part of the LEF. The sensor's
clock is ``clk`` divided by 16 from a register next to it, so its pins are timed against
``sensor_clk`` at the boundary.
