Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A second reading of the plan added the cases
marked R. Severity is high where a requirement fails as planned, medium where a
requirement or a sign-off check is at risk, low otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the tile clock enabled only by a non-empty queue, a lone changed UI is
       popped, the clock stops, and its read data and write never arrive. APB
       image reads, the sweep and the synchronous reset of gated registers get no
       clock either.
     - high
     - A tile's enable is the OR of a non-empty queue, a read-modify-write in
       flight, an active sweep, a pending APB read and the core reset. Queues stay
       on the free clock. The solver's enable covers load, iterations and reset.
     - bench: isolated changed UI, image reads and clear with idle queues; gate
       simulation from random starts
   * - DR-2
     - The installed SRAM models OR each write into the word. After 512 beats
       every output beat carries bits of an older one, counts grow wrongly and a
       clear clears nothing.
     - high
     - Own replace-on-write models of the three macros, named for simulation and
       sign-off.
     - bench: run longer than 512 beats, clear over non-zero counts
   * - DR-3
     - A hexagon takes several APB writes, so a codeword start can fall between
       them. Switching at the input's codeword start reaches the codeword that is
       leaving, and commit-time weights belong to the next codeword.
     - medium
     - Staging registers, an apply command and a pending status. The working set
       is loaded at the codeword start seen by the mask tester, and each tally
       bank keeps its own weights.
     - bench: every setting rewritten in mid-codeword, records checked per
       codeword
   * - DR-4
     - A drain read whose write slot is taken by the sweep or an APB read loses
       the update or lands after a clear. A second update to a word in flight
       misses the first.
     - medium
     - Port granted per update with the write slot reserved, forwarding of
       in-flight writes, sweep only with no read-modify-write in flight.
     - bench: back-to-back updates to one word, clear during a drain, image read
       during a drain
   * - DR-5
     - A short ``rst_n`` is missed by the APB side and the core never
       acknowledges. A ``presetn`` pulse during a long image read lets a stale
       acknowledge complete the next write, which is lost.
     - medium
     - ``rst_n`` enters ``pclk`` through its own synchronizer and lasts at least
       four ``pclk`` periods. The core acknowledges no request that fell before it
       was served, and the front end waits for the acknowledge to be low after its
       reset.
     - bench: each reset alone in each cycle of a transfer, at minimum length,
       with an access in the first cycle after release
   * - DR-6
     - A neighbour with a stuck marker sends a record every cycle, so this
       instance and all east of it never insert.
     - medium
     - At most one local insertion in any 34 cycles, upstream priority, a local
       queue with counted drops.
     - bench: ``chain_in_valid`` held at 1, marker stuck at 1
   * - DR-7
     - With all logic but the input stage above the chain band, the upper region
       is near 71% dense and the lower one 9%.
     - medium
     - Solver in the middle column across the band, mask tester and buffer
       registers below the record group, Chien/Forney and syndrome either side of
       the keep-out, eye queues below the eye group.
     - floorplan script reports density by region at placement
   * - DR-8
     - With the platform's clock-wire estimate and small buffers the tree to the
       south corners takes about 420 ps, and the stock builder clocks the SRAMs on
       a tree of their own, 150 ps early.
     - medium
     - Clock wires estimated on M5, strong LVT buffers and ICG cells, SRAM clock
       pins hung on the register tree after it is built.
     - clock script at SS and FF over every sink, SRAM clock pins included
   * - DR-9
     - With ``scan_en`` held at 1 the timer passes no edge through the ICGs, so the
       flow repairs no shift hold behind them.
     - medium
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off modes hold it.
     - sign-off hold in ``shift`` at FF
   * - DR-10
     - The chip's M8 and M9 drop adds to the block's, and such a grid alone read
       1.3 to 2.7%.
     - medium
     - The block's grid is designed for at most 1%. The sign-off limit stays 2%.
     - sign-off ``ir``, with the block's figure against 1%
   * - DR-11
     - The 614 SRAM inputs need 50 ps of hold, about 2,000 to 3,000 buffers that
       are in no budget and add about 150 ps to each SRAM input path at SS.
     - low
     - Budgeted in the channels and in the image write path.
     - hold at FF on SRAM pins in the first routed run
   * - R-1
     - With ``scan_en`` held at 1 in sign-off, the timer passes no edge through
       the ICGs, so the 1,092 scan flops behind the solver and tile gates could go
       untimed in shift and a hold miss there would pass.
     - medium
     - ``scripts/shift_timing.tcl`` times shift on the routed, extracted block
       with ``scan_en`` free at SS and FF with 5% OCV, and fails on any hold miss
       at an SI pin or any scan flop without a clock. It counts the flops that
       have no edge with ``scan_en`` at 1.
     - ``make checks``: 6,394 of 6,394 SI pins timed, worst hold +6.7 ps at FF
       (run r06)
   * - R-2
     - Asynchronously asserted reset outputs reach D-input logic and clock-gate
       enables at different times, so a write can complete as a success across a
       core reset, or a gate can pass a runt pulse.
     - medium
     - Two plain flops follow the cleared stages of each reset synchronizer, and
       only the last drives synchronous resets, APB error logic and gate enables.
     - RTL structure; bench resets in each cycle of a transfer
   * - R-3
     - After the last codeword of a replay the held bus forms a new codeword every
       272 beats, which is decoded, tested and reported.
     - medium
     - A missing due marker is counted and framing stops until the next marker.
     - bench: missing markers with an idle tail
   * - R-4
     - A codeword cut short inside the 34-cycle spacing gets no record, and the
       64-bit record has no field to count it in the next one.
     - medium
     - One record for every framed codeword, queued and released at the spacing.
       Records are never merged, and a full queue counts a drop.
     - bench: framing errors and marker stuck at 1 against the record stream
   * - R-5
     - A commit between the two APB reads of a 48-bit counter makes the pair
       almost 2^32 wrong.
     - medium
     - Reading the low word captures the upper 16 bits in the same cycle, and the
       high word returns the captured value.
     - bench: counter pair read while commits arrive; counters unit bench:
       the carry into bit 32 and both wraps at every cycle around a pair
   * - R-6
     - Judging the root count against the degree of Lambda passes syndromes with
       ``S_0 = 1`` and the rest zero, where ``L = 1`` and ``Lambda = 1``.
     - medium
     - The codeword is uncorrectable if ``L > 15`` or if the number of roots in
       the 544 positions differs from ``L``.
     - model test and bench: the ``S_0``-only pattern

