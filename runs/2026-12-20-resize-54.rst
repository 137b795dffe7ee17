Partition at 54% and the longer strip
=====================================

The partition was widened from 177 um to 191.328 um at its height of 96 um, so that it starts
at the planned 54% utilization, and the top was laid out again around the wider copies. The
partition was placed and abstracted in run ``2548adc`` and routed globally in run ``c7663d3``.
The top was then placed and routed globally with three rounds of overflow repair in run
``d0171d6``. Both runs used 8 threads.

Sizing
------

The scan-stage database of the 177 um outline holds the areas below. Taps barely change with
the width, so the core width for 54% is the sum over 0.54 times the core height of 93.69 um.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - cells after scan replacement (5,738 scan flops)
     - 3,999.3
   * - taps
     - 60.9
   * - four ``fakeram_256x128``
     - 5,617.9
   * - total
     - 9,678.1
   * - core at 176.958 x 93.69 um
     - 16,579.2 (58.4%)
   * - core at 191.322 x 93.69 um
     - 17,925.0 (54.0%)

The die width of 191.328 um is the 54% figure rounded so that a 12.000 um channel lands the
next copy's left edge on the top's 0.576 um block grid. Each logic column is
(191.322 - 4 x 16.72) / 2 = 62.22 um wide, and the mirrored macro columns stay as before.

The top keeps its 26 um bands and its 60 um end regions. Its length is
59.904 + 4 x 191.328 + 2 x 12 + 36.192 + 59.904 = 945.312 um, so the outline is
945.312 x 148 um (6.39 to 1).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
   * - west region
     - 0 to 59.904
   * - P0
     - 59.904 to 251.232
   * - channel
     - 251.232 to 263.232
   * - P1
     - 263.232 to 454.560
   * - sensor slot, sensor centred at (472.656, 74)
     - 454.560 to 490.752
   * - P2
     - 490.752 to 682.080
   * - channel
     - 682.080 to 694.080
   * - P3
     - 694.080 to 885.408
   * - east region
     - 885.408 to 945.312

Partition
---------

.. code-block:: text

   Design area 9678 um^2 54% utilization.          (scan stage)
   Design area 10275 um^2 57% utilization.         (placed)
   worst slack max 8.04
   tns max 0.00
   cells 29101, SLVT 2996 (10.3%)

The worst placed path runs from a request input (``col1_req_addr[26]``) into a word-equality
register of column 1, at +8.0 ps. The grant path (DR-7) meets its output budget of 600 ps at
the pin with 25 ps to spare:

