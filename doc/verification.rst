Verification
============

The top-level testbench drives ``amorgos_fme`` at its ports only and checks
every output in every cycle. It is written from the specification (Amorgos-FME
specification) and the interface description (Amorgos-FME interface), not from
the RTL. Verilator builds it with ``--binary --timing``, and each run is one
entry of the bench list with ``+period_ns`` added last.

How the bench checks
--------------------

Everything that depends on RS decoding or on the mask arithmetic comes from the
reference model's vectors (Amorgos-FME reference model). A scenario is replayed
from a reset of both domains, beat for beat, and its outputs, records and
counters must match the vectors. The decoded codewords of a scenario also form a
library that the bench's own streams reuse, cut short or strip of their marker.

The bench keeps its own scoreboard for the rest:

* framing, with its own framer, which must agree with the vectors on every
  vector beat;
* unframed beats passed through, and ``out_*`` at 0 from the third clk edge of
  a core reset until 316 cycles after it ends;
* the summary chain: upstream records passed unchanged, local records in order,
  at least 34 cycles apart and inserted at the first free cycle, a queue of four
  and its drops against ``CHAIN_DROPS``;
* the apply point, the statistics and hit counters, and the image with its
  queue bounds and clears;
* the APB protocol in every ``pclk`` cycle, and the resets through a model of
  the specification's synchronizers.

Where the specification leaves a time free (when a write lands in the core,
when a commit reaches a counter, when a queued update is written), the bench
accepts any value that the counter or count takes within the transfer's window,
and checks exactly at quiet points. Decoding does not look at the phase and voltage bins, so the eye run moves the
changed UIs of library codewords onto probe bins of its choice. It uses four
bins a tile whose entries (phase bits 3:0 and voltage) are 0x000, 0x3FF, 0x155
and 0x2AA. Any two differ in at least two bits and together they use all four
voltage lanes, so a single bit lost or flipped on the way into a tile moves a
count out of the set.

Where the RTL may choose between two
outcomes (an APPLY near a codeword start, a clear in mid-drain, a record that
meets a full queue while another leaves), the bench accepts either and then
holds the RTL to the one it chose.

