Sign-off of the four releases from a fresh clone
================================================

This run record is the sign-off of releases 1.0, 1.1, 1.2 and 1.3 from a
fresh clone and an empty build folder, part by part: ``make signoff-1.0``,
``make signoff-1.1``, ``make signoff-1.3`` and ``make signoff-1.2``, the four
targets that ``make signoff`` runs in turn. Every stage ran with
``THREADS=8``. Figures that involve the SRAMs rest on their typical-only views
and are estimates.

The clone and the order of the runs
-----------------------------------

* ``git clone`` of the checkout at ``a29cd1b`` into a folder beside the locked
  limits, with ``build/`` linked to a new, empty folder; the machine was new
  and had no earlier build.
* At 14:53, while ``make finish`` built 1.0, the clone was fast-forwarded to
  ``97842e0``, which changes only ``README.md`` and ``signoff/pending``; no
  stage hashes either, and every later make call and every sign-off ran on
  ``97842e0``.
* The parts were run as separate make calls, so that the stages of different
  releases could share the machine, with one detailed route at a time (each
  needs about 24 to 27 GB of the machine's 47 GB). A stage that one call had
  built was up to date for the next, by its stamp.

.. list-table:: make calls, in the clone (times UTC)
   :header-rows: 1

   * - call
     - start
     - end
     - exit
   * - ``make finish`` (1.0 to GDS)
     - 14:32
     - 15:46
     - 0
   * - ``make power-synth``, then ``make fast-synth``
     - 14:32
     - 14:37
     - 0, 0
   * - ``make eco-finish`` (1.1 to GDS)
     - 15:46
     - 16:09
     - 0
   * - ``make signoff-1.0``
     - 16:09
     - 16:54
     - 0
   * - ``make fast-cts``, ``make power-cts``
     - 16:11
     - 16:47
     - 0, 0
   * - ``make signoff-1.1``
     - 16:54
     - 17:41
     - 0
   * - ``make fast-flow`` (1.3 to GDS)
     - 16:47
     - 18:03
     - 0
   * - ``make signoff-1.3``
     - 18:03
     - 18:58
     - 0
   * - ``make power-flow`` (1.2 to GDS)
     - 18:04
     - 19:15
     - 0
   * - ``make signoff-1.2``
     - 19:15
     - 20:02
     - 0

Verdicts
--------

* 1.0: ``SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``. Setup +16.5 ps, hold +7.8 ps, power
  46.9 mW over the whole workload run, 64,170 cells at synthesis, as in its
  release run r16. ``build/flow/6_final.odb`` is byte for byte as in run r23
  (sha256 ``de5395f8...``), and so is the 1.0 routed ECO's ``5_3_eco.odb``
  (``323bdecd...``).
* 1.1: ``SIGNOFF PASS amorgos_fme_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``. Setup +13.4 ps, hold +7.8 ps, power 46.9 mW.
  ``build/eco/6_final.odb`` is byte for byte as in run r23
  (``84ad65fd...``).
* 1.3: ``SIGNOFF OPEN amorgos_fme_fast (not signed off): 25 passed; open:
  bench, coverage, mutants, gatesim, slack; not applicable: antenna, rebuilt,
  levels, faults``. Every open item is a row of ``signoff/pending``:

  - ``slack``, 41 of 42 items: setup/func/SS -18.0 ps, ``chain_in_valid`` to
    ``u_chain.chain_out_data[26]``; 23 of 13,422 endpoints miss, -198.8 ps in
    all.
  - ``bench``, 15 of 16: the eye run, "the freeze fell inside a burst 0 times
    and behind entries in flight 6 times".
  - ``coverage`` 1 of 2 and ``mutants`` 0 of 1: "run test=eye of
    amorgos_fme_tb does not pass".
  - ``gatesim`` 22 of 24: the eye run on the synthesis and final netlists,
    from every start.

  Hold +6.6 ps, power 45.42 mW in the 1.3 window (at most 48.88 mW), clock
  slew 47.5 ps, IR drop 1.04%, 65,276 cells at synthesis and 69,287 placed,
  wire 453,731 um: every figure as in the working build of run r23.
* 1.2: ``SIGNOFF PASS amorgos_fme_power: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``. Setup +15.6 ps, hold +6.0 ps, power 40.6 mW in
  replay, 64,279 cells at synthesis, as in its release run r20 and in run r22.

All four make calls of the parts exited 0, from 14:32 to 20:02, five and a
half hours.

Own checks
----------

Each part runs the project's own checks on its layout with sign-off's
parasitics after its sign-off run. No own check failed in any part (no line
of the four logs begins with FAIL).

* 1.0: SLVT 9.21% (6,111 of 66,325); four-state reset; scan shift through
  every chain; shift hold at SI pins at SS and FF; clock tree SS insertion
  286.3 ps, skew 55.1 ps, FF 197.9 ps, 53.7 ps; views within 4.5 ps at SS and
  4.0 ps at TT and FF; chain hop at SS and FF (FF hold +119.0 ps); monitor
  keep-out and abstract.
* 1.1: SLVT 9.29% (6,167 of 66,414); four-state reset; scan shift; shift hold
  at SS and FF; clock tree SS 286.4 ps, skew 55.7 ps, FF 198.0 ps, 54.4 ps;
  views within 4.5 ps; chain hop SS setup +366.6 ps, FF hold +119.1 ps;
  keep-out and abstract.
* 1.3: SLVT 8.81% (6,103 of 69,287); four-state reset; scan shift; shift
  hold at SS and FF; clock tree SS 285.7 ps, skew 61.4 ps, FF 194.1 ps,
  56.3 ps; views within 1.2 ps at SS and 0.7 ps at TT and FF; chain hop at
  800 ps SS setup +331.3 ps, FF hold +92.5 ps, and with the receiving copy
  80 ps off +251.3 ps and +12.5 ps; keep-out and abstract.
* 1.2: SLVT 10.41% (6,967 of 66,947); four-state reset; scan shift; shift
  hold at SS and FF; clock tree SS 278.8 ps, skew 66.9 ps, FF 190.0 ps,
  62.7 ps; views within 1.5 ps at SS, 1.2 ps at TT and 1.3 ps at FF; chain hop SS setup
  +395.7 ps, FF hold +119.2 ps; keep-out and abstract.

The 1.3 routed ECO
------------------

From ``build/fast/logs/5_3_eco.log``::

   session 1: 0 pins named by DRT-1231 before it
   session 1: DRT-1231, no access point for u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE
   session 2: 1 pins named by DRT-1231 before it
   routed ECO: 2 sessions; pins named by DRT-1231: 1 u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE

Session 1 logged
``[ERROR DRT-1231] Pin u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE does not
have access point`` and, before its route, "nets whose wires were destroyed
for DRT-1231: 0". From ``5_3_eco_session_2.log``, after the same repairs as
session 1 (2 buffers on one net for slew, pins swapped on one instance for
setup, 13 hold buffers)::

   no access point in an earlier session: u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE, SDFHx1_ASAP7_75t_L at (95.526, 29.430) MX
   the wires of net net354 are destroyed before routing
   nets whose wires were destroyed for DRT-1231: 1 net354

Session 2's detailed route ended with 0 violations in 18 minutes 46 seconds
(peak 26.1 GB), as in the working build of run r23.

Stage inputs
------------

``python3 fast/inputs_since.py BASE build/flow build/eco build/power
build/fast`` was run in the clone after the 1.1 build and after each part,
against ``5b089a6`` and against the clone's ``HEAD`` (``97842e0``):

.. list-table::
   :header-rows: 1

   * - taken
     - against ``HEAD``
     - against ``5b089a6``
   * - after the 1.1 build
     - 210 input files, 0 not as in HEAD
     - 210, 0 not as in 5b089a6
   * - after ``signoff-1.0``
     - 214, 0
     - 214, 0
   * - after ``signoff-1.1``
     - 216, 0
     - 216, 2: ``fast/eco_route.tcl`` and ``fast/eco_session.tcl``, new since
       the base, both hashed only by 1.3's ECO stamp (``fast/eco``)
   * - after ``signoff-1.3``
     - 217, 0
     - 217, the same 2
   * - after ``signoff-1.2``
     - 217, 0
     - 217, the same 2

The released builds alone, ``python3 fast/inputs_since.py 5b089a6 build/flow
build/eco build/power``, taken once the 1.2 build had reached GDS and its views
stage had begun, read the stamps of every 1.0 stage from synthesis to the
final database and the 1.0 views, of the 1.1 stages (sources, synthesis,
start parasitics, ECO, finish, views) and of every 1.2 stage from its
sources and start floorplan to the final database: "211 input files, 0 not
as in 5b089a6".
