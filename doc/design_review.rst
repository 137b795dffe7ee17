=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete
cases through it. Each row gives a fault with its failing case, the fix now in the plan and the
test or run that covers it. Rows DR-1 to DR-13 come from the review of the first plan, and rows
SR-1 to SR-4 from the review of the revised plan. A bench run is named by its ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - A descriptor fills the idle half, a swap is requested and a second descriptor is pushed.
       With two bursts outstanding the engine runs into the second descriptor before the swap
       lands, so the second tile overwrites the first, depending on AXI latency.
     - The swap is a marker in the descriptor queue, executed after every earlier write has been
       granted.
     - planned: bench ``swap`` at short and long AXI latency; Murphi swap model
   * - DR-2
     - serious
     - A 2 KB row from 0x1000_0C00 crosses a 4 KB boundary in one burst. A row at a 16-byte
       offset needs 65 beats in a 64-entry buffer and pairs the wrong words.
     - Source address and stride are multiples of 32 bytes and destination word and stride are
       even, else the descriptor is rejected. Rows are split at 4 KB boundaries.
     - planned: bench ``prefetch`` (4 KB split checked by the AXI model, misaligned descriptor)
   * - DR-3
     - serious
     - A core reset with two bursts outstanding leaves their beats on the link, so every later
       row lands two bursts late. An error response that drops ``rready`` does the same.
     - The NoC port is reset with ``rst_n``. After an error the engine takes every beat of its
       outstanding bursts before it stops.
     - planned: bench ``reset_core`` (mid-burst, AXI model reset with it) and ``axi_error``
   * - DR-4
     - serious
     - A core reset during an AHB write answers ERROR, yet the write is performed after release.
       A fabric reset alone with a toggle handshake shows the core side a new transfer of reset
       data.
     - Level request and acknowledge, fabric data registers without reset, request withdrawn
       before ERROR, the core side acting only on a request that rises after its own reset.
     - planned: bench ``reset_core`` and ``reset_fabric`` during a register write and a push
   * - DR-5
     - serious
     - ``rst_n`` stops the divider, so the sensor-domain registers never see their synchronous
       reset and ``throttle`` is unknown after reset.
     - A release stage on ``sensor_clk``, two edges after the divider restarts. ``throttle`` is
       held low until the first code after reset.
     - planned: four-state reset simulation; bench ``reset_core`` with the alarm asserted
   * - DR-6
     - serious
     - Five cores stream writes into one bank while a sixth reads it. With aging per write, some
       write is always old enough to win, and the read is never granted.
     - Aging per bank from its last write grant, so reads get at least four cycles in five.
     - planned: bench ``write_pressure`` (five and eight writers, one reader, read wait bound);
       Murphi arbitration model
   * - DR-7
     - serious
     - The grant path from the partition input to the mapper register hold is about 890 ps at
       SS with LVT, 960 ps with derate and uncertainty, against 909 ps.
     - Arbitration cone in SLVT, holds as clock gates, a 600 ps output budget for the grant
       outputs in all four placements.
     - planned: placed timing of the partition and the top at SS
   * - DR-8
     - serious
     - The top units come to about 20,000 cells at synthesis and 28,000 placed, so the whole is
       above the stated 104,000.
     - The derivation is in the plan and is corrected from the first synthesis. Nothing is
       padded or cut, and the locked ceilings hold either way.
     - planned: first synthesis of both levels, cells by unit
   * - DR-9
     - minor
     - Core 0 reads P0 and then P3 on consecutive cycles. P0's clock-gated response register
       still holds the first word, and the output register takes the OR of both.
     - Each column ANDs its data with its registered valid before the chain.
     - planned: bench ``workload`` (back-to-back reads across partitions); mutants
   * - DR-10
     - minor
     - At 165 x 96 um the scan flops leave too little area for the other cells, so the
       partition starts near 58% instead of 54%.
     - Partition 177 x 96 um, outline 888 x 148 um.
     - planned: utilization of the placed partition
   * - DR-11
     - minor
     - The south half of each cut carries 1,225 signals. Without band M2 it is 97% full, and a
       700 um transport on M2 misses timing.
     - Bands of 26 um, the prefetch stream split across both bands, M2 kept for drops.
     - planned: global route of the top with its congestion map
   * - DR-12
     - minor
     - ``throttle`` registered at the sensor has about 450 um to its pin, leaving 31 ps on M4 and
       failing on M2.
     - ``throttle`` is registered again at the west edge.
     - planned: output timing of ``throttle`` at SS
   * - DR-13
     - serious
     - After a swap, a core write mapped before the flip still waits at a bank when the engine's
       first write into that half is granted, and overwrites the new prefetch data.
     - The engine's first write after a swap waits until no request with the old half is held in
       a partition.
     - planned: bench ``swap`` (held core write, early first beat); Murphi swap model
   * - SR-1
     - serious
     - A core write accepted before a swap but still in its port's skid buffer at the flip is
       mapped with the new half, so it lands in the half the cores now read.
     - Each port stores the active half at acceptance. The engine also waits for old-half
       requests in skid buffers and mapper registers, besides partition inputs.
     - planned: bench ``swap`` (write held in a skid buffer at the flip); Murphi swap model
   * - SR-2
     - serious
     - The plan listed IR loads for the SRAMs and the sensor only. A top run with those loads
       leaves out the partitions' logic, so the straps that feed the partitions carry more
       current than was analysed.
     - The plan states that the top's run counts each partition's own power, which the sign-off
       command takes from the partition's run by default and which must not be replaced by a
       bare macro load. The 2% is shared as 0.5% in a partition and 1.5% at the top.
     - planned: IR run of each partition and of the top
   * - SR-3
     - serious
     - ``rst_n`` discards accepted reads. A core that keeps running through it waits for
       responses that never come and pairs later data with the wrong requests.
     - Cores are reset with ``rst_n``, stated in the Interface specification and the
       integration notes.
     - planned: bench ``reset_core`` (cores reset with ``rst_n``, no stale response)
   * - SR-4
     - serious
     - A 46-bit queue entry cannot hold source address, strides, shape and destination.
     - A descriptor is 88 bits in two 46-bit entries, with explicit destination start and
       stride.
     - planned: bench ``prefetch`` (fields at their limits, destination wrap)
