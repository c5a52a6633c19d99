Release run of 1.2, power recovery
==================================

Release 1.2 is the 1.1 function at lower power in replay. This run record is
its release run: ``make signoff`` from a fresh clone of the final commit of the
scripts. Power figures that include the SRAMs rest on their typical-only views
and the specification's assumed SRAM figures, and are estimates.

The run
-------

* Clone: ``git clone`` of commit ``2ebcc96`` to a folder beside the locked
  limits, so that ``lock`` is compared; ``build/`` linked to a new, empty
  folder.
* ``make power-src THREADS=8`` (the gated copy of the sources, under a second),
  then ``make power-synth THREADS=8`` and, 15 s later, ``make signoff
  THREADS=8``, so that the synthesis of 1.2 (3 minutes) ran beside that of 1.0.
  ``make signoff`` built 1.0 to its final database, the 1.1 ECO on it, 1.2 from
  its synthesis to GDS and views, then ran the whole sign-off of
  ``signoff/amorgos_fme_power.toml`` (``-j 6``) and the own checks on the 1.2
  layout with sign-off's parasitics.
* Started 15:58 and ended 20:40, 282 minutes in all (``time``: 282m03s real). The make was
  held (``SIGSTOP``) from 16:15 to 16:21, before the 1.0 detailed route, so
  that it would not run beside another detailed route in the working build
  (about 25 GB each on a 47 GB machine); the 1.2 validation runs of the working
  build shared the machine until 17:03.

Layouts
-------

* 1.0: ``build/flow/6_final.odb`` is byte-identical to run r18's (and so to
  run r16's). The routed ECO's script gained two settings since r18
  (``ECO_ELECTRICAL``, ``ECO_PORT_REACH``), whose defaults leave 1.0 as it was;
  this is the first rebuild of 1.0's ECO stage after those edits.
* 1.1: ``build/eco/6_final.odb`` is byte-identical to run r18's.
* 1.2: every database from the floorplan to the final one, the final DEF and
  netlist, and the LEF, netlist, SDC and Liberty views are byte-identical to
  the working build of run r19 after the port-buffer fix, on which the views
  and hop checks were first run (the views' SPEF files differ only in their
  date line). The LEF is byte-identical to the 1.1 LEF of run r18. The 1.2 synthesis netlist
  differs from the working build's only in the source paths of its ``src``
  attributes, which name the build folder.

Verdict
-------

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 356 s
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS amorgos_fme_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

(an excerpt; the other 18 checks, ``size``, ``equiv``, ``rtl``, ``structure``,
``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``,
``ir``, ``lvs``, ``corners``, ``parasitics``, ``sdc``, ``constrained``,
``exceptions`` and ``goals``, passed as well.) ``antenna`` is not applicable
since the kit has no antenna rules; no view is listed under ``[[rebuilt]]``, no
level below this block and no ``[[fault]]``.

Own checks on the 1.2 layout (sign-off's parasitics at SS and FF for shift,
clock tree and views at those corners)::

   PASS slvt: SLVT share 10.41% (6967 of 66947), limit 32%
   PASS four_state: no control output unknown after reset, build/power/6_final.v
   PASS scan_shift: every chain of build/power/6_final.v shifts its pattern through exactly its length
   ss: hold at SI pins, 6393 of 6393 timed, worst slack 22.2 ps, 0 violations
   PASS shift_timing: ss, no hold violation at SI pins, every scan flop clocked with scan_en free
   ff: hold at SI pins, 6393 of 6393 timed, worst slack 7.4 ps, 0 violations
   PASS shift_timing: ff, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS clock_tree: ss insertion 278.8 ps, skew 66.9 ps
   PASS clock_tree: ff insertion 190.0 ps, skew 62.7 ps
   PASS views_timing: ss worst +1.5 ps at chain_in_data[57], limit 10 ps
   PASS views_timing: tt worst +1.2 ps at chain_in_data[51], limit 10 ps
   PASS views_timing: ff worst +1.3 ps at chain_in_data[51], limit 10 ps
   ss setup: worst slack 395.7 ps at u_east/chain_in_data[2] over 65 bits
   ss hold: worst slack 231.0 ps at u_east/chain_in_data[33] over 65 bits
   PASS chain_hop: ss
   ff setup: worst slack 604.4 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.2 ps at u_east/chain_in_data[29] over 65 bits
   PASS chain_hop: ff

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (this run)
     - 1.1 (run r18)
   * - power in the window, TT (``power_mw``; estimate)
     - 40.6 mW (40.599)
     - 47.7 mW
   * - power without the SRAMs' assumed figures (``logic_power_mw``)
     - 19.1 mW
     - 
   * - setup slack at SS, both modes
     - +15.6 ps
     - +13.4 ps
   * - hold slack at FF, both modes
     - +6.0 ps
     - +7.8 ps
   * - cells at synthesis, without and with buffers
     - 58,380 and 64,279
     - 64,603 with buffers
   * - cells placed (final)
     - 66,947
     - 66,414
   * - utilization after routing
     - 54.6%
     - 54.3%
   * - wire length
     - 437,193 um
     - 427,463 um
   * - static IR drop (estimate)
     - 0.51% VDD, 0.60% VSS
     - 0.60%
   * - clock slew at clock pins, TT
     - 50.9 ps
     - 49.5 ps
   * - worst data slew at FF
     - 319.7 ps (limit 320)
     - 
   * - coverage, lines and branches
     - 100% of 827, 99.4% of 312
     - 100%, 100%
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 95.0%
   * - ``rtl`` points resting on random cycles
     - 117 of 19,993
     - 91 of 19,999
   * - latency and throughput
     - 316 cycles in every run, 10 UIs a cycle
     - the same
   * - DRC
     - 0 outside the 14 rules that stock blocks break (59 of 294 windows)
     - 0

