========================
Interface specification
========================

Gampaha-STM is the shared tile memory between the two rows of vision cores in one cluster.
Eight cores read and write 128-bit words through their own request ports. The memory holds
64 KB in 16 banks and is split into two halves for double buffering. The cores use the active
half while a descriptor-driven prefetch engine fills the idle half over a 256-bit AXI4 read
master. An AHB-Lite slave on the fabric clock carries configuration, the descriptor queue and
the readout of a thermal sensor, whose alarm drives ``throttle``.

This document describes the block as seen at its ports, for the planned configuration of four
banks per partition (``BANKS_PER_GROUP`` = 4). Every cycle count is in ``clk`` cycles unless
``ahb_hclk`` is named.


Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core-domain reset, active low, asserted asynchronously
   * - ``ahb_hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - fabric-domain reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - chain inputs (bits 4g to 4g+3 for partition g, bits 16 to 19 for the top)
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - chain outputs, in the same order

Both clocks must run while their resets are asserted. Either clock may run at any period longer
than its nominal one. The bound on wait states holds at the nominal periods. In scan shift every
clock runs at 10 ns with ``scan_en`` = 1 and ``scan_mode`` = 1.

Core port
---------

Each core c (0 to 7) has the following ports, named ``core<c>_<port>``. Cores 0 to 3 face the
north edge and cores 4 to 7 the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is presented
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the port can accept a request at the next edge (register output)
   * - ``req_write``
     - in
     - 1
     - ``clk``
     - 1 for a word write, 0 for a read
   * - ``req_x``
     - in
     - 7
     - ``clk``
     - word column, unsigned
   * - ``req_y``
     - in
     - 7
     - ``clk``
     - row, unsigned
   * - ``req_dx``
     - in
     - 3
     - ``clk``
     - column offset, two's complement (-4 to +3)
   * - ``req_dy``
     - in
     - 3
     - ``clk``
     - row offset, two's complement (-4 to +3)
   * - ``req_wdata``
     - in
     - 128
     - ``clk``
     - write data, ignored for a read
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - read data is valid in this cycle
   * - ``rsp_rdata``
     - out
     - 128
     - ``clk``
     - read data, all zeros whenever ``rsp_valid`` is low

AXI4 read master
----------------

The write channels are absent. Signals that AXI4 defines and this list omits (``arlock``,
``arqos``, ``arregion``, user signals) are taken as zero. Every AXI output is driven from
registers and depends on no input in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``axi_arid``
     - out
     - 1
     - ``clk``
     - ping-pong buffer that the burst fills
   * - ``axi_araddr``
     - out
     - 32
     - ``clk``
     - byte address of the first beat, a multiple of 32
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - beats minus one, 0 to 63
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - always 1 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - ``clk``
     - always 4'b0011
   * - ``axi_arprot``
     - out
     - 3
     - ``clk``
     - always 3'b000
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - read address ready
   * - ``axi_rid``
     - in
     - 1
     - ``clk``
     - ID of the beat, equal to the ``axi_arid`` of its burst
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - beat response
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - last beat of a burst
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - read data ready

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``ahb_hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``ahb_hclk``
     - byte address, bits 1 and 0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``ahb_hclk``
     - NONSEQ and SEQ are transfers, IDLE and BUSY are not
   * - ``ahb_hwrite``
     - in
     - 1
     - ``ahb_hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``ahb_hclk``
     - must be 2 (32 bits), else ERROR
   * - ``ahb_hburst``
     - in
     - 3
     - ``ahb_hclk``
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``ahb_hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``ahb_hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``ahb_hclk``
     - the previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``ahb_hclk``
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``ahb_hclk``
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``ahb_hclk``
     - read data, defined in the cycle that completes a read with OKAY

Thermal alarm
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``throttle``
     - out
     - 1
     - ``clk``
     - the sensor's alarm, registered, for the cluster's clock throttling


Core requests
=============

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are
both high. ``req_ready`` is a register output and does not depend on ``req_valid``. The core may
change or withdraw a request that has not been accepted. Each port accepts at most one request
per cycle.

A read returns exactly one response. ``rsp_valid`` is high for one cycle per read and the core
must take the data in that cycle. A write has no response. Responses of one core come back in
the order in which its reads were accepted.

Request pipeline
----------------