``pclk`` runs at 5 ns with a phase and a period offset of up to 20 ps taken from
the seed, so the crossing is sampled at a different relative phase in each run.
Every run starts with both resets at their minimum length (``rst_n`` 20 ns,
``presetn`` 10 ns), and nothing is judged before that reset has reached the
registers. Reset edges are kept 30 ps clear of every clock edge, so the outcome
does not depend on event order in the simulator.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - checks
   * - ``+test=workload``
     - 16 back-to-back codewords with 1 to 15 random symbol errors (4,352 beats).
       Prints ``FIGURE uis_per_cycle`` over the 16 codewords from the valid
       output beats, and gives the activity for power.
   * - ``+test=decode``
     - Correctable patterns at positions 543, 542, 1 and 0 and up to 15 errors,
       clean codewords, early (``L`` of 16 and 30) and late uncorrectable
       codewords, the ``S_0``-only pattern, a neighbour decode, one isolated
       changed UI, 15 updates to one image word, and queue drops with counts
       plus drops equal to the changed UIs.
   * - ``+test=framing``
     - Early markers after 1, 2, 100, 135, 270 and 271 beats, missing markers
       followed by idle beats (neither framed nor counted), a codeword without
       its marker, the marker stuck at 1, ``CTRL.ENABLE`` cleared in
       mid-codeword and a due marker missed while disabled, ``STATUS.FRAMED``.
   * - ``+test=chain``
     - ``chain_in_valid`` held at 1 in every cycle from the reset (four records
       kept, the rest dropped), random upstream traffic against local records,
       a record in every cycle from a stuck marker with the 34-cycle spacing,
       ``CHAIN_DROPS`` and its clear.
   * - ``+test=settings``
     - Every setting rewritten in mid-codeword, ``APPLY`` in mid-codeword,
       ``APPLY`` twice while pending, ``APPLY_PENDING``, ``APPLY`` swept across a
       codeword start (each record from one set, never a mix), ``HITS_LO`` and
       ``HITS_HI`` read across commits, ``COUNTER_CLEAR`` across a commit.
   * - ``+test=eye``
     - One isolated changed UI read with idle queues, back-to-back updates to
       one word read while the queue drains, a clear over non-zero counts, a
       second clear while busy, reads that wait for the sweep (after a read that
       returns data, so that an early acknowledge shows), a clear swept across a
       drain (the counts left must be the last updates of the drain), drops and
       their clear, updates from every UI position through every queue place of
       every tile, and updates that arrive in every tile during a sweep.
   * - ``+test=saturate``
     - One codeword with 75 changed UIs in one bin, 874 times (237,728 beats),
       until the count stops at 0xFFFF.
   * - ``+test=counters``
     - ``EYE_DROPS_3`` from codewords with all 75 changed UIs in tile 3 (55 to
       57 dropped each), read exactly after each batch until it is less than
       two codewords short of 0xFFFF, then driven past it and read at 0xFFFF.
       ``FRAME_ERRORS`` from the marker stuck at 1, read exactly at 65,000,
       0xFFFE and 0xFFFF and again 2,000 events later, with ``CHAIN_DROPS`` a
       few counts behind it, since ``chain_in_valid`` is held at 1. ``COUNTER_CLEAR`` and ``EYE_CLEAR``
       leave the saturated counters at 0xFFFF. ``STAT_CLEAR`` written amid a
       frame error and a chain drop in every cycle clears them, and counting
       then resumes from 0, with one codeword of drops in each tile.
   * - ``+test=registers``
     - Reset value, write and read of every register, read-only registers and
       the image ignoring writes with ``apb_slverr``, unmapped addresses,
       address bits 1:0, transfers without an idle cycle, the ``STATUS`` bits,
       ``STAT_CLEAR``, ``COUNTER_CLEAR`` and ``CTRL.INSTANCE`` in the records.
   * - ``+test=reset_core``
     - ``rst_n`` alone for 20 ns in mid-traffic, swept over the cycles of an APB
       write (to each staging register in turn) and read, an access in the first ``pclk`` cycle after it ends, and
       every setting, counter and image count back at its reset value.
   * - ``+test=reset_apb``
     - ``presetn`` alone for 10 ns, swept over a write, a read and an image read
       that waits for a sweep, with an access in the first cycle after it ends.
       That access must not be completed by a stale acknowledge, and the core's
       traffic and counters run on undisturbed.
   * - ``+test=reset_both``
     - Both resets at their minimum length, together and with ``presetn`` up to
       12 ns later, swept over the cycles of a transfer, with an access in the
       first cycle after ``presetn`` ends while the core may still be in reset.

Every run prints ``FIGURE latency_cycles`` from the codeword starts that leave,
which must be 316 in all of them, and fails if the latency varies. A run fails
on a watchdog at 120 us (400 us for the saturation run and 600 us for the
counters run).

Results
-------

All twelve runs pass on the RTL as it stands. The sign-off ``design``,
``bench`` and ``coverage`` checks pass, with 10.6 s of simulation for all runs
together and every line and branch of the RTL covered. The ``mutants`` check
passed on three draws (the default and seeds 2 and 3) with the first eleven
runs, and again with all twelve on the default draw in the whole sign-off of
run r14 (96.7% of all mutants, 95.0% in control).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
   * - workload
     - pass, 10.000 UIs a cycle, latency 316
     - 0.2
   * - decode
     - pass
     - 0.3
   * - framing
     - pass
     - 0.3
   * - chain
     - pass
     - 0.2
   * - settings
     - pass
     - 0.1
   * - eye
     - pass
     - 0.5
   * - saturate
     - pass
     - 2.4
   * - counters
     - pass
     - 4.4
   * - registers
     - pass
     - 0.1
   * - reset_core
     - pass
     - 0.4
   * - reset_apb
     - pass
     - 0.1
   * - reset_both
     - pass
     - 0.3

Image freeze
------------

