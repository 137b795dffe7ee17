Partition first placement at 177 um
====================================

Run ``948604c`` placed the bank group at the first outline of 177 x 96 um. Timing closed with
margin, but the placed partition stood at 61% utilization against the planned 54%.

.. code-block:: text

   Design area 10175 um^2 61% utilization.
   worst slack max 26.31
   tns max 0.00
   cells 27849, SLVT 2076 (7.5%)

Cause
-----

The outline was sized from the plan's estimate of 3,600 um2 of cells. After scan replacement
the partition holds 3,999 um2 of cells, 61 um2 of taps and 5,618 um2 of macros, which is 58.4%
of the 176.96 x 93.69 um core before placement. Repair buffers took it to 61%.

Fix
---

The partition was widened to 191.328 um (run ``2026-12-20-resize-54``).
