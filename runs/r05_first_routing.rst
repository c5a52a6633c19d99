First routing, and the reference register read without parasitics
==================================================================

The first run through routing used the ``KES_PE`` = 46 placement and the first
clock tree (run r04, second row). It settled the routing settings and found a
fault in the order in which every back-end stage read its constraints.

Routing
-------

Global routing on M2 to M7, with capacity cut by 50% on M2, 35% on M3 and 15%
above, ended without overflow. M2 was the busiest layer at 57%, M7 carried
almost nothing::

   M2              392613        222607           56.70%             0 /  0 /  0
   M3              653849        272462           41.67%             0 /  0 /  0
   M4              676870        192537           28.45%             0 /  0 /  0
   Total          3552694        787659           22.17%             0 /  0 /  0

The detailed router started from 14,250 violations and reached none in its
fifth pass, in 34 minutes on six threads with 24 GB at its peak. ASAP7 has no
antenna rules, so ``repair_antennas`` found nothing to do and the kit has no
diode cell (``GRT-0246``).

Extracted, the routed block missed hold by 2.1 ps at FF, at the SRAM write
data of ``u_record_c``, which the 10 ps margin at global routing had not
covered. The ECO stage inserted 13 hold buffers, rerouted their 26 nets and
the detailed router ended with no violation after 18 minutes. The margin at
global routing is now 15 ps.

Constraint order
----------------

The SDC measures the mean clock arrival and names the register nearest to it
as the reference for every port delay. Each stage read the SDC straight after
the database, before any parasitics, so the register was picked from arrivals
without wires. In a session that read the SDC first, the chain input's
reference register arrived 37 ps after the mean, and a chain path failed by
16 ps. With the parasitics read first, as sign-off does, the same layout
gave::

   u_chain.chain_out_data[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1090.64 1092.32   -1.68 (VIOLATED)

Every stage now estimates or reads its parasitics before the SDC, and again
after it for the loads that it sets. The views are written the same way.

.. list-table::
   :header-rows: 1

   * - final layout, functional mode, SS
     - WNS (ps)
   * - SDC read before parasitics
     - -16.3
   * - SDC read after parasitics
     - -1.7

The remaining miss is the chain input, ``chain_in_valid`` buffered to 65
multiplexer inputs inside its 417 ps budget. Repair sees it only once the
reference register is right, which the later runs do.

Unchecked
---------

This run was not sent through sign-off, since the placement changed to
``KES_PE`` = 31 before it ended.