Release 1.1's patch (``eco/image_freeze.patch``) adds the freeze's tests to the
bench and the unit benches. The bench keeps the twelve runs and every check of
release 1.0, with the freeze at 0, and folds the new tests into them:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - freeze checks
   * - ``+test=settings``
     - The software sequence under back-to-back traffic: the freeze set while
       changed UIs are offered during its transfer, both passes over the 2,048
       image words equal and equal to the bench's image at the freeze,
       ``EYE_DROPS_q`` unchanged, hit counters and statistics checked while
       frozen, records and ``out_*`` in every cycle, then the release and
       every bin entered since exact.
   * - ``+test=eye``
     - ``CTRL[1]`` read-back and ``STATUS[3]`` over an idle image; the freeze
       swept across bursts of 15 changed UIs in one tile and in all four, with
       a second burst while frozen, so that attempts find entries in the
       arrival registers, the queues and a read-modify-write (EF-1);
       ``EYE_CLEAR`` while frozen (never busy and frozen together, image 0
       afterwards) and while freezing (the queued tail drains into the cleared
       image); ``STAT_CLEAR`` while frozen.
   * - ``+test=registers``
     - ``0xFFFF_FFFE`` to ``CTRL`` reads back ``0x702`` with ``STATUS[3]`` at 1.
   * - ``+test=reset_core``
     - ``rst_n`` alone during the poll and during the image read, between two
       transfers and inside one, at every cycle offset (EF-2). The sequence must
       never keep the image, a poll must stop on ``CTRL[1]`` reading 0, no
       transfer between two must see an error, and the final ``STATUS`` read must
       show ``EYE_FROZEN`` at 0.
   * - ``+test=reset_apb``
     - ``presetn`` swept over eight image reads while frozen under traffic, with
       ``CTRL``, ``STATUS[3]`` and the image unchanged.

The reference model is unchanged, because the freeze decides only which of
the changed UIs that the model's vectors give reach the image, and the bench's
scoreboard follows that from the cycle of each offer. The summary records are
checked against every changed UI of their codeword throughout (EF-4). The eye unit bench models ``frozen`` cycle for cycle from the
freeze input, the SRAM pins and the drop counts, and raises and drops the
freeze in every cycle from a beat to past the drain, at every offset from 3
cycles before to 3 after a beat's arrival, with clears and 3,000 cycles of
random freezes under traffic. The APB unit bench checks the register's timing
against the acknowledge and the cycle in which ``STATUS[3]`` is sampled.

``eco/bench_release_1_0.sh`` runs the unchanged 1.0 bench on the patched RTL.
Eleven runs pass, and the ``registers`` run fails only on the read-back of
``CTRL[1]``, which it sets, and which is ``EYE_FREEZE`` in release 1.1.

On the patched copy ``design``, ``bench``, ``coverage`` (100% of 833 lines and
311 branches), ``gatesim`` (24 runs on the reference and the ECO netlist) and
``mutants`` (96.7% and 95.0% on the default draw, with the two survivors of
release 1.0 and none in the freeze logic) pass, with 12.9 s of simulation for
all runs. Five more draws (seeds 2 to 6) passed the bars too, at 86.7% to 100%
of all mutants, and left no survivor in the freeze logic.
Each new check was seen to fail on at least one of 27 broken copies of the
RTL (the gate removed or inverted, ``EYE_FROZEN`` ignoring the tiles or the
sweep, the freeze kept over a core reset, the read-back broken, drops counted
while frozen, a release ignored, and others).

One limit stays. ``EYE_FROZEN`` rising a few cycles early, or the gate moved by
one cycle, passes every top-level run and is caught by the unit benches alone.
A queue drains in about 35 cycles, less than one APB round trip, and W is known
from the ports only to within its transfer, so neither shows at the ports.

Clock gating of release 1.2
---------------------------

Release 1.2 must keep the 1.1 function cycle for cycle, so its checks are the
1.1 bench and unit benches, unchanged, on the gated RTL, and a proof for every
new gate.

