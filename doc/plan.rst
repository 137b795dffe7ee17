===========================
Gampaha-STM block plan
===========================

Gampaha-STM is the shared tile memory of one vision-core cluster, placed as a strip between the
row of cores 0 to 3 in the north and cores 4 to 7 in the south. Every core issues one request per
cycle, a tile read by 2D word coordinate with a halo offset or a full 128-bit word write. The
memory is 16 banks of one 256x128 SRAM each (64 KB), held in four instances of one hardened
bank-group partition. A descriptor-driven prefetch engine fills the idle half of every bank over
a 256-bit AXI4 read master, and an AHB-Lite slave on the fabric clock carries configuration and
the readout of the analog team's thermal sensor. The kit is ASAP7 and the core clock is 1.1 GHz
(909 ps) at SS, 0.63 V, 100 C.

What the ports and registers do, cycle by cycle, is specified in the Interface specification.
This document describes how the block is built.

The RTL is frozen at commit ``54f9c4b``, whose change (the response chains of kit OR cells) the
top's global route called for. A later RTL change needs a reason from a report, a review or a
failing test, and its commit gives it. The transport registers (DR-14) are such a change, called
for by the sign-off of the routed top. They change the top alone, so the hardened partition and
its views stay as they are. The prefetch engine's wait for ``axi_arready`` ending a cycle after
the burst is taken is another, called for by the top's timing after its tree and on its global
routes (the state decode behind the 500 ps input budget), and changes the top alone.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - level
     - module
     - instances
     - sign-off configuration
   * - top
     - ``gstm``
     - one
     - ``signoff/gstm.toml``
   * - partition
     - ``gstm_bank_group``
     - ``u_bank_group0`` to ``u_bank_group3``, west to east
     - ``signoff/gstm_bank_group.toml``

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - module
     - level, count
     - function
   * - ``gstm_core_port``
     - top, 8
     - skid buffer, mapper register, output register of one core
   * - ``gstm_mapper``
     - top, 9
     - coordinate or destination word to bank and word address (in each core port and in the
       prefetch engine)
   * - ``gstm_bank_group``
     - partition
     - two bank columns and the four bank macros
   * - ``gstm_bank_column``
     - partition, 2
     - request copies, arbitration of all banks, SRAM pins and response select of its two banks
   * - ``gstm_bank_arbiter``
     - partition, 16 per column
     - one bank's merge, write aging and rotating priority
   * - ``gstm_prefetch``
     - top, west
     - descriptor queue, AXI read master, ping-pong buffers, write stream, swap
   * - ``gstm_ahb_regs``
     - top, west
     - AHB-Lite slave, staging registers and the handshakes to the core domain
   * - ``gstm_sensor_if``
     - top, middle
     - clock divider, sensor-domain registers, alarm and ``throttle``
   * - ``gstm_sram_*``, ``gstm_clock_gate``, ``gstm_clock_mux``, ``gstm_sync``,
       ``gstm_reset_sync``
     - both
     - wrappers, the only modules that contain kit cells or macros

``BANKS_PER_GROUP`` sets the size. It is planned at 4 and accepted from 2 to 4. It is a constant
of the package ``gstm_pkg``, because the hardened partition is instantiated without a parameter
override. At 2, each bank pairs its two macros behind one port (512 words), the hash spans 8
banks and the peak of bank reads falls from 16 to 8 per cycle. The four macros of a partition
and its two physical columns stay as they are.


Request pipeline
================

A request passes one register per cycle, and every register has a place on the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 42

   * - edge
     - stage
     - where
     - work
   * - E0
     - skid buffer
     - band, at the core's pins
     - two entries, so that ``req_ready`` comes from a register, with the active half stored
       in each
   * - E1
     - mapper register
     - band
     - clamp or drop, bank hash, word address (142 bits: valid, write, bank, address, data)
   * - E2
     - request transport
     - band, a near set at the home partition and a far set toward the middle
     - the mapped request, copied into two register sets
   * - E3
     - partition input
     - both columns of every partition
     - a copy of every requester's current request
   * - E4
     - arbitration
     - every column
     - one cycle of merge, aging and priority, SRAM pins driven, SRAM captures
   * - E5
     - response select
     - the column that owns the bank
     - read word registered with its valid, per core
   * - E6
     - response transport
     - band, at the middle of the strip and beside the port
     - two registers per core, one for each side of the sensor slot
   * - E7
     - output register
     - band, at the core's pins
     - OR of the two transport registers for the core

The core samples ``rsp_valid`` at E8, so the uncontended latency is eight cycles, the limit. The
plan first had six, with two cycles kept for transport registers that placed timing might prove
necessary, and the sign-off of the routed top proved them necessary (DR-14). Each kind of
transport register is on every path of its kind, so the latency stays equal for every core and
bank.

Each column ANDs its per-core data with the registered valid before the data joins the response
chain, so a clock-gated response register that still holds an old word contributes nothing, and
``rsp_rdata`` is zero between responses. The response transport registers are clock gated too,
and the output register masks each with its registered valid for the same reason.


Transport registers
===================

A far transport needs about 1.2 to 1.6 ns of buffered wire at SS, against the 909 ps period.
The sign-off of the routed top (run ``0d0d6fa``) failed setup on every request path from a
mapper register to the partitions two or three away (down to -752 ps, core 0 to the write data
of P3), on the prefetch stream to P2 and P3 (down to -386 ps) and on every response path from a
far partition to an output register (down to -429 ps, P3 to core 4). Even on the placement
estimate after the clock tree, core 4 to P3 took 596 ps of SLVT buffer chains for 640 um and
missed by 99 ps. The pipeline therefore takes exactly one transport register on every request
path and on every response path, which spends the two cycles held in reserve.

