Top on the routed partition's views: sign-off's last checks, timing views and the route repair
==============================================================================================

This record takes the top of run ``43f2578`` (routed partition of run ``73860d7``) further. The
top's whole sign-off run of the previous record had stopped with the machine's session in its IR
check, so its last checks were run again with ``--only``. Reading flat timing against the views
then showed two faults in how the partition's timing views are written, and one detailed pass
without the route stage's repair showed what that repair costs the router.

Sign-off's last checks
----------------------

``signoff run signoff/gstm.toml -j 8 --only ir,routing,clocks,levels,sdc,constrained,exceptions,
antenna,macros,frozen,rebuilt,goals,faults,record`` (signoff 1.6d) on the final stage's
database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sdc, constrained, exceptions
     - pass (21, 19 and 3 items)
   * - clocks
     - open, 11 of 16: port skew 101.2 ps at SS against 45.45 ps (775 of 3,758 port registers,
       worst ``u_prefetch.beat_data[105]`` at 548.8 ps against a mean of 650.1 ps), 69.9 ps at TT
       and 51.6 ps at FF; clock pin slew 62.3 ps at TT against 60 ps on one pin
   * - frozen, rebuilt, antenna
     - nothing to judge
   * - ir
     - open, 1 of 3: static drop 12.142% on VDD (85.0 mV) and 10.923% on VSS at the centres of the
       partitions (P1 the worst; P0, P2 and P3 within 1.3 points of it), and 5 to 7% at the top's
       own cells in the bands; ``VDD_SENSE`` 0.022%. The descriptor queue, which dropped 17.8% in
       run ``0d0d6fa`` for want of vias, reads 9.4%. Each rail has 21 bumps, fed at four points on one M9
       strap each
   * - routing
     - open, 4 of 45: no open net, 120,966 shorts (M2 23,784, M4 17,231), end-of-line keep-out on
       M2 to M4 (15,951, 12,455 and 18,065), cut spacing on V3 and V4 (6,822 and 7,640) and cut
       shorts on V2 (3,840), the supplies among them
   * - macros
     - pass (19 items)
   * - levels
     - open: the partition's latest whole run (run ``73860d7``) reads OPEN
   * - goals
     - no figure: the workload bench that measures both goals was left out by ``--only``
   * - record
     - fail, 3 of 6: timed endpoints 65,427, excepted endpoints 616 and wire length 3.43 m against
       the figures that run ``0d0d6fa`` recorded (46,699, 620 and 2.68 m)

``make ir-split`` on these outputs fails on the top's share (VDD 12.143%, VSS 10.929%, sums
12.469% and 11.234% against 2%). The partition's own share passes (0.326% and 0.306%).

Flat timing and the port budgets
--------------------------------

The SDC counts the port budgets from the mean clock arrival at the registers. Sign-off times
the partitions by their views and takes the mean over the top's own 3,760 registers (631.2 ps
at SS). Flat, the 14,760 registers inside the partition copies joined the mean and took it to
558.1 ps, so every core input read up to 77.9 ps short of hold at SS. The flat script now leaves
the partitions' registers out of that mean, and fails a session whose SDC never sources the
helper that measures it (seen on a one-clock SDC). On the same outputs:

.. list-table::
   :header-rows: 1

   * - flat timing, func
     - mean over every register
     - mean over the top's registers
   * - setup at SS
     - -172.5 ps, 1,197 endpoints
     - -172.5 ps, 1,340 endpoints
   * - hold at SS
     - -93.6 ps, 2,711 endpoints
     - -93.6 ps, 966 endpoints
   * - setup at FF
     - +93.4 ps
     - +111.2 ps
   * - hold at FF
     - -69.1 ps, 3,200 endpoints
     - -69.1 ps, 1,139 endpoints