Review of the signed-off block
------------------------------

The signed-off block, its hand-off set and its documents were read again before
release 1.0. The cases are marked S.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The views stage wrote its run-time copies of the cell libraries into the
       views folder that the chip takes, so the hand-off set held kit files.
     - medium
     - The copies and the other intermediate files go to a scratch folder, the
       copies are deleted once the early model is written, and the views folder
       is emptied before each run.
     - release run r16: the views folder holds exactly the twelve files that
       the integration notes list
   * - S-2
     - ``HITS_HI`` reads 0 in every bench run, so the capture of bits 47:32 across
       a carry into bit 32, the 48-bit wrap and the 32-bit wrap of ``CODEWORDS``
       were never seen.
     - medium
     - A unit bench deposits the counters below their carries and wraps and
       places the carry at every cycle around a read pair.
     - counters unit bench in CI; fails on five capture mutants and two wrap
       mutants
   * - S-3
     - The specification still gave the plan's outline (197 x 131 um) and hold
       buffer estimate.
     - low
     - The built outline, cell counts and hold buffers, each with its run.
     - specification, Floorplan and Sizes
   * - S-4
     - The integration notes left the clock skew between neighbouring copies as
       the hop's margin without a figure.
     - medium
     - The skew budget in both directions at SS and FF, from the hop check.
     - integration notes, Abutment and clock skew
   * - S-5
     - The unit benches were run by nothing in CI, and the decoder benches had
       a second Reed-Solomon implementation as their reference.
     - medium
     - ``make unit`` in CI, and the decoder benches' expected values from the
       reference model, which now holds the 2t+1 solver form.
     - CI step ``unit``; model tests of the 2t+1 form
   * - S-6
     - Sign-off's ``rtl`` check notes that 101 of its 19,996 compare points rest
       on 20,000 random cycles and are not proved, and no document said so.
     - low
     - None in the design. The points are Galois-field sums in the solver and
       the Chien search, whose mapped XOR structure the proof cannot match to
       the RTL's. ``equiv`` proves them against the synthesized netlist.
     - verification notes, Equivalence; README status

Review of the image freeze
--------------------------