Request side
------------

Each requester r has a home partition: c mod 4 for core c and partition 0 for the prefetch
writer. Its mapper register (the prefetch drain's write register for r = 8) feeds two transport
register sets of 142 bits each (141 for the prefetch writer, which only writes). The near set
feeds every partition within one of home, and the far set feeds the partitions two or more away.
Every home has at least one far partition. Each set holds on the ``req_hold[r]`` of one
partition, the near set on that of home, as the mapper register does, and the far set on that of
the partition one step from home toward the middle, so that the hold wire stays short. The hold
is a clock gate enabled by the grant, and the valid bit is a plain register with synchronous
reset that loads under the same condition.

.. list-table:: Transport sets and their holds
   :header-rows: 1
   :widths: 22 14 24 16 24

   * - requester
     - home
     - near set feeds
     - far set feeds
     - far set holds on
   * - cores 0 and 4
     - P0
     - P0, P1
     - P2, P3
     - P1
   * - cores 1 and 5
     - P1
     - P0, P1, P2
     - P3
     - P2
   * - cores 2 and 6
     - P2
     - P1, P2, P3
     - P0
     - P1
   * - cores 3 and 7
     - P3
     - P2, P3
     - P0, P1
     - P2
   * - prefetch writer
     - P0
     - P0, P1
     - P2, P3
     - P1

The copies of all four partitions compute the same ``req_hold`` for every requester on every
edge (Lockstep copies and grant hold), so the mapper register, both transport sets and all eight
input copies of a requester hold or advance together, as one pipeline with one enable. When the
copy is empty or granted, the copy takes the transport register, the transport register takes the
mapper register and the mapper register takes the next request, all at one edge. When the copy
holds, all of them hold, even when empty, so no request is lost or duplicated and the far set
always equals the near set. The sets take their reset from the stage register of the partition
whose hold they use, which leaves reset on the same edge as every other core-domain register.

Response side
-------------

The response of core c passes exactly one register between a column's response register and the
core's output register. The eight columns are split at the sensor slot. The four columns on the
far side form a chain that runs in from the end of the strip and is registered at the middle,
after the last of them is ORed in. The four columns on the home side form a chain that runs
toward the home partition and is registered beside the port. No combinational segment therefore
spans more than about half the strip. The chains keep the kit OR2 cells of
``gstm_response_merge``, so synthesis cannot rebalance them, and the valids are ORed along the
same groups. The output register ORs the two transport registers, each masked with its valid.

.. list-table:: Flops added at the top
   :header-rows: 1
   :widths: 46 18 18 18

   * - register
     - count
     - bits each
     - flops
   * - request transport sets of the cores
     - 16
     - 142
     - 2,272
   * - request transport sets of the prefetch writer
     - 2
     - 141
     - 282
   * - response transport registers
     - 16
     - 129
     - 2,064
   * - total
     -
     -
     - 4,618

Each register set has its own clock gate, 34 in all.

Swap and pending halves
-----------------------

A request in a transport register has been mapped like any other, so its half joins
``half_pending`` (DR-13). The near set of each core is reported, and the far set holds the same
request. The prefetch engine flips only when its write register, its near transport set and its
partition input copy are all empty, which it reads from a register of the previous cycle: no
write, no transport and no hold then means that the transport set and the copy are empty now.
Its first write after the flip still waits until no old-half request is held in a skid buffer, a
mapper register, a transport register or a partition input.


Bank hash
=========

A half is 2048 words in rows of 2\ :sup:`W` words (W = 4 to 7). The linear index is
``L = ey * 2^W + ex`` and the bank is ``L[3:0] xor ey[3:0]``. The XOR skew puts any 16
consecutive words of a row, and any 16 consecutive rows of one column, into 16 different banks,
so a tile row with its halo columns, or a column of a tile, is read in one cycle by different
cores without conflict. The word address in the bank is the active-half bit above ``L[10:4]``.

Column k (0 west, 1 east) of group g owns the global banks ``g * BANKS_PER_GROUP + k *
BANKS_PER_GROUP / 2`` onward, two banks at the planned size. With four bits of bank index, banks
0 to 3 lie in ``u_bank_group0`` and 12 to 15 in ``u_bank_group3``.


Arbitration
===========

Each bank has a ``gstm_bank_arbiter``. It favours reads, merges every read of the winning word
into one SRAM read, and grants a waiting write when the bank has no read or when its age (cycles
a write has waited since the bank's last write grant) has reached four. Aging is counted per bank
and not per write, so under write pressure a bank still serves at least four reads in five
cycles. The read winner and the write winner are chosen by two rotating pointers over the nine
requesters (eight cores and the prefetch writer), so every request is served in bounded time.
The rules and bounds are given in the Interface specification.

The arbiter is one cycle of logic from the partition input registers to the SRAM pins and to the
grant outputs. It cannot be pipelined, because a second cycle would let a request that lost
arbitration be replaced before its loss is known.


Lockstep copies and grant hold
==============================

Responses must return in request order for each core, and the decision to hold a request has to
reach the core's mapper register in the band within the cycle. No stall signal can cross the
945 um strip in that time. Every column of every partition therefore holds a copy of every
requester's current request and computes the arbitration of all 16 banks. The eight copies see
the same inputs on the same edge and leave reset on the same edge, so they agree on every grant.
Each copy loads a new request when it is empty or its request is granted, and holds otherwise.
Only the column that owns a bank drives that bank's SRAM pins and registers its read data.

Each partition has two grant outputs from column 0, which is combinational from the partition
input registers through the arbiters:

* ``req_hold[8:0]``, high when requester r's copy is valid and not granted in this cycle.
* ``pending_half[1:0]``, high when some core's copy is valid and carries half h.

The mapper register of core c and its near transport set hold on ``req_hold[c]`` of partition
c mod 4, which lies under the core's pins, so the path crosses one boundary and a short vertical
route. The far set holds on the ``req_hold[c]`` of the partition one step toward the middle
(Transport registers). The prefetch writer and the swap logic take ``req_hold[8]`` and
``pending_half`` from partition 0, next to the west region, and the prefetch writer's far set
takes ``req_hold[8]`` from partition 1. The other grant outputs are left open. Every hold is a clock gate enabled by the grant
rather than a recirculating multiplexer, so the grant drives a few gate enables instead of 142
select inputs.

This grant path is the critical path of the block (about 890 ps at SS with LVT cells, by
estimate). Its cone is mapped to SLVT cells, which are otherwise not used, so the share of SLVT
stays well below the limit of 25%.


Double buffering and swap
=========================

The top bit of every bank's word address selects a half. The cores access the active half and
the prefetch engine writes the idle one, so the two never meet on a word. The active half is one
register in ``gstm_prefetch``, broadcast to the eight core ports, and each port stores it with a
request at acceptance. A request therefore keeps its half however long it waits.

A swap is pushed over AHB into the descriptor queue as a marker, so that it is ordered against
the descriptors around it. When the engine reaches the marker it issues no further burst, waits
until its own writes have all been granted, and flips the register. Before its next write it
waits until no core request with the old half is held anywhere: each core port reports the
halves held in its skid buffer and mapper register, the top adds those in the near transport
sets, and partition 0 reports those in the partition input copies (``pending_half``, identical
in every partition). Only then does it take
the next queue entry. A core write accepted before the flip, even one still in a skid buffer,
thus lands in the old half before any new prefetch data.


Prefetch
========

AHB stages a descriptor in fabric-domain registers and a write to ``DESC_PUSH`` sends all 88
bits across to the core domain as one transfer. The queue is the 32x46 SRAM, with each
descriptor in two consecutive entries (bits 87 to 44, then 43 to 0), so it holds 16 descriptors.
The queue's read and write pointers step by two entries.

The engine takes a descriptor, checks its alignment (32-byte source address and stride, even
destination word and stride) and issues one AXI burst per row, split where a row crosses a 4 KB
boundary. Up to two bursts are outstanding, one per 64x256 ping-pong buffer, and ``arid`` names
the buffer. A buffer that has its last beat drains into the banks as two 128-bit writes per beat
through requester 8, whose request register in ``gstm_prefetch`` behaves like a core's mapper
register and holds on ``req_hold[8]``, and whose two transport sets follow it. The destination word of each write goes through a
``gstm_mapper`` with the row width, so prefetch writes use the same bank hash as the cores.

With one write granted per cycle the stream fills at most 16 bytes per cycle, half the AXI data
rate, so a row of 64 beats takes at least 128 cycles to drain while the other buffer fills.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 48

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 909 ps
     - everything except the two below
   * - ``hclk``
     - port ``ahb_hclk``
     - 2.5 ns
     - AHB front end and staging registers in ``gstm_ahb_regs``
   * - ``sensor_clk``
     - ``clk`` divided by 16 in ``gstm_sensor_if``
     - 14.544 ns
     - the sensor and its own registers

``clk`` enters at the south edge under the sensor slot. The top's tree runs east and west along
the partition row to the four partitions' clock pins and up and down into both bands. The top's
registers are balanced to the partitions' insertion delay, read from their timing views, and the
SRAM clock pins of the ping-pong buffers and the queue hang on the register tree.

The top's tree is built in two parts, because the tree builder alone left the registers of the
strip 400 ps apart. A buffered binary spine runs in each band from a root above the port, with
BUFx16f repeaters no more than 70 um apart. Its first level splits at the middle, its second
level lies exactly under the four partitions' clock pins and drives them, and two more levels end
in taps about 57 um apart, which continue into the end regions to 30 um from each end. The
north spine is fed through the sensor slot beside the keep-out. Every other sink of ``clk``
moves to its nearest tap. A clock gate whose registers lie nearest to several taps is copied
for each further tap, with the same enable and test enable, and each copy takes the registers of
its tap, since one tree over all of them arrived up to 170 ps late (the far transport sets). The
tree builder then grows a local tree under each tap and behind each clock gate. Each tap's free
registers are measured at the slow corner and the taps are padded with buffers at their input to
one arrival, which is the later of the latest tap and the partitions' pin arrival plus their
insertion delay, while the partitions' pins are padded to that target less the insertion delay.
A gate's registers arrive after the free registers of its tap by the gate's own delay and tree,
so each late gate takes its clock from the net further up its tap's tree or pad chain whose
driver arrives that much earlier, as far as the gate's enable has setup to spare. Gated branches
that then arrive early get buffers ahead of their gate, as in the partition.

In the partition the two inner bank macros stand side by side over the whole core height, and
a clock net from one column to the other detours under them through the south channel. With
one tree for the whole partition, the register tree's first levels crossed there, and the free
registers read 140 ps later on the global routes than on the tree stage's wire estimate. Each
column therefore has two roots of its own beside the clock pin, one for its free registers and
one for its clock gates, so that only the pin's net crosses, along the channel. The tree
builder grows a tree under each root and behind each gate, and the register roots (at their
input) and the gates (at their clock pin) are padded with buffers to the latest mean arrival at
the slow corner. The bank macros' clock pins are taken off the clock for the build and joined
to the nearest register leaf afterwards.

``sensor_clk`` comes from a register divider next to the sensor. The generated clock is defined
on the output of ``gstm_clock_mux`` after the divider register, and paths between ``clk`` and
``sensor_clk`` are timed as related clocks. ``hclk`` meets ``clk`` only in the ``gstm_sync``
handshakes at the west end, each bounded by ``set_max_delay`` and with a false hold path. The
handshakes use a level request and acknowledge, so that a reset of either side alone neither
replays nor corrupts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - synchronizer
     - distribution
   * - ``rst_n``
     - ``u_reset_sync`` on ``clk``, two stages
     - pipelined with equal depth to the four partitions and to the top's own registers, so the
       whole core domain leaves reset on one edge (the sensor domain has its own stage, below)
   * - ``ahb_hresetn``
     - ``u_hreset_sync`` on ``hclk``, two stages
     - the fabric domain, except synchronizer flops and staging registers, which have no reset

All other registers use synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. The replicated arbitration depends on all eight copies leaving reset on the same edge,
which the equal pipeline depth provides. The divider stops while ``rst_n`` is low, so the
sensor-domain registers would see no edge during reset. They take their reset through a stage on
``sensor_clk`` that releases two ``sensor_clk`` edges after the divider restarts. ``throttle`` comes from a ``clk`` register that
stays low from reset until the first ``temp_valid`` after it, and is registered again at the west
edge, about 450 um from the sensor.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``clk`` 909 ps, ``hclk`` 2.5 ns, ``sensor_clk`` generated
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` timed from its port
     - every clock at 10 ns, with the sensor-domain registers on ``clk`` through
       ``gstm_clock_mux`` and the sensor's own clock pin held low

Every flop except those of the reset synchronizers is scanned. There are 20 chains, four in each
partition and four at the top. Clock gates take ``scan_en`` as their test enable. The shift
mode times ``scan_en`` from its port to the scan flops' SE pins and the clock gates' test
enables, and at the top into the partitions' ``scan_en`` pins, against the 10 ns clock with each
level's port budget. Its arrival before the capture edge and its hold after the
last shift edge are both checked.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 26 22 8 24

   * - use
     - macro
     - size (um)
     - count
     - where
   * - bank
     - ``fakeram_256x128``
     - 16.72 x 84
     - 16
     - four per partition
   * - ping-pong buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - top, west region
   * - descriptor queue
     - ``fakeram_32x46``
     - 6.08 x 11.2
     - 1
     - top, west region
   * - thermal sensor
     - ``thermal_sensor``, black box
     - 25 x 20
     - 1
     - top, sensor slot

All three SRAMs have their pins on one long edge (M4) and a single typical timing view (218 ps
clock to output, 50 ps setup and hold). They take the 10% derate, and every timing, power or IR
figure that rests on them is an estimate. ``fakeram7_64x256`` ships with an empty model, so the
project supplies one. The sensor's LEF, Liberty and Verilog model are written by the project
from the analog team's figures (see the integration notes).


Floorplan
=========

The first outline was 888 x 148 um (6.0 to 1), fixed in height by the gap between the core rows.
It was resized from the first synthesis so that each partition starts at 54% utilization, which
lengthened it to 945.312 x 148 um (6.39 to 1). The bands were then widened from 26 um to 111 rows
(29.97 um), because the top's global route still overflowed in them once the transports ran as
trunks. With the transport registers, a request crosses the strip between its home partition
and the next one twice, once on its way to the far set and once from the near set, and the
signals across a cut over P1 rose from about 2,700 to 3,677 (run ``5e09d96``, 48,028 overflow
after three rounds). The bands then grew to 160 rows (43.2 um), where the global route met its
capacity only with layer reductions of 0.05 to 0.15 below M6, and the first detailed pass kept
329,407 markers, nine tenths of them in the bands (run ``43f2578``). At the stock reduction of
0.25 a global route of that outline kept 6,690 overflow after ten rounds, one with bands of 200
rows 401, around the core ports over P1, and one with bands of 220 rows 36, all at the west
edge's pins (scratch sessions on run ``acb3128``). The bands are therefore 220 rows (59.4 um),
and the strip is six times its height, as the plan allows. The extra length goes to the west and
east regions. The outline is 1,288.8 x 214.8 um (6.00 to 1), and the x positions are on the
top's 0.576 um block grid.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - region
     - x (um)
     - y (um)
     - contents
   * - south band
     - 0 to 1,288.8
     - 0 to 59.4
     - ports, mappers and output registers of cores 4 to 7, repeaters
   * - partition row
     - 0 to 1,288.8
     - 59.4 to 155.4
     - west region, P0, channel, P1, sensor slot, P2, channel, P3, east region
   * - north band
     - 0 to 1,288.8
     - 155.4 to 214.8
     - the same for cores 0 to 3

.. list-table:: Partition row
   :header-rows: 1
   :widths: 22 22 56

   * - region
     - x (um)
     - contents
   * - west region
     - 0 to 231.552
     - ping-pong buffers, descriptor queue, prefetch and AHB logic
   * - ``u_bank_group0``
     - 231.552 to 422.880
     -
   * - channel
     - 422.880 to 434.880
     - repeaters
   * - ``u_bank_group1``
     - 434.880 to 626.208
     -
   * - sensor slot
     - 626.208 to 662.400
     - sensor centred at (644.42, 107.4), ``gstm_sensor_if``, clock and reset entry below
   * - ``u_bank_group2``
     - 662.400 to 853.728
     -
   * - channel
     - 853.728 to 865.728
     - repeaters
   * - ``u_bank_group3``
     - 865.728 to 1,057.056
     -
   * - east region
     - 1,057.056 to 1,288.8
     - top cells and repeaters, mirroring the west region so that the sensor is at the midpoint

The width adds up as 231.552 + 4 x 191.328 + 2 x 12 + 36.192 + 231.744 = 1,288.8 um, and the
height as 59.4 + 96 + 59.4 = 214.8 um. The bands are top-level regions along the die edges, not channels. The
channels are 12 um, the largest allowed. The sensor with its 3 um keep-out takes 31 x 26 um,
which leaves 2.6 um on each side of the slot. The two ping-pong buffers are stacked at the west
edge, mirrored so that their pins face east into the prefetch logic. Their stack is 93.6 um high
against the 96 um row, so they may extend into the bands, which carry no core traffic west of
the first partition.

Partition
---------

A partition is 191.328 x 96 um. The macros cannot be crossed below M5, so the partition is built
as two mirrored columns, each a macro in MY, a logic column and a macro in R0, with the macro pins
facing the logic. The logic column is (191.322 - 4 x 16.72) / 2 = 62.22 um wide inside the
191.322 um core. The macros are 84 um high, which leaves 12 um of rows above and below them,
where the two columns exchange their grant and winner signals.

The planned partition was 177 x 96 um, with 4,620 scan flops and about 17,000 other cells at
54%. The first synthesis gave 5,738 flops, and the scan-stage database of that outline held the
areas below (run record of the resize in runs/). The width for 54% follows from the total over
0.54 times the core height of 93.69 um.

.. list-table:: Partition utilization
   :header-rows: 1
   :widths: 52 16 32

   * - item
     - area (um2)
     - basis
   * - four ``fakeram_256x128``
     - 5,617.9
     - 4 x 16.72 x 84
   * - cells after scan replacement
     - 3,999.3
     - 5,738 scan flops and 17,448 other cells
   * - taps
     - 60.9
     -
   * - total
     - 9,678.1
     - 58.4% of the 177 um core, 54.0% of the 191.322 x 93.69 um core

The 5,738 flops are the request copies (2 columns x 9 requesters x 169 bits = 3,042, less the
2 x 16 read-bank bits of the prefetch writer, which are constant), the registered word-equality
bits (2 x 28), the response registers (2 columns x 8 cores x 129 bits = 2,064) and the arbiters'
pointers and age counters (2 x 16 x 19 = 608).

Each column takes its own copy of every request and drives its own responses. Pins on its north
edge carry the north cores' requests (4 x 142), half of the prefetch stream (71) and the north
cores' responses (4 x 129), 1,155 in all, and the south edge carries the same for the south
cores. The 62 um edge has about 1,730 M3 and 1,300 M5 tracks, so the pins take about 38% of them and
are reached straight down from the band. Area pins on M5 over the columns are the fallback if edge
pins fail at placement.

Routing across the strip
------------------------

Every core's request (142 bits after the mapper) and response (129 bits) must reach every
partition, and so must the prefetch stream (142 bits). A cut between partitions is thus crossed
by 8 x 271 + 142 = 2,310 signals, 1,155 in each half of the strip's height. Over a partition the
top has only M6 in that direction, and the band adds M4. Per half of the height:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - resource
     - tracks
     - basis
   * - M6 over 74 um
     - 1,156
     - 64 nm pitch
   * - band M4 over 26 um
     - 542
     - 48 nm pitch
   * - usable at 85%
     - 1,443
     - via stacks to the partition supply pins, blockages
   * - signals
     - 1,155
     - 80% of usable tracks

Band M2 is kept for drops and local wiring, because it is too slow for a 700 um transport. Each
core's buses run in its own band and over the nearer half of the partitions. The sensor blocks
M1 to M5 only, so the busiest cut, at the midpoint, keeps its M6 tracks over the slot. Repeaters
sit in the bands, the channels and the slot. If global routing overflows, the bands grow and the
outline keeps 6 to 1. No function is removed.

The first global routes of the placed top overflowed on M2, M4 and M6 (run records in runs/).
Signal nets whose pins lie on both sides of a vertical cut of the placed top were counted: about
2,400 at the midpoint, as estimated above, but 3,400 to 3,740 at the channels and over P1 and P2.
The repeater trees that timing repair builds for the transports branched on both sides of a cut,
so one signal crossed it several times, and the usable horizontal tracks (about 3,500 a cut with
the router's 25% reduction) were full. Widening the strip adds no tracks across a cut, which the
resized outline confirmed.

Each transport therefore runs as one trunk. A core's response chains are built from kit OR2
cells (``gstm_response_merge``), which synthesis cannot rebalance into a tree. Each takes one
column at a time in its direction of travel and ends at a response transport register
(Transport registers). Before placement, the top's floorplan cuts every
request net into two trunks that run out from the requester's home partition, with one BUFx6f
where a trunk enters each partition, which drives both columns there and the next buffer
(3,976 buffers). After that the counts at the cuts are 2,390 to 2,702 (run record "Top
transports: response chains and request trunks" in runs/).

Grant path budget
-----------------

The grant path runs from a partition input register through the arbiters to ``req_hold``, across
the boundary to the band and into the clock gates of the core's mapper register.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part
     - ps
   * - clock period
     - 909
   * - setup uncertainty
     - 27
   * - partition, clock pin to ``req_hold`` pin (output budget)
     - 600
   * - top, ``req_hold`` pin to clock gate enable, including the gate's setup
     - 282

The partition's output budget is the same in all four placements, because each partition's
``req_hold`` outputs serve the cores above and below it. The first estimate of the path at SS
with LVT cells was about 890 ps, or 960 ps with derate and uncertainty, which is why the cone is
mapped to SLVT and holds are clock gates.


Power
=====

The top grid is M8 and M9 (power only) over M5 straps in the top-level regions and M1 rails.
Each partition has M1 and M2 rails and M5 straps every 5.4 um, and its supply pins are on M5.
Where a row ends at a macro's halo more than 1 um short of the nearest strap, a strap pair of its
own stands 0.4 um inside the row's end, since the clock buffers at the west end of column 0 drew
3.9 mV through a 4.3 um stub of rail (run ``0d0d6fa``). The top joins the partitions from M8
with via stacks whose cut pitch meets the deck. The M8 and M9 mesh keeps one place against the
sensor's corner, the one that the sensor rail's via stacks were fitted to. ``VDD`` and ``VSS`` are fed from a
bump map on M9, with several feed points on the straps under each bump pad. ``VDD_SENSE`` comes
from its own bump at the sensor and has its own straps, apart from the digital grid.

The bump map is the project's own assumption until the cluster's package gives one. Pads of
16 um stand 40 um apart in five rows 42.96 um apart, and carry ``VDD`` and ``VSS`` alternately
along each row and from row to row, so each rail has a pad every 80 um along a row, offset by
40 um in the next row. Each pad sits on an M9 strap of its net and feeds it at four points
4 um apart, and ``VDD_SENSE`` has one pad at the sensor, with no digital pad within 16 um of the
sensor's mesh opening. The map had two rows with a pad of each rail every 100 um, and the top's
sign-off on it read 12.1% of drop on ``VDD`` (run ``43f2578``). A static estimate in OpenROAD on
the placement of a scratch session (run ``acb3128``, each partition as one 47.84 mW load) read
9.8% on the old map and 6.7% on the 40 um grid, in both at the partitions, with every top cell
within 2%; the estimate does not give sign-off's figure, and the drop at the partitions is
still over the top's share. ``scripts/bump_map.py`` writes the feed points into the top's sign-off configuration.
Note that the top's grid also runs ``VDD_SENSE`` straps on M9 over the whole strip, every 20 um
between the digital rails, where only the ones over the sensor are needed.

The static IR drop limit of 2% is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - level
     - share
     - measured
   * - partition
     - 0.5%
     - from its M5 supply pins to its cells and macros, with its own power
   * - top
     - 1.5%
     - from the bumps to every top cell and to the partitions' supply pins

The top's IR run must count each partition's own power, taken from that partition's run on the
same workload, with four macro loads of 3.0 mW each. A top run that counted only its own cells
would understate the current in the straps that feed the partitions. The other loads are 2.0 mW
per 64x256 buffer, 0.4 mW for the queue and 0.2 mW for the sensor on ``VDD_SENSE``.


Sizes
=====

The planned sizes are corrected from the first synthesis of both levels at commit ``018281a``,
counted unit by unit by ``scripts/unit_cells.sh``. Each unit is synthesized alone with its
level's own synthesis script (LVT, slow corner, before scan replacement and placement), so the
unit counts add up to the level's total. Nothing is padded or cut to meet them. The locked
ceilings are 32,000 cells at the top and 44,000 in a partition.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - unit
     - instances
     - cells (flops) each
     - cells in all
   * - ``gstm_core_port`` with its mapper
     - 8
     - 1,697 (577)
     - 13,576
   * - ``gstm_prefetch``
     - 1
     - 3,019 (691)
     - 3,019
   * - ``gstm_ahb_regs``
     - 1
     - 1,067 (298)
     - 1,067
   * - ``gstm_sensor_if``
     - 1
     - 108 (36)
     - 108
   * - top at synthesis
     - 1
     - 17,770 (5,672)
     - 17,770
   * - ``gstm_bank_arbiter``
     - 16 in each column
     - 232 (19)
     -
   * - ``gstm_bank_column``
     - 2 in each partition
     - 11,533 (2,869)
     - 23,066
   * - partition at synthesis
     - 4
     - 23,186 (5,738)
     - 92,744
   * - whole block at synthesis
     -
     -
     - 110,514

The partition holds 5,738 flops against the 4,620 planned. Each requester copy is 169 bits
rather than 142, because the bank arrives decoded into one-hot read and write bits, and each
column keeps 28 registered word-equality bits, both to take decoding and comparison off the
grant path. The core port is larger than planned because the OR of the eight column responses
sits in it. The top is 17,770 cells against about 16,000, and the partition 23,186 against
about 22,000.

``BANKS_PER_GROUP`` stays at 4. At 2 banks a partition would drop to roughly 16,000 to 17,000
cells (a generic synthesis of the partition gave 27,084 cells at 2 and 37,445 at 4), which is
further from 22,000 than the 23,186 cells at 4. The bank hash also needs a power of two, which
rules out 3.

The transport registers (DR-14) change the top alone. At commit ``5338495`` the top synthesized
to 21,593 cells with 5,697 flops, and with the transport registers to 30,240 cells with 10,315
flops, against the locked ceiling of 32,000. The 8,647 cells added are 4,618 flops, 34 clock
gates, 2,546 inverters on the flops' inverted outputs, 1,560 OR2 cells of the response chains
and about 1,100 OAI22 cells that mask the transport registers at the output registers, less
about 1,000 OR3 and OR4 cells of the ports' former OR of eight columns.

Placement adds repeaters, hold and timing repair. In the placed databases of commit ``c7663d3``
the partition has 29,101 cells and the top 32,249 (commit ``948604c``), so the whole block
comes to about 148,600 placed cells. Figures after the clock tree and routing are not yet
measured.


Verification
============

The reference model and this plan come before the RTL. The self-checking top-level testbench is
written from the Interface specification alone, and its workload run measures the peak of eight
reads per cycle and gives the activity for power.

Model checking
--------------

The ordering rules of the block (per-core order through the lockstep copies, read merge, write
aging and the swap marker) are checked in Murphi before the arbitration RTL is written. There are
two models: one of the messages between cores, banks and the prefetch engine, and one of the
arbitration pipeline cycle by cycle. Their size, properties, runs, the decisions they forced,
what each leaves out and every counterexample with the bench case it became are recorded in
Model checking of the ordering rules. The pipeline model runs at one bank in two partitions,
because two banks ran past five minutes, and with one skid buffer entry per port since the
transport registers were added. Its decisions are part of this plan: the mapper register and the
transport registers load only while ``req_hold`` is low, a request accepted on the flip edge
keeps the old half, the read pointer moves to one past the winner only, and every column keeps
the arbiter state of every bank.

Four-state reset simulation
---------------------------

A short Icarus Verilog run of the top's RTL (``make check-fourstate``, in CI) shows that no
control output is unknown after reset. Its testbench is ``tests/fourstate/gstm_fourstate_tb.sv``.
The macros have the models that the top-level testbench takes: the kit's models of
``fakeram_256x128`` and ``fakeram_32x46``, and the project's views of ``fakeram7_64x256`` and
the thermal sensor. The kit cells inside the wrappers run on the kit's RVT Verilog models, which
stand for every threshold voltage. Icarus cannot read the specify block of the kit's fakeram
models, so they run from a copy in the work folder without it. The copy also writes the new word
instead of ORing it into the old one, as sign-off corrects that model. Icarus 13 or later is
needed, because older releases leave the delayed signals of the cell models' timing checks
undriven and every flop unknown.

Every register starts unknown and every input is held at a known value. There is no core or AXI
traffic. The sensor reads a temperature of 120, above the reset trip of 110, so ``throttle``
rises once the first code after reset arrives. Both resets are asserted from the start.
``ahb_hresetn`` is released after 6 edges of ``ahb_hclk`` and ``rst_n`` after 24 edges of
``clk``. ``STATUS`` is read once while the core domain is still in reset (ERROR) and, with
``TEMP``, once after it. The run then goes on for 600 cycles, past the first code. Outputs are
sampled between the edges of their clock, in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - output
     - while the reset is held (edges after it is asserted)
     - after the reset
   * - ``req_ready``
     - 0 from the second ``clk`` edge
     - known, and 1 from the 8th edge after ``rst_n`` rises
   * - ``axi_arvalid``
     - 0 from the second edge
     - known
   * - ``axi_rready``
     - 0 from the second edge
     - known, and 1 from the 8th edge after ``rst_n`` rises
   * - ``rsp_valid``
     - 0 from the third edge
     - known
   * - ``rsp_rdata``
     - 0 from the third edge
     - 0 while ``rsp_valid`` is low
   * - ``throttle``
     - 0 from the third edge
     - known
   * - ``ahb_hreadyout``
     - 1 while ``ahb_hresetn`` is low
     - known, and every read completes within 64 wait states
   * - ``ahb_hresp``
     - 0 while ``ahb_hresetn`` is low
     - known

The AXI address channel's payload, ``ahb_hrdata`` and ``scan_out`` are reported but not judged.
The payload of the AXI address channel is unknown while ``axi_arvalid`` is low, which AXI allows.
Note that Icarus takes the else branch of an ``if`` whose condition is unknown, so a register
without reset that reaches an output only through such a condition is not found.

The check must fail on each patch in ``tests/cases/fourstate`` (``make check-fourstate-faults``,
in CI), applied to a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - patch
     - fault
     - first failure
   * - ``throttle_reset.patch``
     - the west-edge ``throttle`` register without reset
     - ``throttle`` unknown at the third ``clk`` edge of the reset
   * - ``temp_seen_reset.patch``
     - ``temp_seen`` in ``gstm_sensor_if`` without reset
     - ``throttle`` unknown after the reset, until the first code

Each run takes about 17 s. On the RTL of commit ``6168149`` it passes 5,892 checks.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` pushes a pattern through every scan chain of a placed level
(``make scan-sim-gstm_bank_group``, in CI, and ``make scan-sim-gstm``). The netlist is written
from the level's database by ``write_verilog``, by default from ``3_place.odb`` (``SCAN_STAGE``
names a later stage). The top is simulated with the partition's netlist, written from the
partition's database of the same stage, linked into each of its four instances, so the chains
of the partitions are shifted through the top's own ports and buffers.

Each chain is first traced in the netlist from ``scan_in[k]`` through buffers and inverters to
the next scan input, until it reaches ``scan_out[k]``. A net that reaches no scan input or more
than one, a loop, a chain that ends at another output or a scan flop on no chain stops the check.
The number of the level's own flops in each chain must equal the chain report of the flow's
global placement stage where that log exists.

The shift runs in Icarus Verilog on the kit's cell models (RVT models for every threshold
voltage), with ``clk`` and ``ahb_hclk`` at 10 ns, ``scan_en`` = 1, ``scan_mode`` = 1, both resets
inactive and every other input at 0. Only the fan-in of the scan inputs, scan enables and clock
pins is simulated. The scan flops' D pins and the clock gates' enables are left open, so a shift
that depended on them would read unknown bits rather than pass. The models have no delay, so a
flop behind a clock gate would take its neighbour's new value on the same edge. Each scan input
therefore sees its net 100 ps late. Every ``scan_in`` carries a 64-cycle random burst followed by
zeros, and each ``scan_out`` must show its own burst after exactly the chain's length. ASAP7's
``SDFHx`` flops have only QN, so a chain with an odd number of flops and inverters returns the
burst inverted.

