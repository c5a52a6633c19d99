Image-freeze ECO on the 1.0 database
=====================================

The ECO script (``make eco-route``) read the 1.0 routed database, rebuilt from
committed files and identical to run r16's, with sign-off's own extraction of it
(``signoff run --only parasitics``), and added the freeze by hand. The patch
fixes the gate at the tiles' arrival registers, so the script put an AND gate
in front of each of their 56 D inputs and took slack into account only for the
gates' size (SLVT, since the arrival count paths had the least margin) and
their sites. Then ``make eco-finish eco-views`` filled, streamed and wrote the
views with the 1.0 scripts.

The patch's estimate, from its logic alone, was 89 cells (one register and its
next state, 56 gates, one buffer of ``!EYE_FREEZE`` per tile, four cells of empty
test per tile, the AND tree of ``EYE_FROZEN`` and two read terms) and 207
rerouted nets (the 89 new output nets and the 118 existing nets that gain or
lose a pin). The ECO's goals allow twice that.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - ECO
   * - cells added
     - 89
     - 89 (0 removed, 0 resized)
   * - start cells moved
     - 0
     - 0 (largest legalization move of a new cell 0.9 um)
   * - nets rerouted
     - 207
     - 242

The detailed router rerouted 35 neighbouring nets as well, and ended with no
violation after six passes, in 18 minutes on eight threads with 27 GB at its
peak.

Slack, before and after::

   start   (flow SDC, sign-off's parasitics):  setup +17.2 ps, hold +7.8 ps; at the 58 changed registers setup +37.2 ps, hold +36.3 ps
   placed  (placement estimates, all nets):    setup +11.7 ps at the changed registers, hold +52.5 ps there
   routed  (sign-off, SS and FF):              setup +13.4 ps, hold +7.8 ps

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 1.0 (r16)
     - ECO
   * - setup slack at SS
     - +16.5 ps
     - +13.4 ps
   * - hold slack at FF
     - +7.8 ps
     - +7.8 ps
   * - final cells
     - 66,325
     - 66,414
   * - SLVT share
     - 9.21%
     - 9.29%
   * - clock insertion and skew at SS
     - 286.3 ps, 55.1 ps
     - 286.4 ps, 55.7 ps
   * - clock insertion and skew at FF
     - 197.9 ps, 53.7 ps
     - 198.0 ps, 54.4 ps
   * - power (estimate), IR drop
     - 46.9 mW, 0.60%
     - 46.9 mW, 0.60%

The worst setup path is unchanged logic (tile 0's queue head to its SRAM's
address), 3.1 ps slower than in 1.0 from the coupling of wires rerouted near it.
The slowest changed path, an arrival count of tile 1 through its new gate, has
+18.7 ps.

Sign-off on the ECO database (``--only`` every layout, logic and timing check,
before the patched testbench was complete) passed 22 checks. ``frozen`` failed
on one change, ``clock_tree: u_regs.eye_freeze$_SDFFE_PN0P_ (added)``, which is
now the configuration's one listed exception. ``goals`` could not judge the
bench figures of a run without the bench. ``equiv`` proved the ECO netlist
equal to its reference at every point, and ``rtl`` left 91 of 19,999 points to
the random runs, all in the solver and the Chien search.

The equivalence reference was at first the patched copy's own synthesis. That
failed: the mapper gave the unchanged Galois-field logic a different structure,
136 of its registers stayed undecided, and two registers that synthesis numbers
rather than names paired with the wrong partners. The reference is now the 1.0
synthesized netlist with the 59 changed and added registers' cones taken from
the patched synthesis (``eco/reference_netlist.py``: 558 cells copied, 126 dead
cells swept). A copy of the ECO with tile 3's gates fed by ``EYE_FREEZE`` instead
of its inverse failed ``equiv`` on exactly those 14 registers.

The own checks on the ECO database (``make eco-checks``) all passed::

   PASS slvt: SLVT share 9.29% (6167 of 66414), limit 32%
   PASS four_state: no control output unknown after reset, build/eco/6_final.v
   PASS scan_shift: every chain of build/eco/6_final.v shifts its pattern through exactly its length
   ss: hold at SI pins, 6394 of 6394 timed, worst slack 27.5 ps, 0 violations
   ff: hold at SI pins, 6394 of 6394 timed, worst slack 7.8 ps, 0 violations
   PASS clock_tree: ss insertion 286.4 ps, skew 55.7 ps
   PASS clock_tree: ff insertion 198.0 ps, skew 54.4 ps
   PASS views_timing: ss worst +4.5 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: tt worst +4.0 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: ff worst +4.0 ps at chain_in_data[7], limit 10 ps
   ss setup: worst slack 366.6 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.1 ps at u_east/chain_in_data[19] over 65 bits

Against the 1.0 views the LEF abstract is identical, every timing arc of the
Liberty views lies within 3.4 ps at SS, 2.4 ps at TT and 1.6 ps at FF, and the
area grows by 8.4 um2. The SDC's reference register moved, and the netlist and
parasitics carry the new cells.

The picture shows the new cells and their nets over the placed block
(``runs/r17_eco_changed.png``).

Whole sign-off
--------------

Once the patch held its final tests (commit ``261ce8b``), the sign-off run of
``make eco-signoff`` ran on the same ECO database, in the working checkout
beside the locked limits, with all of sign-off's checks. The figures that the
``record`` check compares had been written from the same database before
(commit ``53b9287``)::

   SIGNOFF PASS amorgos_fme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes each (the one listed exception used)
   goals:  cells_moved 0 (at most 0), cells_added 89 (at most 178), nets_rerouted 242 (at most 414),
           die_area_um2 27975 (at most 27976), bench_uis_per_cycle 10, bench_max_latency_cycles 316, latency_spread_cycles 0
   record: 18 of 18 items within 2%

``coverage`` reached 100% of lines and branches, ``mutants`` 96.7% and 95.0%
with the survivors of release 1.0 and none in the freeze logic, ``gatesim``
passed all 24 runs on the reference and the ECO netlist, and ``rtl`` left 91 of
19,999 points to the random runs. The own checks then ran with sign-off's
parasitics of the ECO database, as ``make eco-signoff`` runs them, and all
passed::

   PASS slvt: SLVT share 9.29% (6167 of 66414), limit 32%
   PASS four_state: no control output unknown after reset, build/eco/6_final.v
   PASS scan_shift: every chain of build/eco/6_final.v shifts its pattern through exactly its length
   PASS shift_timing: ss, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS shift_timing: ff, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS clock_tree: ss insertion 286.4 ps, skew 55.7 ps
   PASS clock_tree: ff insertion 198.0 ps, skew 54.4 ps
   PASS views_timing: ss worst +4.5 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: tt worst +4.0 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: ff worst +4.0 ps at chain_in_data[7], limit 10 ps
   ss setup: worst slack 366.6 ps at u_east/chain_in_valid over 65 bits
   ss hold: worst slack 226.2 ps at u_east/chain_in_data[19] over 65 bits
   PASS chain_hop: ss
   ff setup: worst slack 575.6 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.1 ps at u_east/chain_in_data[19] over 65 bits
   PASS chain_hop: ff

Sign-off's deck ran on 59 of the die's 294 windows in that run. Three further
draws of the deck alone on the same layout (``--only drc --seed`` 2, 3 and 4)
passed, each on 59 windows. The report does not name the windows it drew, so
which windows the four draws share, and which were never drawn, is not known.