Shift reads +421.5 ps of setup at SS and the same hold as func. What is left comes from two
classes of path. Requests into the partitions miss setup (777 endpoints into the request copies
and 103 into the first-request registers at SS, worst -172.5 ps): request transport 3's near set
valid is clocked at 715.2 ps, after five pad buffers on its tap, and P3's copy register at
529.5 ps, so the clocks take 186 ps from the path. Responses out of the partitions miss hold
(950 endpoints at SS, worst -93.6 ps into response transport 5's first side register): P1's data
register is clocked at 476.5 ps and the side register at 694.2 ps, and the data takes 128.6 ps
from the register to the side register's input.

Timing views
------------

The top's own timing, in the flow and in sign-off, read neither class as flat timing does:
-91.8 ps of setup and -7.2 ps of hold at SS. ``write_timing_model`` writes each clocked output
with its latest arrival alone (its ``min_max_`` is fixed to max), and the top times hold with
that arc too. At ``col1_rsp_rdata[761]`` of the routed partition the earliest arrival is 349.2 ps
and the latest 451.3 ps at SS without derates, since the latest comes through the response valid
that gates the data. Each input check is one scalar, written at the session's input slew, which
the view's session left at zero. With the data inputs at the 320 ps slew limit the setup
constraints rise by 55.7 ps on average (29.8 to 63.7 ps over 2,563 inputs), while hold falls by
2.6 ps.

The abstract stage now writes the model twice, at 10 ps and at 320 ps of input slew, and gives
each setup constraint a table over the pin's slew. Hold keeps the 10 ps constraint. A second
view, ``gstm_bank_group_CORNER_early.lib``, moves each clocked output arc by its latest less its
earliest arrival, and the top's tree and route stages read it for hold with ``read_liberty
-min``. A library read after the design takes effect only once the delays are invalidated (in a
scratch session on the top's tree database, a response side register read +29.4 ps of hold
before ``sta::delays_invalid`` and -74.5 ps after). Sign-off takes one view a corner and keeps
the late view, so its hold through the partitions' outputs stays optimistic and flat timing
judges it.

Timed in sta on the routed top's netlist and parasitics of run ``43f2578`` with the views of
this stage (scratch sessions, the late view for setup and the early one for hold):

.. list-table::
   :header-rows: 1

   * - corner
     - views as before
     - views of this stage
     - flat timing
   * - SS setup
     - -91.8 ps (432 endpoints)
     - -127.5 ps (496 endpoints)
     - -172.5 ps
   * - SS hold
     - -7.2 ps (2 endpoints)
     - -74.2 ps (670 endpoints)
     - -93.6 ps
   * - FF setup
     - not timed
     - +124.6 ps
     - +111.2 ps
   * - FF hold
     - not timed
     - -51.6 ps (1,233 endpoints)
     - -69.1 ps

The views still leave out the partition's own derates on its inside paths (the model sets them
aside while it writes), about 5% of each check's path, and so read 20 to 45 ps better than flat
timing. The views were read by OpenSTA and OpenROAD here. Sign-off has not yet read them.

Route repair and the detailed router
------------------------------------

The route stage repairs slew, setup and hold on the global routes' parasitics, each repair
followed by ``detailed_placement`` and an incremental global route, before the detailed router.
One pass of the router on the global route stage's database without that repair (scratch
session, 8 threads, beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - first pass
     - markers at 20%
     - at 60%
     - at the end
     - minutes
   * - with the route stage's repair (route stage of run ``43f2578``)
     - 99,455
     - 234,247
     - 329,407
     - 92
   * - without it
     - 27,665
     - 72,552
     - 113,824
     - 58
   * - with the slew and setup repairs alone
     - 92,765
     - stopped
     -
     -
   * - with the route stage's repair, then a fresh global route of the repaired netlist
     - 40,667
     - 104,778
     - not reached
     - 

The slew and setup repairs, with their incremental routes, bring most of the extra markers, and
the hold repair little. Routed afresh after the whole repair (ten rounds, no overflow, 3,565,148 um
of wire, setup -109.2 ps at SS and 77 pins over the slew limit on the fresh routes), the first
pass counts about 45% of the markers that the incremental routes give, and still 1.4 times those
without the repair. The pass was still running when this record was written. The route stage is
unchanged so far: which way the repair should go (a fresh route after it, or its work moved
ahead of the global route stage's own fresh route) is open.

The rebuild
-----------

The partition's views were written again with this stage (``6daf364``), and the top is being
rebuilt on them from its floorplan. Its hold repair at the tree now sees the response paths.
Its tree stage (``make top`` from ``6daf364``, 732 s) reads -73.1 ps of setup at SS
(TNS -0.90 ns), against -75.5 ps on the old views. Its delay-cell step found 8,201 endpoints
short of hold at first against 7,035 on the old views, the difference about the response
transports' 1,100, and the resizer then found 664 and inserted 618 hold buffers against 527 and
277. Its global
route stage was still running when this record was written, and no later stage of the rebuild
has a figure here.