* Enable proofs. ``make power-proofs`` (``power/proofs/``) proves each of the
  six new gates' enables on the RTL of its unit: with the gate as a
  pass-through, every register on the gated clock holds in each cycle after
  one in which the enable was 0. Properties are bound to the unchanged RTL,
  every input (``scan_en`` and the reset included) is free, and registers
  without reset start anywhere. Each proof runs as k-induction (Yices, depth 6)
  and as PDR (abc, with z3 traces), and both must pass. Only the eye's entry
  gate needs an invariant, itself proved: ``read_data`` is 0 while
  ``read_done`` is low. A script lists every register assigned on each gated
  clock in the RTL and fails if one is not in a property (55 registers behind
  6 gates). 27 copies of the RTL, each with one term taken out of an enable or
  the enable replaced, must each fail their proof, and all do: PDR finds a
  trace from reset in every case (at 2 to 38 cycles). The whole target runs in
  about a minute on four jobs, and CI runs it. The 1.0 gates (the tiles'
  read-modify-write gates and the solver's) are not proved this way, since
  their data registers take values while stopped that no read uses; the 1.0
  bench covers them as before.
* Bench. The locked 1.1 bench passes on the 1.2 RTL (``signoff run
  signoff/amorgos_fme_power.toml --only lock,design,bench``; 16 of 16 items,
  latency 316, 10 UIs a cycle), and CI runs it.
* Unit benches. ``make power-unit`` runs the 1.1 unit benches on the 1.2 copy,
  with the new ``scan_en`` input tied to 0 where a bench instantiates a gated
  unit; all pass, and CI runs it.
* Simulator defect. On the gated RTL the counters bench failed under Verilator
  at three of ten seeds, one commit ahead of its reference, while Icarus passed
  the same seeds. Verilator 5.046 lets a process that begins an edge wait in the
  time step of a clock toggle, after the toggle, take that edge from every
  ``always`` block on the clock; the clock process had toggled first, and the
  gated clocks, computed from ``clk``, kept the edge that the bench and the
  ungated registers lost. The 1.0 bench had lost 389 ``clk`` edges in one seed
  without failing. Each clock of the counters bench now waits out its last
  picosecond apart, and the run fails when the edges generated and the edges
  seen differ. With that, seeds 1 to 10 pass on 1.0, 1.1 and 1.2, and the bench
  still fails a copy without ``increment_valid`` in the commit gate's enable. No
  other unit bench lost an edge at its seeds on 1.0, 1.1 or 1.2 (counted in
  every bench).
* Coverage and mutants on the 1.2 design (run r19, and the same in the release run r20): 100% of 827 lines and
  99.4% of 312 branches. The two branches not taken are the ``else`` of
  ``if (push)`` in the chain queue and of ``if (hand_off)`` at the syndrome
  outputs: those registers now take an edge only when their gate's enable,
  which is that same condition, is 1, so the branch cannot run. Mutants
  96.7% of all and 100% in control, with the one survivor of 1.0 in the APB
  front end (``!request`` stuck at 1 in ``start``) and none in the gating.
* Replay activity. ``power/gate_duty.sh`` runs the bench's workload run on the
  1.2 RTL and counts each gate's edges from 700 to 4,200 ns: the tile queue
  gates pass 5.8 to 7.6% of the ``clk`` edges, the entry gate 2.8%, the commit
  gate 1.1%, and the chain queue, syndrome and register-file gates 0.36%.

Equivalence
-----------

Sign-off's ``equiv`` check proves the final netlist equal to the synthesized
one at every compare point. Its ``rtl`` check, which compares the final netlist
with the RTL itself, proved 19,895 of its 19,996 compare points in the release
run r16. The other 101 rest on 64 random runs of 20,000 cycles each, which
found no difference, and the check's report says so in a note:

* 78 bits of the solver's discrepancy registers
  (``u_kes.g_pe[*].g_body.delta_register``);
* the four bits of the solver groups' ``delta0_copy`` and ``select_copy`` that
  the proof did not reach;
* 19 bits of the Chien search's ``eval_auxiliary`` registers.

The next state of each is a sum of Galois-field products. The RTL writes it as
the XOR of partial products, and the mapper turns that into a different tree of
XOR, XNOR and AND-OR cells, so the proof has to match two unrelated XOR
structures, which the SAT-based engine does not decide within its limits.
``equiv`` has no such gap, because the final netlist keeps the synthesized
structure of this logic. The same holds for the image-freeze ECO, whose ``rtl``
check compares the ECO netlist with the patched RTL and leaves the same kind of
points to the random runs.

Release 1.3 at 800 ps
---------------------

The 1.3 design description gives ``clk`` as 0.8 ns, so sign-off runs the
locked bench, the gate simulations, coverage and mutants at 800 ps. The bench
is 1.1's and is not changed for the new period.

* Bench. On the 1.2 RTL and on the 1.3 RTL at 800 ps, 11 of the 12 runs pass,
  with 316 cycles of latency in every run and ten UIs a cycle. The eye run
  fails on one check of the bench itself: it sweeps ``EYE_FREEZE`` over six
  fixed core-cycle offsets from a burst (-13 to -8), which at 888.9 ps place
  the freeze inside some bursts. At 800 ps the APB write of ``CTRL`` spans more
  core cycles, and in all 18 attempts the freeze takes effect before the first
  UI of the burst or after the last ('0 of 15 entered' or '15 of 15 entered'),
  so 'fell inside a burst' counts 0 and the run fails. The run reports no other
  error, so every image, drop and register check of the freeze passes. The
  item is open in ``signoff/pending``, and the bench stays as it is.
* Equivalence. The chain unit and the eye tile of the 1.3 RTL are proven equal
  to the 1.2 RTL, register by register, with the clock gate as a black box
  (``make fast-equiv``: 467 and 1,129 points). A copy whose held gap count
  stops counting down fails the proof (``make fast-equiv-fails``).
* Clock-gate proofs. ``make fast-proofs`` runs the proofs of the 1.2 gates and
  new proofs of the five gates of 1.0 on the 1.3 RTL, 113 cases in all. The
  solver's gated copy must give the free copy's ``kes_done``, Lambda, evaluator
  and ``L`` in the ``kes_done`` cycle and hold them until the next load; the
  eye's gated copy must give the free copy's outputs and SRAM accesses in every
  cycle. The copies differ only in ``scan_en``, which in these units reaches
  nothing but the gates' test enables. Eighteen wrong-enable copies each fail
  with a trace from reset. These proofs rest on Yices k-induction alone, since
  abc PDR did not converge on them in 15 to 20 minutes; none of their checkers
  holds a sum wider than 17 bits. Their traces fix the syndrome vector (solver)
  and each UI's bin and the read data (eye) to keep each step short. The solver
  proof cannot see the reset term of its enable, since every register behind
  that gate reloads on ``synd_valid``.
* Unit benches. The unit benches of the 1.3 copy pass (``make fast-unit``).
* Routed-ECO sessions. ``make fast-test-eco-route`` checks the 1.3 routed ECO
  (``fast/eco_route.tcl``, ``fast/eco_session.tcl``) in twelve cases. Over
  stand-in sessions (``fast/test_eco_session.tcl``) the driver must run a new
  session after a DRT-1231 stop on the scan-enable pin of a Chien register,
  named as the router names it, give that session the pin, and end when a
  session routes; it must stop on a pin named twice, another error, a session
  that writes no database and a fifth stop. On the 1.0 placed database with a
  stand-in router, the session must destroy the wire of the named pin's net
  before it routes, and stop on a pin whose instance is not in the database, a
  name that is not an instance pin and two pins on one net. With the
  in-session retry of commit ``947b2c3`` ten of the twelve fail. The cases show
  the driver's reading of the router's log and its limits, not that the router
  finds an access point in the next session; that rests on the 1.3 layout.

What the bench does not check
-----------------------------

* No run commits enough hits to set bit 32 of a hit counter, so ``HITS_HI``
  reads 0 throughout and the 48-bit wrap is not reached. The 32-bit wrap of
  ``CODEWORDS`` is not reached either. The counters unit bench covers these at
  the unit level (see below); the top-level wiring of bits 47:32 is not seen.
* ``MISSING_MARKERS`` is not driven to saturation. Every missing marker needs a
  framed codeword of 272 beats and one beat more, so 0xFFFF takes 17,891,055
  cycles (15.9 ms). At the counters run's rate of about 100,000 cycles a second
  that is three minutes of simulation.
* Of the four drop counters of the image queues only ``EYE_DROPS_3`` is
  saturated. A codeword changes at most 75 UIs and a tile drops 55 to 57 of
  them, so each counter needs about 1,190 codewords (324,000 cycles, 3.3 s of
  simulation), and the other three would add 10 s to the run. ``EYE_DROPS_0``
  to ``EYE_DROPS_2`` are checked below saturation only.
* ``STAT_CLEAR`` is written while a frame error and a chain drop arrive in every
  cycle, but its cycle cannot be placed from the ports. A counter that lost the
  event of that cycle would read one less, which the window accepts. No clear
  is aimed at a cycle in which a tile drops entries.
* An APB write to a staging register in the same cycle as the apply copy is not
  aimed at, because its cycle cannot be placed from the ports.
* ``scan_out`` is not checked, since after scan insertion it carries the last
  flop of each chain. ``scan_en`` is held at 0.
* The mutants that survive the three draws change nothing that the ports can
  show in a run, and no bench can catch them:

  - a clock-gate enable held on, which costs only power;
  - the APB front end taking a transfer again while its request is high, which
    captures the same held values;
  - the record buffer's 256x32 macro written in its read cycles as well, since
    the macro model reads the old word first and the word is rewritten before
    it is next read;
  - a register whose value differs only in the cycle after the core reset,
    before any request can arrive, and pipeline flags that flush long before a
    framed beat reaches them;
  - the capture of a hit counter's bits 47:32 moved from reads to writes of
    ``HITS_LO``, since those bits stay 0 (see the first item). The counters
    unit bench fails on this mutant.
* Sign-off's ``gatesim`` and ``coverage`` checks passed on the netlist and RTL of
  run r06 (run r09), with 99.3% of lines and 99.0% of branches covered. The
  counters run has not been simulated on a netlist.
* A clock gate whose enable is held on costs only power, so no bench sees it;
  the enable proofs of release 1.2 see a missing term, not a surplus one.
* The APB unit bench of release 1.1 fails at seeds 7, 15, 17 and 21 of 4 to 30
  on the 1.1 and 1.2 copies, with ``EYE_FREEZE`` reported as changing outside
  the acknowledge's cycle at 2 ns, while the 1.0 bench passes those seeds and
  no clock edge is lost. A copy of the bench that prints the signals at each
  of the first ``clk`` edges (seed 7, Verilator) shows the cause: the random
  start state gives the core reset synchronizer's output 0 and ``EYE_FREEZE``
  1 at the first edge, which resets the register; at the second edge the
  synchronizer's random state has already released the reset, so the check
  runs and sees the reset's own clearing of ``EYE_FREEZE`` as a change without
  an acknowledge. The check does not exclude a change made by the reset in
  the cycle before; the RTL does what the specification says. The bench is
  part of the locked freeze patch and stays as it is; the seeds that ``make
  unit`` runs (1 to 3) pass.

Unit benches
------------

``make unit`` runs the unit benches in ``tests/unit`` one after another, each
on at most four threads, and fails if any bench fails or is missing. CI runs it
beside its other steps. It took about 3.5 minutes from empty build folders with
the machine shared.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bench
     - checks
   * - control
     - lint of the control units, SRAM wrappers against the macro models, the
       synchronizers, the eye tiles and the APB front end with the register
       file, in Icarus and in Verilator with seeds 1 to 3
   * - datapath
     - lint, framing, record buffer, mask tester (also with unknown inputs in
       Icarus) and summary chain, seeds 1 to 3
   * - counters
     - the 48-bit hit counters and ``CODEWORDS`` across their carries and wraps,
       with the mutants below
   * - decoder
     - syndrome unit, both solver forms (``KES_PE`` 46 and 31), Chien search at
       both decode delays, and the three units chained, against vectors from
       the reference model
   * - not run by ``make unit``
     - the decoder's Icarus runs (about 6 minutes a form) and the control fault
       script

The counters bench connects ``fme_apb``, ``fme_regs`` and ``fme_mask``,
deposits each hit counter at 0x0000_FFFF_FFF0 and at 0xFFFF_FFFF_FFF0 and
``CODEWORDS`` at 0xFFFF_FFF0, and commits once a cycle. It places the carry into
bit 32, the 48-bit wrap and the 32-bit wrap at every ``clk`` offset from before
the ``HITS_LO_e`` read's setup to after the ``HITS_HI_e`` read completes, for
every counter and for gaps of 0, 1, 2, 3 and 5 idle ``pclk`` cycles between the
reads. Every pair must return the value counted in the cycle before the core's
acknowledge rises for the low read, and both counters are compared with the
bench's own count in every cycle. Verilator checks about 2,600 pairs a seed;
Icarus runs one gap for each counter and starting value (519 pairs). The time
from a beat to its commit is not given by the specification, so the bench
measures it once and then requires it to stay the same. ``MUTANT=1`` runs the
bench on five mutants of the capture (taken at the high read, a cycle late, a
cycle early, never, on writes to ``HITS_LO_e``) and two that saturate in place
of wrapping, and passes only if every one fails. All seven fail. The bench does
not cover ``COUNTER_CLEAR`` or ``STAT_CLEAR`` during a pair, ``UNCORRECTABLE``
at its wrap, commits weighted as corrected or uncorrectable, or a reset during
a pair.

The decoder benches take their expected values from the reference model, which
holds both solver forms: the 3t+1 RiBM with the Forney value and the 2t+1 array
with the Horiguchi-Koetter value that the RTL builds at ``KES_PE`` = 31. The
model's tests hold the 2t+1 form to the 3t+1 form (``L`` always, Lambda when
``L`` is at most 15) and its error values to Forney's. The project has no second
Reed-Solomon decoder beside the model. Two cross-checks are kept on purpose: the
model holds a plain Berlekamp-Massey solver that its tests compare with the
RiBM, and the tests find one and two errors by exhaustive search to compare
with the decoder. Each decoder bench failed once on a copy of
its vectors with one expected bit flipped.