.. code-block:: text

   Startpoint: u_column0.gen_copy[4].read_bank_q[6]$_SDFF_PN0_
   Endpoint: req_hold[2] (output port clocked by clk)
        2    2.2   39.1   65.3   65.3 v u_column0.gen_copy[4].read_bank_q[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        6    3.5   35.7   37.6  189.5 v _21523_/Y (AND5x1_ASAP7_75t_L)
        2    4.7   52.4   60.7  470.7 v _27606_/Y (OR5x1_ASAP7_75t_SL)
        1   16.9   36.8   30.4  559.2 ^ place5163/Y (BUFx6f_ASAP7_75t_SL)
                   59.1   15.9  575.0 ^ req_hold[2] (out)
                         -282.0  600.0   output external delay
                                  25.0   slack (MET)

The project's floorplan check of ``3_place.odb`` (``--level gstm_bank_group``):

.. code-block:: text

   PASS utilization 57.3%
   PASS macro_columns 62.22,62.22um
   PASS pin_columns 2310+2310
   PASS scan_chains 4/4chains,5738flops
   FAIL supply_pins VDD=M1+M2+M5,VSS=M1+M2+M5 VDD has pins on M1+M2, expected M5 only; ...

Global routing of the partition leaves no overflow (M2 53.66%, M3 66.18%, M4 48.23%,
M5 50.80%), with -23.1 ps on the global routes. The map is ``gstm_bank_group_congestion.png``.

Top
---

The top was placed with the new abstract and the reset AND removed.

.. code-block:: text

   Design area 82471 um^2 60% utilization.
   worst slack max -129.54
   tns max -858.03
   cells 32951, SLVT 1693 (5.1%)

   Startpoint: sensor_stage_n$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank_group3 (rising edge-triggered flip-flop clocked by clk)
        2    3.2   21.2   43.4   43.4 ^ sensor_stage_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        ...
        1   36.4   27.4   42.8  467.2 v place51158/Y (BUFx12f_ASAP7_75t_SL)
                  109.1   34.8  502.0 v u_bank_group3/rst_n (gstm_bank_group)
                        -509.5  372.5   library setup time
                                -129.5   slack (VIOLATED)

The reset path is still the worst, now from a plain register. Synthesis merged the equal
stage registers of the four partitions and the sensor interface into one
(``sensor_stage_n``), so one register drives the reset of all four partitions across the
strip again, with 467 ps of buffered wire to P3 against the 372.5 ps that P3's timing view
leaves. The partition's budget assumes a stage register next to each copy. The register stages
must be kept apart in synthesis (or duplicated after it) and placed by their partitions. The next paths are
a quasi-static configuration register across the strip (``u_ahb_regs.row_width[0]`` to
``u_core_port7.write_dropped``, -67.4 ps) and three more at -53 to -56 ps.

The grant path (DR-7) at the top, from the partition's ``req_hold`` to the core port's
holding registers, meets with +222.6 ps:

.. code-block:: text

   Startpoint: u_bank_group3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_core_port3.ready_registered$_SDFF_PN0_
        1   21.6   17.0  346.4  346.4 v u_bank_group3/req_hold[3] (gstm_bank_group)
        2   20.8   66.4   92.0  438.4 v place51288/Y (BUFx3_ASAP7_75t_L)
        1    0.6   14.2   28.4  631.0 ^ _25546_/Y (OA21x2_ASAP7_75t_L)
                         -28.4  853.6   library setup time
                                222.6   slack (MET)

The partition's timing view gives ``req_hold[3]`` at 346.4 ps after the clock, while the
partition's own placed report reaches its pin at 575.0 ps. With the placed figure in its place
the top path would have about -6 ps, so the view's grant arc must be checked before the
budget is taken as met.

The project's floorplan check of the placed top (``--level gstm``) passes the partition
positions (59.90, 263.23, 490.75, 694.08 um), channels (12.00, 12.00 um), sensor
(472.68, 74.00), pins, routing layers and 20 chains. It fails ``sensor_keep_out`` (no
blockage or halo covers 3 um around the sensor) and ``supply_pins``, as before.

Signal nets with pins on both sides of a vertical cut, counted on the placed top:

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - where
     - nets
   * - 257.2
     - P0 to P1 channel
     - 3,731
   * - 358.9
     - over P1
     - 3,463
   * - 472.7
     - sensor slot
     - 2,389
   * - 586.4
     - over P2
     - 3,421
   * - 688.1
     - P2 to P3 channel
     - 3,704

The counts are within 1% of the 888 um run, so the longer strip did not relieve the
transport. Global routing with three rounds of overflow repair gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1730201       1149673           66.45%             8 /  2 / 85397
   M3             2169879        814867           37.55%             2 / 10 / 733
   M4             1663832       1206867           72.54%            10 /  1 / 160103
   M5             1608397        410866           25.55%             1 /  6 / 1201
   M6             1859139       1665384           89.58%            24 /  1 / 457330
   M7             2566488        552229           21.52%             2 /  7 / 6796
   Total         11597936       5799886           50.01%            47 / 27 / 711560

   worst slack max -465.67
   tns max -87938.92

Overflow rose from 636,901 to 711,560. The router moved demand off M2 (166,322 to 85,397)
and M4 (190,918 to 160,103) onto M6, which is now 89.6% used with 457,330 overflow, since
the wider partitions add M6 tracks only along the strip and none across a cut. The slack on
these routes is not a timing result.

The overflow was not worked on in this round. The maps are ``gstm_congestion.png`` and
``gstm_layout.png``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``948604c``
     - this run
   * - partition outline (um)
     - 177 x 96
     - 191.328 x 96
   * - partition utilization, scan stage
     - 58.4%
     - 54.0%
   * - partition utilization, placed
     - 61%
     - 57.3%
   * - partition placed WNS / TNS (ps)
     - +26.3 / 0
     - +8.0 / 0
   * - top outline (um)
     - 888 x 148 (6.0:1)
     - 945.312 x 148 (6.39:1)
   * - top placed WNS / TNS (ps)
     - -99.7 / -232.7
     - -129.5 / -858.0
   * - top global-route overflow
     - 636,901
     - 711,560

Not checked
-----------

Utilization in the earlier rows of the run table is OpenROAD's own ``report_design_area``
figure. The supply pin item of the floorplan check failed before this run as well, since the
supply nets have pins on M1 and M2 besides the M5 straps. The partition's ``scan_en`` net
still breaks the capacitance limit after placement (23,594 fF against 320 fF), as it did
before, and was not repaired in this round. Hold is not judged before the clock tree, and no
detailed route was run.