The check also fails when a ``scan_out`` port has two drivers in the written netlist. A miss
may be listed in ``signoff/pending`` under ``LEVEL_scan_shift`` (chains) or
``LEVEL_scan_netlist`` (netlist), and a row under which nothing fails fails the check.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - level
     - chain lengths (flops)
     - run
     - result
   * - ``gstm_bank_group``
     - 1,173, 1,696, 1,380, 1,489
     - 25 s
     - 4 of 4 chains shift, odd chains inverted
   * - ``gstm``
     - the partitions' chains on ``scan_out[0]`` to ``[15]``, then 1,851, 1,851, 1,850 and 145
     - 3 min 12 s
     - 20 of 20 chains shift

These runs used the placed databases of commit ``6168149``. In both, ``scan_out[0]`` to ``[3]``
of the partition and ``scan_out[16]`` to ``[19]`` of the top have two drivers in the written
netlist. Stitching moves each port to its chain's last net but leaves the net of the port's name
with the buffer from the RTL's tie-off, and ``write_verilog`` gives both one name.

The check must fail on each planted fault in ``tests/cases/scan`` (``make scan-sim-faults``, in
CI), made in the partition's netlist after the trace.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - case
     - fault
     - result
   * - ``swapped_chain_heads.toml``
     - the first flops of chains 0 and 1 swap their scan inputs
     - ``scan_out[0]`` shows the burst of ``scan_in[1]``, and the reverse
   * - ``swapped_in_chain.toml``
     - flops 100 and 400 of chain 3 swap their scan inputs
     - the burst leaves ``scan_out[3]`` 300 cycles early
   * - ``cut_chain.toml``
     - flop 600 of chain 2 has its scan input tied low
     - ``scan_out[2]`` shows no burst

