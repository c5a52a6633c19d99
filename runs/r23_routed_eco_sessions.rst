Release 1.3 routed ECO in sessions, first final layout, and the fresh-clone sign-off
====================================================================================

This run record covers three things: the inputs of the released builds after
the 1.3 routed ECO gained its retry, the 1.3 layout of the working build
through its routed ECO to sign-off, and a fresh clone's ``make signoff`` as far
as the session allowed. Every stage ran with ``THREADS=8``. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

The machine was new, so the working build was made again from the committed
files: 1.0 and 1.1 to their final databases, 1.2 and 1.3 to synthesis.

Inputs of the released builds
-----------------------------

Commit ``6f133cc`` put the retry into ``flow/eco.tcl``, which the ECO stage of
1.0 and 1.2 hashes. From commit ``947b2c3`` that file is again byte for byte
as at ``5b089a6``, and 1.3 gets its routed ECO through the make setting
``ECO_ROUTE``, whose default leaves the released builds' stamps as they were.

* The working build's 1.0 ECO stage, run again with ``flow/eco.tcl`` as at
  ``5b089a6``, wrote ``5_3_eco.odb`` and ``6_final.odb`` byte for byte as the
  same stage had with the script of ``6f133cc`` (sha256 ``323bdecd...`` and
  ``de5395f8...``), and the 1.1 ECO on it did not run again, its stamp being
  unchanged.
* ``python3 fast/inputs_since.py 5b089a6 build/flow build/eco build/power``:
  "208 input files, 0 not as in 5b089a6". The same list against ``6f133cc``
  gives one changed file, ``flow/eco.tcl``. The working build had then no 1.0
  views and no 1.2 stages after synthesis, so their stamps were not in that
  list; the fresh clone's stamps below cover 1.0 and 1.1 in full.

The 1.3 routed ECO
------------------

The 1.3 layout was built from synthesis to detailed route with the scripts of
``6f133cc`` (unchanged for those stages since). Its routed database gave the
ECO, as in run r21, setup -14.7 ps and hold +3.8 ps with the flow's
extraction; the ECO inserted 2 buffers on one net for slew, swapped pins on
one instance for setup and inserted 13 hold buffers, and routed 31 nets again.

First form, one session (``947b2c3``). The detailed route stopped in its first
iteration (80 to 90%) with::

   [ERROR DRT-1231] Pin u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE does not have access point

The retry logged::

   routing attempt 1: no access point for u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE, SDFHx1_ASAP7_75t_L at (95.526, 29.430) MX
   routing attempt 1: the wires of net net354 are destroyed

The register lies just west of the monitor keep-out (x from 97.384 um), with
no cell abutting it. The second ``detailed_route`` of the same session got past
the stop but reused the router's design from the first call (the log has no
"Reading design" for it) and ended 64 iterations with 133 violations (95
metal spacing, 16 shorts, 15 end-of-line keep-out and others, many on VDD,
VSS and clock nets). That database was discarded. A session cannot load a
database again (ORD-0047), and ``ord::clear`` crashed in a trial, so the retry
must be a new session.

Second form (``c5f6676``): ``fast/eco_route.tcl`` runs the ECO in sessions of
its own. From ``logs/5_3_eco.log``::

   session 1: 0 pins named by DRT-1231 before it
   session 1: DRT-1231, no access point for u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE
   session 2: 1 pins named by DRT-1231 before it
   routed ECO: 2 sessions; pins named by DRT-1231: 1 u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE

and from ``logs/5_3_eco_session_2.log``, after the same repairs as session 1::

   no access point in an earlier session: u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE, SDFHx1_ASAP7_75t_L at (95.526, 29.430) MX
   the wires of net net354 are destroyed before routing
   nets whose wires were destroyed for DRT-1231: 1 net354

Session 2's detailed route ended with 0 violations after 17 minutes 51
seconds (peak 25.9 GB). Why the router finds no access point for that pin in
the ECO, when the main route connected it, was not found.

``make fast-views`` then stopped at ``views.tcl`` line 2: the views sessions
ran without ``FLOW_BUILD``, since the assignments before ``cd ... &&`` reached
only ``cd``. Commit ``82f3542`` runs them with ``env --chdir``, and the views
were written.

Sign-off of the 1.3 layout
--------------------------

``signoff run signoff/amorgos_fme_fast.toml -j 6 --record`` on the working
build (scripts of ``82f3542``), which wrote the ``amorgos_fme_fast`` rows of
``runs/signoff.csv``::

   SIGNOFF FAIL amorgos_fme_fast (not signed off): 24 passed; failed: coverage, mutants, gatesim, slack; open: bench

The misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``slack``
     - setup/func/SS -18.0 ps, ``chain_in_valid`` to
       ``u_chain.chain_out_data[26]``; 23 of 13,422 endpoints miss, -198.8 ps
       in all. Setup at TT +50.5 ps and FF +87.2 ps; every other item passes
   * - ``bench`` (open, ``signoff/pending``)
     - the eye run: "the freeze fell inside a burst 0 times"; 15 of 16 items
   * - ``coverage``
     - error: "run test=eye of amorgos_fme_tb does not pass"; 1 of 2 items
   * - ``mutants``
     - error: the eye run does not pass with no mutant on; 0 of 1 items
   * - ``gatesim``
     - the eye run fails on the synthesis and final netlists from every seed;
       22 of 24 items

Passed, among the rest: hold +6.6 ps (func, FF), power 45.42 mW in the 1.3
window (700 to 3,800 ns of the workload run, at most 48.88 mW; logic
21.59 mW), clock slew 47.5 ps at TT, skew at port registers 23.1 ps at FF,
electrical, frozen (the 1.1 outline and pins), equiv, rtl, drc (0 beyond the
stock rules), lvs, IR drop 1.04%, routing and goals. Sign-off's cells: 65,276
at synthesis, 69,287 placed; utilisation 55.6%; wire 453,731 um.

Own checks on the 1.3 layout, with sign-off's parasitics (the commands of
``make fast-signoff`` after its sign-off run), all pass:

* SLVT 8.81% (6,103 of 69,287); four-state reset; scan shift through every
  chain; shift hold at SI pins, worst +16.1 ps at SS and +6.6 ps at FF.
* Clock tree: SS insertion 285.7 ps, skew 61.4 ps; FF 194.1 ps, 56.3 ps, over
  6,338 sinks with the 7 SRAM clock pins.
* Views against the block: within 1.2 ps at SS and 0.7 ps at TT and FF.
* Chain hop at 800 ps: SS setup +331.3 ps and hold +178.3 ps; FF setup
  +485.9 ps and hold +92.5 ps; with the receiving copy 80 ps earlier (SS
  setup) +251.3 ps and 80 ps later (FF hold) +12.5 ps.
* Monitor keep-out: no cell, and no wire, via or pin on M1 to M4 in the box;
  the abstract is open over the box on M1 to M4 and closed round it.

``runs/r23_routed.png`` is the routed 1.3 block (``make fast-picture``).

The 1.3 LEF against the fresh clone's 1.1 LEF (``diff``): 188 rectangles
differ, all inside the monitor keep-out box, in the obstructions over it on
M5 to M7 and V5 and V6 that follow each layout's own wires; the rest of the
two files is the same.

The fresh clone
---------------

``git clone`` of the working checkout at ``947b2c3`` into a folder beside the
locked limits, with ``build/`` linked to a new, empty folder. ``make place``,
``make cts`` and ``make route`` (1.0 only) ran first, between the working
build's detailed routes, since two detailed routes at once need about 50 GB of
the machine's 47 GB. The clone was then fast-forwarded to ``c5f6676`` and
later to ``82f3542``; those commits change only files that the 1.0 and 1.1
builds do not read (``fast/``, the make settings' defaults, documents).

* 1.0's detailed placement, routed and final databases and 1.1's final
  database are byte for byte as the working build's.
* ``time make signoff THREADS=8`` started at 18:16. Beside it,
  ``make power-synth``, ``make fast-synth``, ``make fast-cts`` and then
  ``make fast-route`` built the 1.2 synthesis and the 1.3 stages up to the
  routed database in the same clone, none of them a stage that
  ``make signoff`` was building at the time; 1.3's detailed placement and
  clock-tree databases are byte for byte as the working build's.
* 1.0: ``SIGNOFF PASS amorgos_fme: 29 passed`` (setup +16.5 ps, hold
  +7.8 ps, power 46.9 mW over the whole workload run, as in its release run
  r16), and every own check on the 1.0 layout passed, keep-out and abstract
  included.
* 1.1: ``SIGNOFF PASS amorgos_fme_eco: 30 passed`` at 20:14 (setup +13.4 ps,
  hold +7.8 ps, record 18 of 18), and every own check on the 1.1 layout
  passed.
* The run then went on to build 1.2, and ended with the session before 1.2
  and 1.3 were signed off. ``make signoff`` runs four builds and four whole
  sign-off runs in turn; at the pace of this run (30 to 40 minutes for each
  sign-off with its own checks, about 90 minutes for 1.0's stages, 35 for
  1.1's, and about two hours each for 1.2 and 1.3 from synthesis) it takes
  eight to nine hours, more than a session. Its 1.2 and 1.3 parts (``make signoff-1.2``,
  ``make signoff-1.3``) are still to be run from this clone's builds or a
  fresh one.

What was not done
-----------------

* ``make signoff`` in a fresh clone did not run to its end (see above), so
  1.2 and 1.3 have no fresh-clone sign-off here. 1.3's sign-off figures are
  the working build's.
* The inputs list of ``fast/inputs_since.py`` was not taken on the fresh
  clone's stamps of 1.2 and of the 1.0 views.
* The cause of DRT-1231 on that pin was not found; the retry works round it.
* The full CI was not run from a fresh clone of the final commit; its three
  new steps were run on their own.
