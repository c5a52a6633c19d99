Clean rebuild with the ECO hold margin and the hand-off checks
==============================================================

``make signoff THREADS=8`` was run in a fresh clone of commit ``3a1df89``, which
adds the ECO's 8 ps hold margin, the new way of writing the views, and the views
and chain-hop checks. Every database up to the routed one matched runs r10 and
r12 byte for byte. The ECO stage then found the hold slack of 1.6 ps under its
margin, buffered six endpoints and routed their nets again::

   routed: setup slack 16.8 ps, hold slack 1.6 ps
   [INFO RSZ-0032] Inserted 6 hold buffers.
   12 nets are routed again
   [INFO DRT-0199]   Number of violations = 0.

The run took 108 minutes while a CI run and the sign-off of run r12 shared the
machine.

Sign-off and the own checks, with the first failure of each corner::

   SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS slvt: SLVT share 9.21% (6111 of 66325), limit 32%
   PASS four_state: no control output unknown after reset, build/flow/6_final.v
   PASS scan_shift: every chain of build/flow/6_final.v shifts its pattern through exactly its length
   PASS shift_timing: ss, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS shift_timing: ff, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS clock_tree: ss insertion 286.3 ps, skew 55.1 ps
   PASS clock_tree: ff insertion 197.9 ps, skew 53.7 ps
   FAIL views_timing: ss out_uncorrectable min: model slack 486.3 ps, block 452.4 ps, difference +33.9 ps
   FAIL views_timing: tt out_uncorrectable min: model slack 351.2 ps, block 326.4 ps, difference +24.8 ps
   FAIL views_timing: ff out_uncorrectable min: model slack 273.9 ps, block 254.9 ps, difference +19.1 ps
   PASS chain_hop: ss
   PASS chain_hop: ff

The views were compared with sign-off's own parasitics at SS and FF, and agree
with the block as closely as with the flow's extraction in run r11.

.. list-table::
   :header-rows: 1

   * - figure
     - run r12
     - this run
   * - setup slack, sign-off
     - +17.5 ps
     - +16.5 ps
   * - hold slack, sign-off, at FF
     - +1.6 ps (SRAM address input; estimate)
     - +7.8 ps (between two registers)
   * - cells placed
     - 66,319
     - 66,325
   * - static drop
     - 0.60%
     - 0.60%
   * - power on the workload (estimate)
     - 46.9 mW
     - 46.9 mW
   * - clock insertion / skew at SS
     - 285.9 / 55.4 ps
     - 286.3 / 55.1 ps
   * - views, inputs and late outputs, worst
     -
     - +5.9 ps (SS), +5.0 (TT), +4.6 (FF)
   * - views, early outputs, worst
     -
     - +33.9 ps (SS), +24.8 (TT), +19.1 (FF)
   * - chain hop, SS setup / FF hold
     -
     - +366.5 / +130.6 ps

What failed
-----------

``check-views`` fails on the early side of the outputs only, for the cause given
in run r11: one delay an arc, from the late analysis. On the chain outputs the
model is 11.7 ps later than the block at FF. ``make signoff`` therefore ends
with an error, and the item stays in ``signoff/pending``.