Sign-off across the levels
--------------------------

``signoff`` judges each level on its own, and times the top with the partition's Liberty view.
The scripts below cover what lies between the levels. They read the outputs of a full
``signoff run`` of each level under ``build/signoff/LEVEL`` and write to ``build/scripts``.

Flat timing (``make flat-timing``) runs OpenSTA's ``sta`` once for each mode (``func``,
``shift``) and corner (SS with the slow RC, FF), as signoff does. Each session reads both
levels' ``layout/final.v``, links the partition's netlist into ``u_bank_group0`` to
``u_bank_group3`` in place of its abstract, reads the kit's Liberty of the corner with the SRAM
and sensor views, the top's parasitics and the partition's once under each copy, and then the
top's SDC of the mode. ``write_verilog`` gives the partition's ports as escaped bits while the
top connects them as buses, so the partition's module is rewritten with bus ports before it is
linked. OpenSTA keeps one parasitic network for each top-level net and does not join a port
net of a partition read with ``-path`` to the top net that continues it, so each such port net
is moved into that top net first. The bank macros take the 10% derate of a typical-only view,
which the top's SDC does not name. A session fails on a missing input, a link or parasitics
warning, an annotated net count short of every loaded driver, an SDC object that matches
nothing, negative setup or hold slack, or a sensor pin with no timed path in ``func``. It
reports the worst setup and hold with their five worst paths, and the worst capture at the inputs
of ``u_sensor_if.u_sensor`` and launch from its outputs. In ``shift`` the sensor's clock pin is
held low, so its interface is not timed there. ``FLAT_LEVEL=gstm_bank_group`` times
the partition alone, and ``SIGNOFF_OUT`` may name other outputs laid out like signoff's. The
table of all sessions is ``build/scripts/flat/gstm.summary.txt``.