The plan for release 1.1, the image freeze made as an ECO on the 1.0 database,
was reviewed in the same way before its patch was written. The cases are marked
EF.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EF-1
     - A gate placed by slack one register ahead of the queues lets the
       entries held in that register in after ``EYE_FROZEN`` reads 1, so the
       image changes. Moved away from where the patch puts it, the gate also
       changes that register's next state, and equivalence fails.
     - high
     - The patch fixes the gate at the arrival registers, and slack decides
       only sizes and sites. ``EYE_FROZEN`` also needs every arrival register
       empty.
     - bench ``eye`` run: the freeze written at every offset of a burst, with
       entries in the arrival registers, the queues and a read-modify-write;
       ``equiv`` and ``rtl`` on the ECO netlist, and ``equiv`` failing on a copy
       with one tile's gates inverted (run r17)
   * - EF-2
     - A core reset alone between two polls clears ``EYE_FREEZE`` without an
       error, and the poll never ends. Between two image reads it lets the rest
       of the image take new counts unseen.
     - medium
     - The poll stops when ``CTRL[1]`` reads 0, and software keeps the image
       only if a final ``STATUS`` read still shows ``EYE_FROZEN``.
     - bench ``reset_core`` run: a core reset alone during the poll and
       between two image reads, where the final ``STATUS`` check must fail
   * - EF-3
     - ASAP7 scan flops have only ``QN``, so a chain that takes the new register
       is one longer and every later bit is inverted, against the claim of
       cycle-for-cycle behaviour.
     - low
     - The claim holds in functional mode. The new register is a plain
       flip-flop off the chains, so the chains and the chip's test patterns
       keep their 1.0 length and polarity.
     - scan shift simulation on the ECO netlist with the 1.0 chains (run r17)
   * - EF-4
     - The summary records count every changed UI of their codeword and the
       chain is unchanged, so a bench written from "frozen UIs are counted
       nowhere" fails on the first corrected codeword during a freeze.
     - low
     - Frozen UIs are missing from the image and ``EYE_DROPS_q`` only.
     - bench ``settings`` run: the freeze under sustained traffic, with the
       record, counter and statistics scoreboards running throughout

Review of the power recovery
----------------------------

The plan for release 1.2, the 1.1 function at lower power in replay, was
reviewed before its patch and settings were written. The cases are marked PR.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - A leaf sized for about 25 fF of flip-flops and wire takes an SRAM's
       25 fF clock pin and up to 30 um of wire afterwards. Its edge then
       breaks the clock slew limit, and the record SRAMs, already the latest
       sinks, push skew past 80 ps.
     - high
     - A leaf that takes an SRAM clock pin goes back to the strongest buffer,
       takes the pin and its wire, and is sized again with the pin on it. The
       SRAM's leaf is chosen among three candidates, each tried with its real
       buffer and wire, and a candidate whose edge at the SRAM breaks the
       bound is taken only if all do.
     - the tree stage's log of each candidate; the own clock check
       (insertion, skew at every clock pin) at SS and FF and sign-off's
       ``clocks`` check (slew at every clock pin) on the 1.2 layout; in the
       release run r20 skew 66.9 ps at SS and 62.7 ps at FF over every sink,
       clock slew 50.9 ps, ``clocks`` passed
   * - PR-2
     - Weaker trunk buffers use up the 64 ps of insertion headroom for little
       power.
     - high
     - Only leaf buffers are sized. The port, trunk and gate buffers keep the
       builder's strongest size, and a leaf's delay may grow by at most 10 ps
       over that size's.
     - the clock check at SS and FF, and the tree's power before and after in
       the run record (run r20: insertion 278.8 ps at SS; tree buffers
       6.79 mW in 1.0, 3.09 mW in 1.2)
   * - PR-3
     - A gate over the APB request synchronizer misses a request that rises
       while it is closed, an enable taken from the ``pclk`` request is an
       unlisted crossing into the gate's latch, and a gated reset synchronizer
       never passes a reset that falls while it is closed.
     - high
     - The synchronizers, the handshake registers and the reset synchronizers
       stay on the free-running clock. Every enable is built from registers of
       the core domain, the synchronized request among them, and the
       synchronized reset.
     - SBY proof of each enable (``make power-proofs``); sign-off's
       ``crossings`` check; the locked bench's reset runs on the 1.2 RTL
   * - PR-4
     - A new test-enable port on a gated unit stops the locked unit benches
       that connect units by ``.*`` or by name from compiling.
     - medium
     - The gating patch ties the new ``scan_en`` input to 0 in each unit bench
       that instantiates a gated unit and adds the gate's model to its file
       list. Nothing else in those benches changes.
     - ``make power-unit`` in CI
   * - PR-5
     - The workload run is mostly configuration and read-back, so gating idle
       logic would meet a whole-run target without saving power in replay.
     - medium
     - Power is taken from 700 to 4,200 ns of the workload run, where every
       stage carries traffic, and the target is set there.
     - sign-off ``power`` on the 1.2 layout (40.6 mW in the release run r20),
       and on the 1.0 and 1.1 layouts with the 1.2 limits
       (47.7 mW each) for the comparison