Each request passes one register per cycle. Edge E0 is the edge that accepts it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - edge
     - register
     - work
   * - E0
     - port skid buffer (two entries)
     - request and the active half captured
   * - E1
     - mapper register
     - clamp or drop, bank hash, word address
   * - E2
     - request transport register
     - the mapped request on its way along the strip
   * - E3
     - partition input
     - every partition holds a copy of the request
   * - E4
     - SRAM
     - arbitration runs in the cycle before this edge, at which a granted write is performed
       and a granted read is captured
   * - E5
     - response select
     - the read word is registered in the partition that holds its bank
   * - E6
     - response transport register
     - the read word on its way along the strip
   * - E7
     - output register
     - ``rsp_valid`` and ``rsp_rdata`` are driven from this register
   * - E8
     -
     - the core samples ``rsp_valid`` high

A read that is granted in the first cycle that it spends at the partition input is sampled by
its core at E8, eight edges after it was accepted. This uncontended latency is the same for every
core, bank and half. Every cycle that the read waits at the partition input adds one cycle. A
request also waits in its port while an earlier request of its own core is held at the partition
input, so a core sees the delays of its own earlier requests.

The mapper register and the transport register of a core move together with its partition input.
When the request of a core at the partition input is not granted, both registers hold at the next
edge, even when they are empty, and the skid buffer stops draining. When the partition input is
empty or its request is granted, the partition input takes the transport register, the transport
register takes the mapper register and the mapper register takes the head of the skid buffer, all
at one edge. ``req_ready`` is low exactly when the skid buffer holds two requests. With one
request accepted every cycle, ``req_ready`` therefore falls after the first edge at which the
mapper register holds, and rises again after the first edge at which it moves. No accepted
request is lost or duplicated.

A write that is dropped by the mapper (see below) leaves no trace in the pipeline after E1.

Throughput
----------

Every port can accept one request per cycle without stalling as long as its requests are granted
in their first cycle at the partition input. That is the case when, in every cycle, the reads at
each bank all address one word (they merge) or the requests of the eight cores fall in eight
different banks. The block then returns eight 128-bit reads per cycle, one per core.


Coordinate mapping
==================

A half holds 2048 words arranged as rows of 2\ :sup:`W` words. The row width is set by
``CTRL.row_width`` (W = 4 + ``row_width``).

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 18 19 19

   * - ``row_width``
     - W
     - words per row
     - rows per half
     - ex range
     - ey range
   * - 0
     - 4
     - 16
     - 128
     - 0 to 15
     - 0 to 127
   * - 1
     - 5
     - 32
     - 64
     - 0 to 31
     - 0 to 63
   * - 2
     - 6
     - 64
     - 32
     - 0 to 63
     - 0 to 31
   * - 3
     - 7
     - 128
     - 16
     - 0 to 127
     - 0 to 15

The effective coordinate is ``ex = req_x + req_dx`` and ``ey = req_y + req_dy``, computed
without overflow (``req_x`` and ``req_y`` unsigned, the offsets signed).

* A read clamps ``ex`` and ``ey`` into the ranges above, which replicates the edge words of the
  half. A read never fails.
* A write whose ``ex`` or ``ey`` lies outside the ranges is dropped. It is accepted, performs no
  SRAM write, has no response and increments ``DROPS``.

The word is then found as follows, with 4 bank bits.

.. code-block:: text

   L    = ey * 2^W + ex                       linear index in the half, 11 bits
   bank = L[3:0] xor ey[3:0]                  0 to 15
   word = {half, L[10:4]}                     8-bit word address inside the bank

Because W is at least 4, ``L[3:0]`` equals ``ex[3:0]``. Any 16 consecutive words of a row, and
any 16 consecutive rows of one column, therefore lie in 16 different banks. Bank b is held by
partition ``u_bank_group<b/4>``. With ``BANKS_PER_GROUP`` = 2 there are 3 bank bits: bank =
L[2:0] xor ey[2:0], word = {half, L[10:3]}, and bank b is held by ``u_bank_group<b/2>``. The runs
of consecutive words and rows that fall in different banks are then 8 long.

.. list-table:: Worked examples
   :header-rows: 1
   :widths: 30 30 40

   * - request
     - effective coordinate
     - result
   * - read, W = 4, half 0, x = 5, y = 3, dx = -2, dy = +1
     - ex = 3, ey = 4
     - L = 67, bank 3 xor 4 = 7, word 4
   * - read, W = 7, half 1, x = 37, y = 10, dx = +2, dy = 0
     - ex = 39, ey = 10
     - L = 1319 (0x527), bank 7 xor 10 = 13, word 128 + 82 = 210
   * - read, W = 6, half 0, x = 1, y = 0, dx = -4, dy = -1
     - ex = -3, ey = -1, clamped to 0, 0
     - L = 0, bank 0, word 0
   * - write, W = 5, x = 30, y = 63, dx = +3, dy = 0
     - ex = 33, ey = 63
     - ex above 31, dropped, ``DROPS`` increments

