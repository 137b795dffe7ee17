Top global route: transport overflow
====================================

Run ``948604c`` routed the placed top of 888 x 148 um globally with three rounds of overflow
repair. The router left heavy overflow on the horizontal layers M2, M4 and M6.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1646187       1176912           71.49%            11 /  1 / 166322
   M3             2067723        755691           36.55%             3 /  5 / 523
   M4             1584652       1185321           74.80%            10 /  1 / 190918
   M5             1532833        390301           25.46%             2 /  4 / 384
   M6             1754311       1391446           79.32%            11 /  1 / 277302
   M7             2410960        343648           14.25%             2 /  5 / 1452
   Total         10996666       5243319           47.68%            39 / 17 / 636901

   worst slack max -369.43
   tns max -185086.73

Cause
-----

Signal nets whose pins lie on both sides of a vertical cut through the placed top were
counted from the placed database:

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - where
     - nets
   * - 240
     - P0 to P1 channel
     - 3,735
   * - 337
     - over P1
     - 3,468
   * - 444
     - sensor slot
     - 2,402
   * - 550
     - over P2
     - 3,416
   * - 650
     - P2 to P3 channel
     - 3,650

The plan expects about 2,310 transport signals at every cut, and the count matches it only at
the midpoint. Elsewhere the repeater trees of the transports split into several nets, so one
signal crosses a cut more than once, and about 3,500 usable horizontal tracks per cut are
full. The slack figure rests on routes that overflow and is not a timing result.

Not yet fixed. The plan allows the bands to grow while the outline keeps 6:1, and the buffer
trees of the transports can be held to one crossing per cut.