The two branches that coverage leaves are the ``else`` of ``if (push)`` in the
chain queue and of ``if (hand_off)`` at the syndrome outputs, which their own
gates make unreachable. The one surviving mutant of the default draw is 1.0's
survivor in the APB front end (``!request`` stuck at 1 in ``start``).

Power breakdown
---------------

``python3 scripts/power_breakdown.py`` on sign-off's instance table of this run
(1.2) and on that of the 1.2 configuration's ``power`` check on the 1.0 layout
(run r19, whose 1.0 layout this run rebuilt byte for byte), in the window from
700 to 4,200 ns at TT. The instance tables leave out the SRAMs' assumed
10.6 mW, which ``power_mw`` adds.

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 mW
     - 1.2 mW
   * - flip-flops (6,408 and 6,407)
     - 9.760
     - 6.556
   * - clock gates (5 and 14)
     - 0.003
     - 0.008
   * - clock tree buffers (477 and 516)
     - 6.791
     - 3.090
   * - of which leaves (395 and 425)
     - 5.397
     - 2.229
   * - CTS dummy loads (366 and 391)
     - 0.261
     - 0.256
   * - hold buffers (3,717 and 3,925)
     - 0.994
     - 0.910
   * - of which before SRAM inputs (1,326 and 1,078)
     - 0.662
     - 0.546
   * - repair and placement buffers (3,470 and 3,234)
     - 2.414
     - 2.169
   * - logic
     - 5.987
     - 6.119
   * - SRAMs, Liberty only
     - 10.890
     - 10.891
   * - table total
     - 37.100
     - 29.999
   * - with the SRAMs' assumed figures (sign-off ``power_mw``)
     - 47.7
     - 40.6

By unit, 1.0 against 1.2 (flip-flops, logic and SRAMs; the clock tree apart):
``u_eye`` 3.173 to 1.711 mW (its flip-flops 1.596 to 0.165 mW behind the tile
queue and entry gates), ``u_mask`` 5.019 to 4.317 (flip-flops 2.255 to 1.611,
commit gate), ``u_syndrome`` 2.361 to 1.972, ``u_chain`` 0.879 to 0.548,
``u_regs`` 0.449 to 0.020, the clock tree 7.056 to 3.354 mW; ``u_record``,
``u_chien``, ``u_kes``, ``u_frame`` and ``u_apb`` within 0.06 mW of 1.0.

By clock gate in 1.2: the free-running ``clk`` tree with its 2,742 flip-flops
and three SRAMs draws 18.91 mW; each tile queue gate 0.04 to 0.05 mW with its
tree and 252 flip-flops; the entry gate 0.015 mW; the commit gate 0.016 mW;
the syndrome, register-file and chain-queue gates 0.004 to 0.006 mW each; the
solver's gate of 1.0 0.253 mW; the four read-modify-write gates of 1.0 0.32 to
0.38 mW each, with their SRAMs.

Clock tree
----------

Buffers of the ``clk`` tree by level (level 0 is the port buffer; from the
breakdown's tree table, which follows the tree from the port):

.. list-table::
   :header-rows: 1

   * - level
     - 1.0
     - 1.2
   * - 0 to 4 (port and trunk)
     - 32 ``BUFx16f``
     - 59 ``BUFx16f``
   * - 5 and deeper, not leaves
     - 40 ``BUFx16f``
     - 22 ``BUFx16f``
   * - leaves
     - 395 ``BUFx16f`` (5.397 mW)
     - 425 (2.229 mW): 131 ``BUFx4f``, 221 ``BUFx6f``, 9 ``BUFx8``, 15
       ``BUFx10``, 33 ``BUFx12f``, 16 ``BUFx16f``
   * - clock gates
     - 5 ``ICGx4``
     - 14 ``ICGx4``

``pclk``: port and one trunk ``BUFx16f``, and 8 leaves (1.2: 6 ``BUFx4f`` and 2
``BUFx6f``; 1.0: 8 ``BUFx16f``). Port, trunk and gate buffers are all ``BUFx16f``,
the builder's strongest size, as PR-2 asks; only leaves are sized.

Insertion and skew over every sink with the SRAM clock pins (own clock check,
sign-off's parasitics): 278.8 ps and 66.9 ps at SS, 190.0 ps and 62.7 ps at FF
(1.1: 286.4/55.7 and 198.0/54.4 ps). Clock slew at every clock pin at TT
(sign-off ``clocks``): 50.9 ps against 60 ps; skew at the port registers
16.3 ps at SS against 44.4 ps.

The picture of the routed 1.2 block is ``runs/r20_routed.png``.
