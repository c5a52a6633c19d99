Static drop estimate of the power grid
======================================

The grid has rails on M1 and M2, straps on M5 and M6 at 5.4 um, M7 straps at
21.6 um that are the block's supply pins, and a macro grid of M5 straps over
each SRAM down to its M4 pins. Its design target is 1% of static drop, half of
the specification's 2%, since the chip's M8 and M9 add their own.

``make ir-estimate`` runs the timer's power and the grid analysis on the
placed database at the typical corner (0.7 V), with the SRAM powers of the
specification (2.5, 1.2 and 0.8 mW) and every M7 strap as a source. All
figures here are estimates: the SRAM views are typical only, there is no clock
tree, and the activity is assumed.

Activity
--------

With the timer's default activity, propagated from the inputs, the cells drew
143 mW and single gates of the decoder's XOR trees 0.1 mW each, which put the
worst drop at 5.5% under the Chien search. No workload toggles every net of a
GF multiplier that often, so the estimate now sets every net to toggle in a
fifth of the cycles, until the bench's workload gives real activity.

Cause and fix
-------------

At that activity the cells draw 28 mW and the SRAMs 10.6 mW. The drop is about
2 mV over the logic, but record C read 6.9 mV, near 1% on its own. The routed
block's sign-off run agreed: 1.06% (7.4 mV), worst at record C, and no more
than 4.9 mV anywhere else.

Two changes followed. The macro grid's M5 pitch went from 2.7 to 1.08 um,
since only a few macro straps landed on record C's 8.36 um width. That gained
little, so the rest of the drop was above M5: record C sat 8 um from the
nearest M7 strap, which is where sign-off feeds the block. The M7 pitch went
from 21.6 to 10.8 um, which puts a strap over it.

.. list-table::
   :header-rows: 1

   * - point (mV, VDD / VSS)
     - M5 2.7, M7 21.6
     - M5 1.08, M7 21.6
     - M5 1.08, M7 10.8
   * - average
     - 1.26 / 1.19
     - 1.25 / 1.18
     - 0.68 / 0.65
   * - record C
     - 6.9 / 6.4
     - 6.1 / 5.0
     - 2.1 / 2.2
   * - eye tiles 0 and 1
     - 3.9 / 4.1
     - 3.4 / 3.6
     - 2.0 / 2.0
   * - worst more than 5 um from a clock gate
     - 7.2 / 6.4
     - 6.1 / 5.0
     - 2.4 / 2.3
   * - solver clock gate
     - 12.2 / 10.8
     - 12.2 / 10.8
     - 11.4 / 10.0

Lines from the analysis after both changes::

   Net              : VDD
   Total power      : 3.87e-02 W
   Average IR drop  : 6.82e-04 V
   Worstcase IR drop: 1.14e-02 V
   Percentage drop  : 1.63 %

The denser M7 takes about 10% of that layer's tracks for the grid, and the
placer's routing overflow estimate rose from 0.11 to 0.19. Placement timing
did not move (+18.3 ps).

What is left
------------

* The worst point, 1.63%, is the solver's clock gate and the cells beside it.
  Before the tree the gate drives all of the solver's flops on one ideal net,
  and the estimate charges that net at clock activity to the one cell. After
  the tree it drives a few buffers. The eye tiles' gates show the same, smaller.
  Away from them the worst is 2.4 mV (0.34%).
* The grid variants were judged by a full placement each, since pdngen on the
  placed database ran out of memory (32 GB).
* The routed block has not been built with this grid yet. The figure that
  counts is sign-off's, with the workload's activity on the routed block.
