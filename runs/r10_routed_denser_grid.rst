Routed block on the denser power grid
=====================================

The placement on the grid of run r08 (M7 straps at 10.8 um, SRAM M5 straps at
1.08 um) went through the whole back end with the scripts of run r06. The
cells were placed exactly as before, so the clock tree came out the same to
the picosecond. Sign-off was run on the timing, layout and deck groups, and
all 16 of their checks passed. The static drop fell from 1.06% to 0.60%,
inside the grid's 1% design share.

A larger hold margin
--------------------

On the first try the margin at global routing was raised from 15 to 20 ps, to
win back the 0.8 ps left at the SRAM address inputs in run r06. It bought
nothing. Global routing inserted 3,420 hold buffers instead of 1,081, the
repair still stopped at 14.9 ps, and the stage took 17 minutes instead of 5::

   [INFO RSZ-0032] Inserted 3420 hold buffers.
   worst slack min 14.87

The run was stopped there and the margin is 15 ps again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r06
     - this run
   * - setup WNS, sign-off (ps)
     - +7.0
     - +17.5
   * - hold WNS, sign-off (ps)
     - +0.8
     - +1.6
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - 0 (5 passes)
     - 0 (7 passes)
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - static drop
     - 1.06%
     - 0.60%
   * - cell area, utilization
     - 9,010 um2, 54.3%
     - 9,009 um2, 54.3%
   * - wire
     - 426.2 mm
     - 426.3 mm
   * - clock mean / latest / skew at SS (ps)
     - 232 / 264 / 50
     - 229 / 263 / 51
   * - clock mean / latest / skew at FF (ps)
     - 150 / 183 / 49
     - 148 / 182 / 50
   * - clock edge at TT, sign-off (ps)
     - 48.8
     - 49.5

Global routing used 55% of M2, 39% of M3, 28% of M4 and almost nothing of M7.
The ECO stage found setup +16.8 ps and hold +1.6 ps on the extracted routes,
and passed the database on unchanged. The project's clock check read 285.9 ps
of insertion and 55.4 ps of skew at SS, and 197.4 ps and 54.0 ps at FF. The
SLVT share is 9.21%. No wire on M1 to M4 and no cell lies in the monitor
keep-out.

Times on six threads: clock tree 2 minutes, global routing and its repair
5 minutes, detailed routing 31, ECO check 3, fill and final database 1, GDS 2,
views 4.

Unchecked
---------

The function, logic and project groups of sign-off were not run on this
layout, and the Liberty views were not compared with the routed block.
