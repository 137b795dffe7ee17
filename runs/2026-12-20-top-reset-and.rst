Top first placement: the reset AND
==================================

Run ``948604c`` placed the top with the partition abstract of the 177 um outline. Setup failed
on the core reset into the partitions.

.. code-block:: text

   worst slack max -99.68
   tns max -232.70

   Startpoint: u_reset_sync.u_second (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank_group0 (rising edge-triggered flip-flop clocked by clk)
        2    2.3   36.8   25.9   78.0 ^ _21139_/Y (NAND2x1_ASAP7_75t_SL)
        3   19.3   35.4   27.7  105.7 ^ place35918/Y (BUFx6f_ASAP7_75t_SL)
        ...
        2   25.8   30.6   76.4  510.9 v place35827/Y (BUFx12f_ASAP7_75t_SL)
                   33.6    5.2  516.1 v u_bank_group0/rst_n (gstm_bank_group)
                        -465.6  416.4   library setup time
                                -99.7   slack (VIOLATED)

Cause
-----

The partitions' reset was the AND of their register stage with the synchronizer output, so
that assertion reached them at once. That made a 380 um path from the synchronizer across the
strip to every partition. The partition's timing view asks for the reset 465.6 ps ahead of the
edge, because it enters the load enables of the request copies, and 440 ps of buffered wire
from the gate to P0 left no room.

Fix
---

Commit ``018281a`` removed the AND for the partitions and the sensor interface, which now take
the plain register stage. The core ports and the west units keep it. The top was placed again
in run ``2026-12-20-resize-54``.