The prefetch engine writes by destination word D, a linear index in the idle half. It uses the
same formulas with ``ey = D >> W`` and ``L = D``. With W = 4, D = 256 is bank 0, word 16 of the
idle half, which the cores read at x = 0, y = 16 after the next swap. Because the bank depends on
W, ``CTRL.row_width`` must be changed only while ``STATUS.busy`` is 0 and no core request is in
flight. Otherwise the placement of words is not defined.


Arbitration
===========

There are nine requesters: cores 0 to 7 and the prefetch writer (requester 8). Each bank serves
one SRAM access per cycle. In each cycle every bank chooses among the requests that wait at the
partition input and address it, as follows.

* Reads are favoured. The read winner is the first read candidate in rotating priority, starting
  at the bank's read pointer and counting upward modulo 9. Every read candidate for the same word
  as the winner (same bank and the same word address, half included) is granted with it, and
  each gets the word. After a read grant the read pointer moves to one past the winner.
* A write is granted when the bank has no read candidate, or when the bank's age is 4 or more.
  The write winner is chosen by rotating priority with the bank's own write pointer, which moves
  to one past the winner after each write grant.
* The age of a bank is cleared by a write grant and counts up by one in every cycle in which a
  write candidate waits at the bank without being granted. It is zero whenever no write waits.

Pointers and ages are zero after ``rst_n``. Under write pressure a bank gives at least four read
cycles in five and at least one write cycle in five.

From these rules, a request that reaches the partition input is granted at the latest in its
10th cycle there if it is a read (at most 7 reads of other cores and 2 writes go first), and in
its 45th cycle if it is a write (at most 8 other writes go first, one every 5 cycles).

Merged reads are granted together, so their responses reach the cores in the same cycle.


Ordering
========

Requests of one core are performed in the order of acceptance, reads and writes alike. A read
that follows the core's own write to the same word returns the written data, and a write that
follows the core's own read does not change the data that the read returns. Between different
cores the order is set by arbitration and is free except where the table of meeting cases below
says otherwise.


Prefetch engine
===============

Descriptor
----------

A descriptor is staged in the ``DESC_*`` registers and pushed by writing ``DESC_PUSH``. It
crosses to the core domain as one 88-bit transfer and takes two 46-bit entries of the
descriptor queue (bits 87 to 44 in the first, 43 to 0 in the second, the two upper bits of each
entry zero). The queue holds 16 descriptors. A swap marker is a descriptor with ``kind`` = 1,
pushed by writing ``SWAP``, and its other fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - field
     - bits
     - width
     - meaning
   * - ``kind``
     - 87
     - 1
     - 0 for a transfer, 1 for a swap marker
   * - ``src_addr``
     - 86:55
     - 32
     - byte address of the first source row, a multiple of 32
   * - ``src_stride``
     - 54:35
     - 20
     - bytes between source rows, a multiple of 32
   * - ``rows``
     - 34:28
     - 7
     - rows minus one (1 to 128 rows)
   * - ``beats``
     - 27:22
     - 6
     - beats per row minus one (1 to 64 beats of 32 bytes, two words each)
   * - ``dst_word``
     - 21:11
     - 11
     - first destination word (linear index in the idle half), even
   * - ``dst_stride``
     - 10:0
     - 11
     - destination words between rows (the tile stride), even

Row i (0 to ``rows``) is read from byte address ``src_addr + i * src_stride`` (modulo 2\
:sup:`32`). Beat j of the row is written to destination words ``dst_word + i * dst_stride +
2j`` and ``+ 2j + 1``, modulo 2048, so a tile wraps inside the half. Bytes 0 to 15 of the beat
(``axi_rdata[127:0]``) go to the even word and bytes 16 to 31 to the odd word.

A transfer descriptor is checked when the engine takes it from the queue. If ``src_addr``
or ``src_stride`` is not a multiple of 32, or ``dst_word`` or ``dst_stride`` is odd, it is
rejected: nothing is read or written, ``STATUS.desc_error`` is set and the engine goes on with
the next entry. An entry keeps its queue slot until the engine has started it. A transfer frees
its slot when its first burst is issued or when it is rejected, and a swap marker frees its slot
at the flip. An entry that the engine has taken but not started therefore still counts as a used
slot. A transfer that an AXI error of an earlier descriptor stops after its first burst has freed
its slot, and the engine holds it with ``STATUS.busy`` at 1 until it completes after the clear
(see AXI behaviour).

