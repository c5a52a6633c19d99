First full synthesis
====================

The first complete RTL (``KES_PE`` = 46) was synthesized flat with
OpenROAD-flow-scripts at the WC corner, with an empty adder map,
``SYNTH_ARGS = -noabc``, ``ASAP7_USE_VT = LVT RVT SLVT`` and ``DFFHQx4`` barred.
This is the figure against which ``KES_PE`` is chosen.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 70,299
   * - of which buffers
     - 6,730
   * - cells without buffers and ties
     - 63,567
   * - flip-flops
     - 6,514
   * - cell area without SRAMs
     - 8,860 um2
   * - cells by threshold (LVT / RVT / SLVT)
     - 11.3% / 71.8% / 16.9%
   * - solver groups with their own discrepancy, partner and select copies
     - 6 of 6

The netlist holds 63,567 cells without buffers, 20% over the planned 53,000
(70,299 with them, 33% over). The cell area is
18% over the plan's 7,500 um2, so the die grows from the plan's 197 x 131 um
to 208 x 139 um at the same 52% utilization.

The check of ``flow/check_netlist.py`` found every replicated broadcast
register: ``u_kes.g_group[0..5]`` each keep ``delta0_copy`` (10 bits),
``gamma_copy`` (10 bits) and ``select_copy``. ``flow/synth_keep.tcl`` marks
them keep before flattening, so they survive even without the RTL's own
attributes.

Synthesis took 2 min 54 s on one thread. A second synthesis an hour later, on
the RTL as revised by then, gave 70,343 cells and 8,871 um2.
