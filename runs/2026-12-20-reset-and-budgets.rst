Reset stages and port budgets at the top
========================================

Three placements of the top and one of the partition followed the first resized run. Each
changed one cause that the worst paths of the run before had shown.

Run ``61a261b`` kept one reset stage register beside each partition and top unit, with a
``keep`` attribute, because synthesis had merged the four partitions' stages and the west and
sensor stages into one register that drove the whole strip (-129.5 ps at ``d0171d6``). The same
run gave each core port a local copy of the row width, whose path from the west end had placed
at -67.4 ps. Both paths met. The worst path moved to the AXI outputs:

.. code-block:: text

   axi_arvalid (output)                  382.00  464.76  -82.76 (VIOLATED)
   axi_rready (output)                   382.00  462.26  -80.26 (VIOLATED)

``arvalid`` was ANDed with the reset synchronizer's output at the midpoint, 470 um away, so that
it fell at once when ``rst_n`` fell. Run ``129b030`` took every unit's reset from its own stage
register alone. The outputs now reach their reset values two and three edges after ``rst_n``
falls, which the Interface specification states and the bench checks.

The same run timed the top's scan ports in the functional mode instead of cutting them, to
satisfy the early check of the synthesized netlist, where the unstitched ``scan_in`` cut matched
no path. Chain ends lie anywhere in the strip, and the scan outputs then placed at -810.9 ps.
The cut on the scan outputs was restored, since nothing samples them in the functional mode,
and ``scan_in`` stays timed at half the period.

In the partition, run ``129b030`` timed ``group_index`` with the requests' 550 ps instead of
cutting it, which the constrained check had asked for. The partition then placed at -204.0 ps
from ``group_index[1]`` into the macro pins. ``group_index`` is tied at the top and never
changes, so it is now timed from the clock edge.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - worst path
     - WNS (ps)
   * - ``d0171d6``
     - top
     - merged reset stage to ``u_bank_group3/rst_n``
     - -129.5
   * - ``61a261b``
     - top
     - ``axi_arvalid``, reset AND at the midpoint
     - -82.8
   * - ``129b030``
     - top
     - ``scan_out[18]``, timed in the functional mode
     - -810.9
   * - ``129b030``
     - partition
     - ``group_index[1]`` to ``u_sram3`` at 550 ps
     - -204.0

Not checked in these runs: hold, the clock tree and routing.
