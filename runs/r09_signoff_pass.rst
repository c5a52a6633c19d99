Whole sign-off on the first routed block
========================================

The routed layout of run r06 was judged again by the whole sign-off run, on a
copy of its final database, GDS and synthesized netlist (``-D layout=...``),
after two changes to the sign-off configuration: the unread APB inputs
(``apb_addr[1:0]``, ``apb_enable`` and 14 bits of ``apb_wdata``) are listed
under ``[[allow]]`` with their reasons, and the run was made with ``--record``,
which wrote ``runs/signoff.csv``. The layout, the RTL and the constraints are
those of run r06.

The verdict::

   SIGNOFF PASS amorgos_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make checks`` with that copy,
the SS parasitics of the sign-off run and the chain report of its placement)::

   PASS slvt: SLVT share 9.21% (6110 of 66329), limit 32%
   PASS four_state: no control output unknown after reset
   PASS scan_shift: every chain shifts its pattern through exactly its length
   PASS shift_timing: ss, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS shift_timing: ff, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS clock_tree: ss insertion 287.4 ps, skew 54.4 ps
   PASS clock_tree: ff insertion 198.9 ps, skew 53.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +7.0 ps
   * - hold slack, worst mode and corner
     - +0.8 ps
   * - static drop
     - 1.06% (design share 1%, limit 2%)
   * - power on the workload
     - 46.9 mW
   * - die
     - 204.8 x 136.6 um, 54% utilization
   * - lines and branches covered
     - 99.3%, 99.0%
   * - mutants caught, all and control
     - 96.7%, 95.0%

What this does not show
-----------------------

This is not the sign-off of the project. ``make signoff`` from a clean
checkout has not been run: the copy judged here was routed by the scripts as
they stood before the power-grid change of run r08, and the rebuild with that
change was still running. The drop of 1.06% is over the grid's 1% design
share, which is a target of the project, not of the sign-off command. Hold at
FF has under 1 ps to spare at the SRAM address inputs, which rests on the
SRAMs' typical-only views.