As an example, a tile of 16 rows of 16 words from an image with rows 1024 bytes apart, placed at
the start of the idle half with W = 4, is ``DESC_SRC`` = base address, ``DESC_STRIDE`` = 1024,
``DESC_SHAPE`` = 0x0000_070F (16 rows, 8 beats) and ``DESC_DEST`` = 0x0010_0000
(``dst_word`` 0, ``dst_stride`` 16).

AXI behaviour
-------------

The engine issues one burst per row, in row order. A row that crosses a 4 KB boundary is split
there into two bursts, so no burst crosses 4 KB. For example, a 2 KB row from 0x1000_0C00 is read
as 32 beats from 0x1000_0C00 and 32 beats from 0x1000_1000.

* At most two bursts are outstanding, one for each ping-pong buffer. ``axi_arid`` names the
  buffer. The engine alternates between buffers 0 and 1, starting with 0 after ``rst_n``, and
  issues a burst only into an empty buffer.
* ``axi_arvalid`` stays high with a stable address until ``axi_arready``. The address outputs are
  not defined while ``axi_arvalid`` is low.
* ``axi_rready`` is high in every cycle outside reset. Beats are steered by ``axi_rid``, and beats
  of the two IDs may interleave. A beat with an ID that has no outstanding burst must not occur.
* A buffer drains into the banks only after its burst's last beat has arrived. Buffers drain in
  issue order, each beat as two writes through requester 8, the even word first.

An error response is a beat with ``axi_rresp[1]`` = 1 (SLVERR or DECERR). EXOKAY is treated as
OKAY. A burst with any error beat writes nothing. After an error beat the engine issues no new
burst, takes every beat of its outstanding bursts, drains the bursts that had no error, then
stops and sets ``STATUS.axi_error``. The rest of the descriptor whose burst met the error is
abandoned. A descriptor that the engine has started behind it met no error and is completed after
the clear, from its next burst. If a burst of that descriptor met an error too, its rest is
abandoned as well. An entry that the engine has taken but not started (no burst issued, or a swap
marker not yet carried out) is kept, and is carried out first when ``axi_error`` is cleared. The
entries behind it stay in the queue.

Swap
----

``STATUS.active_half`` is the half that the cores use. The prefetch engine writes the other one.
A swap is pushed into the queue as a marker, so it is ordered against the descriptors. When the
engine takes the marker it does the following.

#. It issues no further burst and waits until every write of its own has been granted.
#. It flips the active half at one edge (the flip edge F).
#. Before its next write it waits until no core request that was accepted with the old active
   half is still held in a skid buffer, a mapper register, a transport register or a partition
   input.
#. It takes the next queue entry.

Each core request carries the active half that was current when it was accepted. A request
accepted at F or earlier uses the old half, wherever it is in the pipeline. A request accepted
after F uses the new half. Requests of the cores never stall for a swap.


Registers
=========

The registers are 32 bits wide and take word accesses only. Reserved bits read 0 and ignore
writes. Registers in the fabric domain answer with no wait state. Registers in the core domain
are reached through a level handshake across the clock domains, which holds ``ahb_hreadyout`` low
until the core side has acted.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 16 34

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x5354_4D01
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - 0x006E_0100
     - [1:0] ``row_width``, [8] ``sensor_enable``, [23:16] ``trip``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - core
     - 0x0000_1000
     - [0] ``active_half``, [1] ``busy``, [2] ``desc_error`` (W1C), [3] ``axi_error`` (W1C),
       [12:8] free descriptor slots (0 to 16)
   * - 0x00C
     - ``DROPS``
     - RO, write clears
     - core
     - 0
     - [15:0] dropped writes of all cores, saturating at 0xFFFF
   * - 0x010
     - ``DESC_SRC``
     - RW
     - fabric
     - not reset
     - [31:0] ``src_addr``
   * - 0x014
     - ``DESC_STRIDE``
     - RW
     - fabric
     - not reset
     - [19:0] ``src_stride``
   * - 0x018
     - ``DESC_SHAPE``
     - RW
     - fabric
     - not reset
     - [6:0] ``rows``, [13:8] ``beats``
   * - 0x01C
     - ``DESC_DEST``
     - RW
     - fabric
     - not reset
     - [10:0] ``dst_word``, [26:16] ``dst_stride``
   * - 0x020
     - ``DESC_PUSH``
     - WO
     - core
     -
     - any write pushes the staged transfer descriptor
   * - 0x024
     - ``SWAP``
     - WO
     - core
     -
     - any write pushes a swap marker
   * - 0x028
     - ``TEMP``
     - RO
     - core
     - 0
     - [7:0] last temperature code, [8] a code has arrived since ``rst_n``, [9] alarm

