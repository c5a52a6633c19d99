First make signoff from a clean checkout
========================================

``make signoff THREADS=8`` was run in a fresh clone of commit ``b4ef1c1`` with
an empty ``build/``. It synthesized, placed, built the tree, routed, ran the
ECO stage (nothing failed, so the routed database passed on unchanged), filled,
streamed the GDS, wrote the views, ran the whole sign-off and then the own
checks. It took 77 minutes, 31 of them in routing, while other work shared the
machine.

The layout is the one of run r10: every database from the floorplan to the
final one came out byte for byte the same as that run's, at the same thread
count.

The verdict and the own checks::

   SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS slvt: SLVT share 9.21% (6111 of 66319), limit 32%
   PASS four_state: no control output unknown after reset, build/flow/6_final.v
   PASS scan_shift: every chain of build/flow/6_final.v shifts its pattern through exactly its length
   PASS shift_timing: ss, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS shift_timing: ff, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS clock_tree: ss insertion 285.9 ps, skew 55.4 ps
   PASS clock_tree: ff insertion 197.4 ps, skew 54.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +17.5 ps (func, SS)
   * - hold slack, worst mode and corner
     - +1.6 ps (FF, SRAM address input; estimate, typical-only SRAM views)
   * - static drop
     - 0.60% (design share 1%, limit 2%)
   * - power on the workload
     - 46.9 mW (estimate for the SRAMs)
   * - cells placed, cell area, utilization
     - 66,319, 9,009 um2, 54.3%
   * - wire
     - 426.3 mm, 0 router violations, 0 DRC markers beyond the stock rules
   * - lines and branches covered
     - 99.3%, 99.0%
   * - mutants caught, all and control
     - 96.7%, 95.0%

.. image:: r12_routed.png

What this run did not cover
---------------------------

The commit predates the hand-off checks of run r11 and the ECO's 8 ps hold
margin, so neither ran here, and its bench has eleven runs. The hold slack of
1.6 ps at an SRAM address input is what the ECO margin is meant to raise.