Review of the speed grade
-------------------------

The plan for release 1.3, the 1.2 function at 800 ps in the 1.1 outline and
pins, was reviewed before design work started (SG), and the review of release
1.2 left four cases for it (R-8 to R-11).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - Port budgets scaled with the period let the chip's unchanged port paths
       fail: a ``rec_*`` path that uses 400 ps of the 413 ps that a 360 ps
       budget leaves inside passes sign-off, and the whole path takes 827 ps.
     - high
     - The 1.3 limits keep 400, 400, 445 and 490 ps, which leave 373, 373, 328
       and 283 ps inside the block.
     - sign-off ``slack`` with the locked port budgets on the 1.3 layout;
       the port paths by group in run r21
   * - SG-2
     - The hop passes with the copies' clocks together while the abutment
       skew budget given to the chip no longer holds at 800 ps.
     - high
     - The 1.3 hop check also times the hop with the receiving copy 80 ps
       earlier (setup, SS) and 80 ps later (hold, FF), and the integration
       notes give the 1.3 budget beside 1.2's.
     - ``make fast-checks`` (``check-hop`` with ``HOP_SKEW=80``); its bad case
       in ``make test-checks`` passes together and fails hold with the east
       copy 80 ps later
   * - SG-3
     - A shared SDC rewritten with variables rebuilds 1.0, 1.1 and 1.2
       differently, and no run shows that 1.2 still rebuilds.
     - high
     - 1.3 has its own SDC files in ``constraints/fast`` and its own design
       description from its patch; the flow takes them as make settings whose
       defaults are the released files. The 1.3 LEF is compared with the 1.1
       LEF.
     - the release run's byte comparison of 1.0 and 1.1, its list of the
       earlier builds' input files, and the LEF comparison
   * - R-8
     - The worst data slew at FF is 319.7 ps against 320 ps, although the
       routed ECO repairs slew with a 10% margin.
     - medium
     - Found: the routed ECO's ``repair_design`` runs after
       ``global_route -start_incremental`` and judges each net on the global
       route's wire estimate, not on the extraction it reads. The worst net
       of 1.2 (a ``BUFx10`` placement buffer driving 39 ``NOR2x1`` inputs)
       reads 281.5 ps there, under the 288 ps that the margin allows, and
       319.6 ps with the routed parasitics (112.5 ps on the placement
       estimate). Its FF figure exceeds SS because the FF library's input
       pins load the net by up to 42 fF against 36 fF.
     - probe of the 1.2 layout in run r21; sign-off ``electrical`` on the 1.3
       layout
   * - R-9
     - Skew rose from 55.7 ps (1.1) to 66.9 ps at SS and hold buffers from
       3,717 to 3,925, from gated banks away from the tree's mean.
     - medium
     - Recorded for 1.3 with the tree's spread by group; the tree keeps 1.2's
       settings in the first 1.3 layout.
     - own clock check and hold-buffer count on the 1.3 layout (run r21)
   * - R-10
     - The five clock gates of 1.0 (the solver's and the four read-modify-write
       gates) have no enable proof.
     - medium
     - Each is proven on the 1.3 RTL, gated against a free-running copy that
       differs only in the gates' test enable: the solver's results in the
       ``kes_done`` cycle and after it, and every eye output and SRAM access in
       every cycle. Eighteen wrong-enable copies (late, early, one extra
       iteration, stopped on a read, a sweep or a write, the wrong tile, a
       term dropped) each fail with a trace from reset.
     - ``make fast-proofs``, 113 of 113 cases with the 1.2 gates' cases
   * - R-11
     - The README picture shows the M2 to M5 wires over the whole block, so
       the floorplan cannot be read at its size.
     - low
     - A picture with cells coloured by unit, the SRAMs, the keep-outs and the
       pins, and no wires (``scripts/unit_picture.tcl``); the routed picture
       stays in the run record.
     - ``runs/r21_units.png``