``STATUS.busy`` is 1 while the queue holds an entry, the engine holds a descriptor or marker
that it has taken, a burst is outstanding, a prefetch write is pending or a swap is in progress.
A W1C bit that is set by the hardware in the cycle in which it is cleared stays set. ``DROPS``
can count up to eight drops in one cycle. A dropped write is counted at E3, two edges after it
leaves the skid buffer, and drops in the cycle in which ``DROPS`` is cleared are counted after the
clear.

Writes to ``ID`` and ``TEMP`` are ignored, and reads of ``DESC_PUSH`` and ``SWAP`` return 0. An
address above 0x028 reads 0 and ignores writes, with OKAY and no wait state. The staging registers
have no reset and read back the last value written, so their value is not defined until written.

Access rules
------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a rising
edge of ``ahb_hclk``. Transfers to core-domain registers are handled one at a time.

The following transfers receive the two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) and have no effect.

* Any transfer with ``ahb_hsize`` other than 2.
* A transfer to a core-domain register while the core domain is in reset, or before the fabric
  side has seen it leave reset.
* A transfer to a core-domain register that is waiting for the core side when the core domain
  enters reset.
* A write to ``DESC_PUSH`` or ``SWAP`` while the queue has no free slot. Nothing is queued.

The number of wait states of a core-domain transfer is not fixed, because it depends on the phase
of the two clocks. With both clocks at their nominal periods it has at least 1 and at most 20
wait states (``ahb_hclk`` cycles with ``ahb_hreadyout`` low), including the time for the
handshake of a previous core-domain transfer to return to idle.


Sensor and throttle
===================

The thermal sensor is sampled on ``sensor_clk``, which is ``clk`` divided by 16. While
``CTRL.sensor_enable`` is 1 the sensor delivers a temperature code every 8 ``sensor_clk``
cycles (128 ``clk`` cycles) and keeps its alarm at (temperature >= ``CTRL.trip``). With
``sensor_enable`` at 0 it delivers no code and its alarm is 0. ``TEMP`` shows the last code and
the alarm.

``throttle`` is 0 while the core domain is in reset and stays 0 until the first code after
reset. From then on it follows the sensor's alarm. A change of the temperature across ``trip``,
or a change of ``trip`` or ``sensor_enable``, reaches ``throttle`` within 40 cycles. After
``rst_n`` the first code arrives within 320 cycles of ``req_ready`` rising when ``sensor_enable``
is 1. After a CTRL write sets ``sensor_enable``, the first code arrives within 320 cycles of its
completion.


Resets
======

Each reset acts on its own domain. The other domain keeps running.

Core reset
----------

``rst_n`` must be held low for at least 8 rising edges of ``clk`` and 4 of ``ahb_hclk``. The
core domain leaves reset a fixed number of edges after ``rst_n`` rises, the same for every
register of the domain, and ``req_ready`` rises at the next edge, at the latest at the 8th rising
edge after ``rst_n`` rises.

The assertion of ``rst_n`` reaches every unit through the synchronizer and two register stages.
``req_ready``, ``axi_arvalid`` and ``axi_rready`` are low from the second rising edge of ``clk``
after ``rst_n`` falls. The other outputs come from registers with a synchronous reset, so
``rsp_valid``, ``rsp_rdata`` and ``throttle`` are 0 from the third edge. Until then every output
may hold its last value, and a request accepted in that window is discarded like any other. The
table gives the values from the third edge on.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - port
     - during ``rst_n``
     - after
   * - ``req_ready``
     - 0
     - rises as above, stays high while requests flow
   * - ``rsp_valid``, ``rsp_rdata``
     - 0
     - first response for a read accepted at the first edge with ``req_ready`` high, eight
       cycles later
   * - ``axi_arvalid``, ``axi_rready``
     - 0
     - ``axi_rready`` 1 at the latest from the edge at which ``req_ready`` rises,
       ``axi_arvalid`` only after a descriptor is pushed
   * - ``throttle``
     - 0
     - 0 until the first temperature code
   * - AHB, core-domain register
     - ERROR
     - ERROR until the fabric side sees the core domain, at most 4 ``ahb_hclk`` cycles after
       ``req_ready`` rises
   * - AHB, fabric-domain register
     - normal
     - normal