The clock report (``make clock-report``, or ``FLAT_REUSE=1`` after a flat run) comes from the
``func`` sessions. For the top's own registers on port paths, and for the registers of each
partition copy on the paths of that copy's pins, it gives the count, the lowest, highest and
mean clock arrival (the middle of the early and late arrival of the rising edge), the spread
and the largest distance from the mean, at SS and FF, with a row over all of them. Registers
on port paths are those that a timed input reaches and those that launch into a timed output.
Clock gates and macros are left out. It fails when a group has no arrival. The figures are in
``build/scripts/clocks.txt``.

The IR split (``make ir-split``) reads the static drop of ``VDD`` at both levels and of
``VDD_SENSE`` at the top from each level's ``ir/NET.log`` and ``ir/NET.voltage.csv``, and
holds each level to its share of the Power section: 0.5% in the partition, 1.5% at the top and
2% along a rail through both. A missing or unreadable report fails.

The floorplan check runs on the routed databases too (``make check-floorplan-final``). At
``--stage final`` it leaves fill out of the utilization and the sensor keep-out, judges the
SLVT share of the logic cells (at most 25%, the top's counted with its four partitions), and
fails on any signal wire above the level's top layer.

``make signoff`` builds the partition to GDS and its abstract, then the top to GDS, runs
``signoff run`` on the partition and then on the top, and then the scripts above with the
placed floorplan checks, the scan shift simulations of both levels and the four-state reset
simulation. Every step runs whatever failed before it, the result of each is listed in
``build/scripts/signoff.txt``, and the target fails at the end if any step failed. It runs for
hours and is not part of CI.

Each script must fail on its planted cases (``make signoff-script-faults``): flat timing with
the partition's parasitics missing or taken from another design, with 400 ps of setup
uncertainty, and with no clock (which the clock report fails on), and the IR split with a
partition over its share, with no ``VDD_SENSE`` report and with an unreadable report, while
the within-budget case passes. The floorplan check's faults for a routed level are among
``make check-faults``.
