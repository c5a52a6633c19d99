Solver size set to 31 elements
==============================

The first full synthesis (run r01) at ``KES_PE`` = 46 held 63,567 cells without
buffers, 20% over the planned 53,000. The solver was about 24,000 of them. The
setting must come nearest 53,000 within 31 to 46, and only the two forms of the
array (2t+1 and 3t+1) are meaningful, so the 31-element form was built: an
inversionless Berlekamp-Massey array that keeps ``Lambda`` and ``B``, with the
Horiguchi-Koetter error value in the Chien search. Throughput and latency are
unchanged.

The RTL was synthesized again with the same flow settings (flat, WC corner,
empty adder map, ``-noabc``, LVT/RVT/SLVT, ``DFFHQx4`` barred).

.. list-table::
   :header-rows: 1

   * - figure
     - ``KES_PE`` = 46 (r01)
     - ``KES_PE`` = 31
   * - cells without buffers and ties
     - 63,567
     - 58,267
   * - cells
     - 70,299
     - 64,170
   * - flip-flops
     - 6,514
     - 6,408
   * - cell area without SRAMs
     - 8,860 um2
     - 8,205 um2
   * - SLVT share
     - 16.9%
     - 15.6%
   * - solver groups with their own copies
     - 6 of 6
     - 4 of 4

Unit synthesis of the solver alone gave 24,051 cells at 46 and 16,225 at 31
(worst placed slack +235 ps and +203 ps at SS). The Chien search grows by about
2,000 cells at 31, because ``B`` has up to 29 terms where the evaluator had 15.

The design stays 10% over the plan's estimate at 31. The mask tester (about
14,900 cells) and the image queues (about 11,300) are larger than the plan's
8,000 and 4,000, since the 30 hexagon tests a cycle and the ten-way queue
insert were not in those estimates. Nothing was cut or padded.