``rst_n`` discards every accepted request. Reads that have not returned get no response. Each
write that has not been performed is either performed in full or discarded, and the writes of
one core that are performed are the earliest ones in acceptance order. The queue, outstanding
bursts, the ping-pong buffers, a swap in progress, ``DROPS``, ``TEMP`` and the error bits are
cleared, ``CTRL`` returns to its reset value and the active half to 0. The bank contents are
kept apart from the discarded writes.

Because accepted reads are discarded, a core that keeps running across ``rst_n`` would take a
later response for one it lost. Every core, and the NoC port that serves the AXI master, must be
reset with ``rst_n``.

Fabric reset
------------

``ahb_hresetn`` must be held low for at least 4 rising edges of ``ahb_hclk``. While it is low,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and no transfer is taken. The fabric domain leaves
reset at the second rising edge of ``ahb_hclk`` after ``ahb_hresetn`` rises. The first transfer
that is taken is one whose address phase is sampled at the third edge. The AHB master must not
address the block before then, because an earlier transfer is completed with OKAY and ignored.

The core domain keeps its configuration, queue and traffic through ``ahb_hresetn``. A
core-domain write in flight when ``ahb_hresetn`` is asserted is performed once or not at all,
and a push in flight queues its descriptor or marker once or not at all. The staging registers
keep their values. After the reset the fabric side starts no core-domain transfer until the
handshake has returned to idle, which adds wait states to the first such transfer but never
replays or corrupts one.


Meeting cases
=============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Reads of one word by several cores
     - Reads that are candidates when one of them wins are merged and all get the same word in
       the same cycle. Reads that reach the bank in different cycles are separate reads.
   * - Read and write of one word by two cores
     - Order free. The read returns the old word or the new word in full, never a mix. When both
       reach the partition input at the same edge and no other request waits at the bank, the
       read is granted first and returns the old word.
   * - Two writes of one word by two requesters
     - Order free. The word ends as one of the two, never a mix.
   * - Write and later read of one word by one core
     - The read returns the written data. A dropped write changes nothing.
   * - Prefetch write against core accesses
     - Never the same word, because the cores use the active half and the engine writes the
       idle one. They meet only on a bank, where requester 8 takes part in arbitration like a
       core.
   * - Swap with core requests in flight
     - Requests accepted at or before the flip edge use the old half. A core write accepted
       before the swap and still in a skid buffer, mapper register, transport register or
       partition input lands in the old half, before any prefetch write after the swap. A read accepted before the swap
       returns old-half data. Requests accepted after the flip see every write of the
       descriptors queued before the marker.
   * - Descriptor pushed after a swap marker
     - Fills the new idle half (the previous active half), after the wait of step 3 of the swap.
   * - Push or swap into a full queue
     - ERROR, nothing queued.
   * - AXI error with two bursts outstanding
     - All beats taken, the error-free burst drains, the engine stops with ``axi_error`` set. The
       rest of the descriptor whose burst met the error is lost. When the other burst belongs to
       the descriptor behind it and met no error, that descriptor's remaining bursts are issued
       after the clear, before the next queue entry.
   * - ``rst_n`` alone in mid-traffic
     - As in Core reset. The fabric domain keeps running, staging registers keep their values.
   * - ``rst_n`` with reads outstanding
     - The reads are discarded without response. Cores must be reset with ``rst_n``.
   * - ``rst_n`` during a core-domain AHB transfer
     - ERROR. Any effect is erased by the reset.
   * - ``ahb_hresetn`` alone in mid-traffic
     - As in Fabric reset. Core traffic and prefetch continue, the transfer in flight takes
       effect once or not at all.
   * - Request in the first cycle after ``rst_n``
     - Accepted at the first edge with ``req_ready`` high and completed normally, a read in eight
       cycles.
   * - AHB transfer in the first cycle after ``ahb_hresetn``
     - Taken at the third ``ahb_hclk`` edge after ``ahb_hresetn`` rises. A fabric-domain
       register responds normally. A core-domain register completes, with extra wait states
       while the handshake returns to idle.
   * - Alarm asserted through ``rst_n``
     - ``throttle`` is 0 during reset and until the first code after it.
