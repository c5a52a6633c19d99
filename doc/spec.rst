Amorgos-FME specification
=========================

Amorgos-FME is the mask-test engine of an oscilloscope analysis ASIC. It takes a
replayed stream of PAM4 unit intervals (UIs), decodes each RS(544,514) codeword,
corrects the decisions, tests every UI against three hexagon masks on the folded
eye and counts the hits with weights that depend on the decoder's outcome. UIs
that the decoder changed are added to a 64 x 64 error image. The block is hardened
once on ASAP7 as the flat level ``amorgos_fme`` and arrayed eight times on the
chip, two instances per input channel, so it closes at 1.125 GHz at the SS corner
with its ports timed for abutment.

The ports and registers are given in the interface description (Amorgos-FME
interface). This document gives the behaviour, the sizes and the budgets.

Data flow
---------

One beat arrives on the south edge in every cycle. The input has no valid bit.

.. code-block:: text

   rec_* -> fme_frame -+-> fme_record (SRAM delay line, 311 cycles) --+
                       |                                              +-> fme_mask -> out_*
                       +-> fme_syndrome -> fme_kes -> fme_chien ------+      |
                                                                            +-> fme_eye (4 tiles)
                                                                            +-> fme_chain -> chain_out_*
   apb_* <-> fme_apb (pclk) <-> fme_regs (clk) <-> settings, counters, eye reads

The decoder works on a codeword while its beats wait in the record buffer. The
corrected beats leave cut through, each exactly 316 cycles after it arrived, and
the decoder's verdict follows on the codeword's last beat.

Beat and symbol format
----------------------

A beat carries ten UIs. UI ``i`` (0 to 9) has a 2-bit Gray-coded PAM4 decision in
``rec_decision[2i+1:2i]``, a 6-bit phase bin in ``rec_phase[6i+5:6i]`` and a
6-bit voltage bin in ``rec_voltage[6i+5:6i]``. ``rec_cw_start`` marks the first
beat of a codeword.

Five UIs form one 10-bit symbol. Symbol 0 of a beat is ``rec_decision[9:0]``
(UIs 0 to 4) and symbol 1 is ``rec_decision[19:10]`` (UIs 5 to 9). The decision
bits are used as they arrive, so UI ``5s+u`` supplies bits ``2u+1:2u`` of symbol
``s``. The code works on these bits, and the Gray code only matters for the PAM4
level, which the block does not use.

A codeword is 544 symbols, ``c(x) = sum c_i x^i`` for ``i`` from 0 to 543,
sent from ``c_543`` down. Beat ``k`` of a codeword (0 to 271) carries position
``543-2k`` as symbol 0 and ``542-2k`` as symbol 1, so a codeword spans 272 beats.

Framing
-------

The framer keeps a beat index within the current codeword and looks one beat
ahead, so every beat leaves it with its flags complete.

* While unframed, a marked beat starts a codeword if ``CTRL.ENABLE`` is 1.
  Otherwise the beat stays unframed.
* A codeword in progress continues whatever ``CTRL.ENABLE`` does. Disabling the
  block therefore takes effect at the next codeword boundary.
* At the due position (the beat after index 271) a marked beat starts the next
  codeword when ``CTRL.ENABLE`` is 1, and leaves the framer unframed when it is 0.
* A due marker that is missing is counted in ``MISSING_MARKERS`` while
  ``CTRL.ENABLE`` is 1, and framing stops. The following beats are unframed until
  the next marked beat. This keeps the idle beats after a replay ends out of
  every count.
* A marker at any other position of a codeword is a framing error, counted in
  ``FRAME_ERRORS``. The interrupted codeword ends on the beat before the marker.
  It is not decoded, it leaves uncorrected, and its last beat carries
  ``out_frame_error`` and ``out_uncorrectable``. The marked beat starts a new
  codeword if ``CTRL.ENABLE`` is 1, else framing stops.

A marker stuck at 1 therefore makes a one-beat codeword with a framing error on
every beat.

Each beat leaves the framer with four flags, which travel with it through the
record buffer: ``framed`` (it belongs to a codeword), ``cw_start``, ``cw_end``
and ``frame_error`` (set with ``cw_end`` on the last beat of an interrupted
codeword).

Decoding
--------

The code is RS(544,514) over GF(2^10) with the field polynomial
x^10 + x^3 + 1 (the KP4 code of IEEE 802.3, clause 91), primitive element
``alpha = x`` and t = 15. The generator is ``g(x) = prod (x - alpha^j)`` for
``j`` from 0 to 29, so the syndromes are ``S_j = r(alpha^j)``.

* The syndrome unit accumulates two symbols a cycle in Horner form and hands the
  30 syndromes on after the 272nd beat. An interrupted codeword's syndromes are
  dropped.
* The key-equation solver is an inversionless Berlekamp-Massey array with
  ``KES_PE`` = 31 processing elements (2t+1), one iteration a cycle, 30
  iterations. Each element computes ``delta_i <- gamma delta_(i+1) + delta_0
  theta_i`` as in the reformulated algorithm (RiBM), so the next discrepancy
  comes from element 0 and the update select is registered one iteration ahead.
  It keeps the error locator ``Lambda`` and the auxiliary polynomial ``B``, and
  the register length ``L``, which it keeps in its counter ``k``. The
  46-element form (3t+1), which gives the modified evaluator directly, stays
  selectable by the parameter.
* The Chien search evaluates ``Lambda`` and ``B`` at two positions a cycle, 543
  and 542 first, in step with the beats that leave. The error value of a root
  ``X`` is the Horiguchi-Koetter form
  ``e = gamma Lambda_0 / (B^(X) Lambda_odd(X^-1))``, with
  ``B^(X) = sum B_i X^(29-i)``, ``Lambda_odd`` the odd part of ``Lambda`` and
  ``gamma`` the final partner value. It equals Forney's
  ``X Omega(X^-1) / Lambda'(X^-1)`` (first consecutive root 0) at every root,
  because ``Lambda Omega_B + x B Omega = gamma Lambda_0 x^30`` holds for any
  result of the recursion.

The outcome of a decoded codeword is decided by ``L``:

* All syndromes zero: the codeword is clean, and nothing is changed.
* ``L > 15``: the codeword is uncorrectable, known before its first beat leaves.
  None of its symbols is changed.
* Otherwise each root's symbol is XORed with its error value as the beat leaves.
  Where the denominator is zero (a repeated root), the error value is 0 and the
  symbol is left. Such a codeword has fewer distinct roots than ``L`` and is
  uncorrectable.
  When the search has passed position 0, the codeword is uncorrectable if the
  number of roots among positions 0 to 543 differs from ``L``. Its symbols have
  then been changed already, and ``out_uncorrectable`` on the last beat tells the
  downstream decoder to discard it.

Checking the root count against ``L`` rather than the degree of ``Lambda``
matters. Syndromes with ``S_0 = 1`` and all others zero end with ``L = 1`` and
``Lambda = 1``, which has no root, and the codeword must be flagged.

A symbol is corrected when its error value is non-zero. An interrupted codeword
is never decoded.

Latency
-------

Every beat leaves exactly 316 cycles after it arrived, framed or not: a beat
sampled from ``rec_*`` at rising edge ``n`` drives ``out_*`` from rising edge
``n + 316``. The limit is 320. The stages below fix the value, counting edges
from the one that samples beat 0.

.. list-table::
   :header-rows: 1

   * - stage
     - registers or cycles
     - beat 0
   * - input register, framer look-ahead register
     - 2 registers
     - at the framer's outputs after edge 1
   * - record buffer and decoder (``DECODE_DELAY``)
     - 311 cycles
     - at the mask tester after edge 312
   * - correction, mask test, classing, output register
     - 4 registers
     - on ``out_*`` from edge 316

Within the 311 cycles the decoder needs 271 cycles for the rest of the codeword
to arrive, two for the syndrome hand-off, 31 for the solver's load and 30
iterations, and about seven for the Chien and Forney pipeline. The record buffer
is a delay line of the same 311 cycles, so the error values of beat ``k`` meet
beat ``k`` at the mask tester. Decoded codewords start at least 272 cycles apart,
so the solver's result is held until the search loads it, and a search always
ends before the next one starts.

For the first 316 cycles after the core reset ends every ``out_*`` port is 0,
because the record buffer holds nothing from before the reset.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - beat
     - ``out_valid``
     - ``out_decision``
     - ``out_sym_corrected``
     - flags on the last beat
   * - unframed
     - 0
     - as received
     - 0
     - none
   * - decoded codeword
     - 1
     - corrected
     - symbol's error value non-zero
     - ``out_uncorrectable`` by the rule above
   * - interrupted codeword
     - 1
     - as received
     - 0
     - ``out_frame_error`` and ``out_uncorrectable``

``out_cw_start`` and ``out_cw_end`` mark the first and last beats of every
framed codeword. ``out_uncorrectable`` and ``out_frame_error`` are 0 on every
other beat.

Mask test
---------

Every UI of a framed beat is tested against three hexagons, one for each eye
``e`` of the PAM4 diagram, when the beat leaves. Eye ``e`` has a centre
``(Pc_e, Vc_e)`` and a shape ``(W_e, H_e, S_e)`` in bins. The eye is folded about
its centre:

.. code-block:: text

   dx  = |phase - Pc_e|                      (0 to 63)
   dy  = |voltage - Vc_e|                    (0 to 63)
   hit = (dy < H_e) and (dx + floor(dy * S_e / 8) < W_e)

The hexagon is ``2 W_e`` wide at the centre line, ``2 H_e`` tall, and its sides
slope by ``S_e / 8`` bins of phase per bin of voltage. Zero width or height
gives no hit, which is the reset state.

Each UI is classed by the decoder's outcome:

* every UI of an uncorrectable codeword (early, late or interrupted) is in the
  uncorrectable class;
* otherwise a UI whose symbol was corrected is in the corrected-symbol class;
* every other UI is in the clean class. A clean codeword has only these.

The late verdict is known only on the last beat, so the tester keeps two tallies
for each eye over the codeword, ``T_clean`` (hits in symbols not corrected) and
``T_corrected`` (hits in corrected symbols). When the last beat leaves, the
codeword is committed:

.. code-block:: text

   uncorrectable:  count_e += W_uncorrectable * (T_clean + T_corrected)
   otherwise:      count_e += W_clean * T_clean + W_corrected * T_corrected

The counter takes the increment at the third ``clk`` edge after the last beat
first drives ``out_cw_end``.
``count_e`` is a 48-bit counter that wraps. The weights are 4 bits each. Commits
are pipelined at one a cycle, since a marker stuck at 1 ends a codeword in
every cycle. ``COMMAND.COUNTER_CLEAR`` and a commit in the same cycle leave the
counter equal to that commit's increment.

Settings and the apply point
----------------------------

Hexagons, eye centres and weights are written into staging registers at any time.
Writing 1 to ``COMMAND.APPLY`` sets ``STATUS.APPLY_PENDING``. At the next
codeword start seen by the mask tester (the edge that moves the codeword's first
beat into its first stage, three edges before that beat drives ``out_cw_start``)
the staging registers are copied into the working set, the codeword is tested
with the new set, and ``STATUS.APPLY_PENDING`` clears. The copy takes the staging values as they were before that edge. Each
codeword's tally bank keeps the weights of its first beat, so its commit uses
them even when the next codeword has applied another set. A setting rewritten in
mid-codeword therefore never reaches a codeword in part.

Eye image
---------

The image holds a 16-bit saturating count for each of the 64 x 64 (phase,
voltage) bins, of the UIs whose output decision differs from their input
decision. Updates are issued as the beats leave, so a codeword flagged at the end
of its search has already been counted.

The image is split by phase into four tiles, tile ``q`` holding phase bins
``16q`` to ``16q+15`` in one 256 x 64 SRAM. A word holds the counts of four
adjacent voltage bins, so the word address is ``{phase[3:0], voltage[5:2]}`` and
``voltage[1:0]`` selects the 16-bit count within it.

* Queue. Each tile has a queue of 16 entries that takes up to ten entries a cycle
  (every changed UI of the beat in its quarter, lowest UI first). Entries that do
  not fit are dropped and counted in ``EYE_DROPS_q``.
* Update. An update reads the word, adds one to the count (unless it is 0xFFFF)
  and writes the whole word back two cycles later. The macros have no write mask.
  A tile starts at most one update every two cycles, since the port is single.
* Port grant. The port is granted per update: a read reserves its write slot two
  cycles later. A second update to a word whose write is still in flight takes
  the forwarded value instead of the SRAM's.
* APB read. A pending APB read of the image takes the next free read slot ahead
  of the drain, and its data are returned without change.
* Clear sweep. ``COMMAND.EYE_CLEAR`` starts a sweep that writes zero to every word
  of every tile, one word a cycle, 256 cycles. It starts only when no
  read-modify-write is in flight in any tile, and holds the ports until it ends.
  ``STATUS.EYE_CLEAR_BUSY`` is 1 from the command until the sweep ends. Queues
  keep taking entries during the sweep, and those entries drain into the cleared
  image. An APB read of the image waits for the sweep to end. The core reset
  starts a sweep when it ends, so the image is zero after every reset.

A beat can change up to ten UIs of one quarter. Sixteen entries hold such a
beat with room to spare, and the worst correctable case (15 symbols, 75 UIs per
codeword) drains at 0.28 updates a cycle against 0.5. Only bursts of corrected
symbols in consecutive beats of one quarter drop entries, and every such drop is
counted.

Image freeze
------------

Release 1.1 adds ``CTRL.EYE_FREEZE`` and ``STATUS.EYE_FROZEN``, so that software
can read one consistent image while traffic continues. Reading the 2,048 words
takes about 2,048 transfers of some 25 ns, over 50,000 ``clk`` cycles or about
190 codewords, so without the freeze the words come from different times.

* Gate. The freeze gates each tile's arrival register, the register between
  the ranking of a beat's changed UIs and the queue insert. While
  ``EYE_FREEZE`` is 1 that register stays empty, so a changed UI is neither
  queued nor dropped, and ``EYE_DROPS_q`` does not move. Whatever has passed
  the gate (the arrival register, the queue, a read-modify-write) still
  reaches the image.
* Frozen. ``EYE_FROZEN`` is the freeze with every tile empty: no arrival
  entry, an empty queue, no read-modify-write in flight, and no sweep pending or
  running. A queue drains 16 entries in about 32 cycles, so it follows the
  freeze within some 40 cycles.
* Everything else. The gate sits on the queue branch only. The hit counters,
  the statistics, ``out_*`` and the summary records, which count every changed
  UI of their codeword, behave as in release 1.0.

The interface description gives the exact cycles and the software sequence.

Summary chain
-------------

Each framed codeword, complete or interrupted, gives one 64-bit record when its
last beat leaves:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - instance number (``CTRL.INSTANCE``)
   * - 60:49
     - codeword sequence number, counting framed codewords from 0 after reset, modulo 4096
   * - 48:45
     - corrected symbols (0 to 15)
   * - 44
     - uncorrectable
   * - 43
     - framing error
   * - 42:36
     - changed UIs (0 to 75)
   * - 35:24
     - hits on eye 2 (unweighted, all classes)
   * - 23:12
     - hits on eye 1
   * - 11:0
     - hits on eye 0

Records wait in a local queue of four. A record enters the local queue at the
``clk`` edge after its last beat first drives ``out_*``, and can drive
``chain_out_*`` from the edge after that. A record that finds the queue full is
dropped and counted in ``CHAIN_DROPS``, so the gap in sequence numbers shows it.
Records are never merged.

The chain register takes the upstream record whenever ``chain_in_valid`` is 1.
Otherwise it takes the head of the local queue, provided that this instance has
inserted no record in the previous 33 cycles, so an instance inserts at most one
record in any 34 cycles (272 cycles over eight instances). With every instance
doing the same the chain is at most 8/34 busy, and a local record waits at most
about seven cycles in normal use. A neighbour that holds ``chain_in_valid`` at 1
passes through unchanged, and the local records then wait and drop. The register
drives ``chain_out_valid`` and ``chain_out_data`` directly, with data 0 when
valid is 0.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - used by
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - everything but the APB front end
   * - ``pclk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - ``fme_apb``

In the scan-shift mode both clocks run at 100 MHz with ``scan_en`` at 1.

The only crossing is the APB handshake. The front end captures a transfer's
address, data and direction and raises a request level. The core side samples
the request through a two-stage synchronizer, performs the access and raises an
acknowledge level with the read data and error held beside it. The front end
samples the acknowledge through its own synchronizer, completes the transfer and
drops the request, and the core drops the acknowledge when it sees the request
low. Held values are stable whenever they are sampled.

Each reset is asserted asynchronously and released through ``fme_reset_sync``
in its own domain. The synchronizer has two asynchronously cleared stages
followed by two plain stages, and only the last stage drives synchronous resets,
the APB error logic and clock-gate enables. A reset edge close to a clock edge
therefore reaches every load in the same cycle. ``rst_n`` also enters the
``pclk`` domain through its own synchronizer, so the front end sees even a short
core reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 20 ns (four ``pclk`` periods, 23 ``clk`` cycles)
     - all ``clk`` state, the image by a sweep after release
   * - ``presetn``
     - 10 ns (two ``pclk`` periods)
     - the APB front end

The ``rst_n`` length lets the ``pclk`` synchronizer see the reset at the
slowest clock and covers the four-stage synchronizer on ``clk``. The core
pipeline needs one cycle of synchronous reset, since every control register has
one and data without a valid flag is not reset.

A reset of one domain alone:

* ``rst_n`` alone: all core state is cleared, settings return to their reset
  values and the image is swept after release. While the front end sees the core
  in reset it completes every transfer at once with ``apb_slverr`` = 1 and
  ``apb_rdata`` = 0, including a transfer that was waiting for an acknowledge.
  After release the core ignores the request until it has seen it low.
* ``presetn`` alone: the front end drops the request. The core raises no
  acknowledge for a request that fell before it was served. A write that the core
  had already performed stays done. An image read that the reset cut is still
  finished by the core, without an acknowledge, before it serves the next
  request, which can therefore wait for the rest of a sweep. After release the
  front end waits for the acknowledge to be low before its first request, so a
  stale acknowledge never completes a new transfer.

No port accepts a transfer while the logic behind it is in reset:
``apb_ready`` is 0 while ``presetn`` is in effect, and beats are unframed while
the core is in reset.

Clock gating
------------

Clock gates (``fme_clock_gate`` around an ICG cell, test enable from
``scan_en``) stop the solver between codewords and each eye tile while it is
idle. A tile's enable is the OR of a non-empty queue, a read-modify-write in
flight, an active sweep, a pending APB read and the core reset. The solver's
enable covers its load, its iterations and the core reset. The queues stay on the
free-running clock.

In release 1.2 nine more gates stop banks that hold their value in most
cycles of replay (see Release 1.2, power recovery).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_record_a``, ``u_record_b``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - record buffer
   * - ``u_record_c``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - record buffer
   * - ``u_eye0`` to ``u_eye3``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - eye tile ``q``

The record buffer stores a pair of beats in one 288-bit word, each beat as its
140 data bits and four flags. It writes a pair in even cycles and reads a pair in
odd cycles, so both sides run at one beat a cycle, and a beat stays about 156 of
the 256 words. Every SRAM output is registered before use. The macros' Liberty
views are typical only, with a read time of 218 ps before the 10% derate, and
figures that rest on them are estimates.

The installed behavioural models of these macros OR a write into the stored word.
The project has its own model of each macro, with the same ports, in which a write
replaces the word, and simulation and sign-off use it.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``amorgos_fme``
     - top: reset synchronizers, units, scan ports (``scan_out`` tied low in the RTL)
   * - ``fme_frame``
     - input registers, framing, look-ahead flags, framing counters' events
   * - ``fme_syndrome``
     - 30 syndromes, two symbols a cycle
   * - ``fme_kes``
     - inversionless Berlekamp-Massey array, ``KES_PE`` elements, gated clock
   * - ``fme_chien``
     - Chien search and Forney, two positions a cycle, verdict
   * - ``fme_record``
     - beat pairing, three SRAM wrappers, 311-cycle delay
   * - ``fme_mask``
     - correction, output register, 30 hexagon tests a cycle, tallies, counters, record build
   * - ``fme_eye``
     - four queues with drop events, read-modify-write, sweep, APB read
   * - ``fme_chain``
     - local record queue, insertion spacing, chain register
   * - ``fme_apb``
     - APB front end on ``pclk``
   * - ``fme_regs``
     - handshake core side, registers, statistics counters, read multiplexer
   * - ``fme_sram_256x128``, ``fme_sram_256x64``, ``fme_sram_256x32``
     - SRAM wrappers
   * - ``fme_clock_gate``, ``fme_sync``, ``fme_reset_sync``
     - clock gate, two-stage synchronizer, reset synchronizer

The internal interfaces between the units are listed in the interface
description.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, sized for 52%
utilization of the core by cells and macros at synthesis. The plan's estimate of
7,500 um2 of cells gave about 197 x 131 um. The synthesized netlist of the frozen
RTL has 8,201 um2 of cells and 5,969 um2 of SRAM, and the flow derives the outline
from it: 204.768 x 136.620 um (27,975 um2), with 51.1% starting utilization once
the row count is rounded (release run r16). This outline is the specification's
die-area limit.

.. code-block:: text

    north: out_, apb_, clocks, resets, scan (between the SRAM groups)
    +----------------------------------------------------------------------+
    | REC A |ch| REC B |REC C| APB, registers, output regs |EYE0|ch |EYE2 |
    |  MY   |  |  R0   | MY  |                             |EYE1|   |EYE3 |
    |       |  |       |     |  solver array, compact      | MY |   | R0  |
    +-------+--+-------+-----+                             +----+---+-----+
    | write staging, read registers   solver              eye queues      |
    |= chain_in_ ============ chain band, no macros ============ chain_out_ =|
    | mask tester   Chien/Forney  [keep-out]  syndrome     input registers  |
    +----------------------------------------------------------------------+
    south: rec_ pins in two groups, either side of the keep-out

* Every SRAM stands flush with the north edge, so no macro crosses the lower
  45 um. The record SRAMs face each other across a shared pin channel, and the
  eye tiles form two stacks that face each other the same way. Channels are at
  least 15 um, sized from the pin count, the SRAM hold buffers and global route.
* The solver takes the middle column between the SRAM groups and reaches down
  across the band. Write staging, read registers and the mask tester sit below the
  record group, Chien/Forney and the syndrome unit either side of the keep-out,
  and the eye queues below the eye group, which keeps the density near 40 to 50%
  in every region.
* The monitor keep-out is the box from ``W/2-5`` to ``W/2+5`` in x and 25 to 35 um
  in y. It has a placement blockage and routing blockages on M1 to M4, and the
  grid's rails and straps on those layers stop at its edge. The hand-off
  abstract leaves it open on M1 to M4 and obstructs it above only where the
  block has shapes.
* The chain runs straight across the band between the keep-out and the SRAMs.
  West and east pins share offsets and layer, so abutted instances connect without
  routing. ``rec_`` pins sit on the south edge in two groups clear of the
  keep-out's shadow. North pins sit between the SRAM groups.
* Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5 and M6,
  and M7 straps that are the block's supply pins, under the chip's M8 and M9. A
  macro grid on M5 reaches each SRAM's M4 supply pins. The block's grid is designed
  for at most 1% static drop, half of the 2% limit, since the chip's M8 and M9
  drop adds to it.

Clock tree
----------

The clock pin sits at the north centre. The tree is built with clock wires
estimated on M5, strong LVT buffers and strong ICG cells. The SRAM clock pins are
taken off the net before the tree is built and hung on the register tree
afterwards, because the stock builder puts macros on a tree of their own and
clocks them early. The target is an insertion delay near 250 ps at SS, against the
limit of 350 ps, and skew within 80 ps over every sink, SRAM clock pins included.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - left inside the block
   * - ``rec_*`` in
     - 400 ps
     - 462 ps to the first register (889 - 400 - 27)
   * - ``out_*`` out
     - 400 ps
     - 462 ps from the last register
   * - ``chain_in_*`` in
     - 445 ps
     - 417 ps
   * - ``chain_out_*`` out
     - 490 ps
     - 372 ps
   * - ``apb_*``
     - 2.0 ns on ``pclk``
     - 2.97 ns

Abutted, the chain hop is the sending instance's clock-to-output plus the
receiving instance's input path. With about 370 ps in the sender and 390 ps in the
receiver the hop uses about 760 ps of the 862 ps left after uncertainty, which
leaves about 100 ps between instances.

Sizes
-----

``KES_PE`` sets the size, and is chosen within 31 to 46 to come nearest the
planned 53,000 cells. The first full synthesis at 46 elements gave 63,567 cells
without buffers (70,299 with them), of which the solver took about 24,000. At 31
elements the solver takes about 16,000 and the Chien search about 2,000 more,
since it evaluates the 29 terms of ``B`` in place of the 15 of the evaluator. 31
comes nearest, and throughput is the same. The mask tester (about 14,900 cells,
mostly the 30 hexagon tests a cycle) and the image queues (about 11,300) are
larger than the first estimates, so the synthesized netlist has 58,267 cells
without buffers and 64,170 with them (run r03) against the planned 53,000, which
stays the target. Nothing was added to reach a size or removed to meet one.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - run
   * - synthesis, without and with buffers
     - 58,267 and 64,170
     - r03
   * - detailed placement, scan flops and repair buffers, without taps
     - 61,760
     - r16
   * - hold buffers of the clock-tree stage, the routing stage and the ECO
     - 2,638, 1,073 and 6 (3,717)
     - r16
   * - final layout, without taps and fillers
     - 66,325
     - r16

RTL freeze
----------

The RTL is frozen at commit ``0cecfd9`` (``KES_PE`` = 31), the RTL of the first
routed block, on which the whole sign-off run passed. A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded with
it.

Release 1.1 as an ECO
---------------------

Chip integration works from the 1.0 abstract and views, so the freeze is made as
a functional ECO on the 1.0 routed database, which keeps its pins, outline,
grid, clock tree and placement.

* Sources. The 1.0 RTL and every 1.0 script stay as they are, and ``make``
  still rebuilds the 1.0 database. The RTL, testbench and unit-bench changes are
  one patch (``eco/image_freeze.patch``), which ``make eco-src`` applies to a copy
  in ``build/eco/src``. The copy is synthesized with the 1.0 settings as the
  equivalence reference, and its bench, coverage and mutants are the ECO's.
* Netlist change. The ECO script (``eco/image_freeze.tcl``) reads the rebuilt
  1.0 database with sign-off's own extraction of it and adds the cells by hand.
  They are one register for ``EYE_FREEZE`` with its next-state logic, an AND
  gate in front of each of the 56 arrival-register inputs (10 valid bits and 4
  count bits in each tile) with one buffer of ``!EYE_FREEZE`` per tile, the
  empty test of each tile, and one term each in the read data of ``CTRL[1]`` and
  ``STATUS[3]``. The decode of ``CTRL`` and the reset are taken from the nets
  that already drive the ``ENABLE`` register.
* Place and route. Each new cell starts at the mean place of the cells it
  connects and is legalized into free sites with every start cell locked. The
  nets whose pins changed lose their wires and are routed again incrementally.
  Fill, GDS and the hand-off views then follow with the 1.0 scripts.
* Register. The ``EYE_FREEZE`` register is a plain flip-flop on a leaf of the
  existing clock tree (the leaf of ``ENABLE``), off the scan chains, so that
  the chains keep their 1.0 length and polarity and the chip's test patterns
  stay valid. It is the only register that scan does not reach.
* Sign-off. The ECO has its own configuration (``signoff/amorgos_fme_eco.toml``)
  with the same locked limits, a ``[frozen]`` table whose start is the 1.0
  database, and its own goals.

Release 1.2, power recovery
---------------------------

Release 1.2 is the 1.1 function, cycle for cycle at every port and register
read, at lower power in replay: sign-off's power at most 44.0 mW from 700 to
4,200 ns of the workload run at TT, where every stage carries traffic. It is a
new implementation from synthesis inside the 1.1 outline and pins.

* Sources. The 1.1 sources (the 1.0 sources with the freeze patch) take a
  second patch, ``power/clock_gating.patch``, which ``make power-src`` applies
  in ``build/power/src``. Besides the gates it ties the new test enable to 0 in
  the unit benches that instantiate a gated unit.
* Gates. Each is an ``fme_clock_gate`` with its test enable from ``scan_en``,
  and each enable is built from core-domain registers and the synchronized
  reset only:

  .. list-table::
     :header-rows: 1
     :widths: 22 40 38

     * - gate
       - registers behind it
       - enable
     * - ``u_queue_gate`` in each tile
       - arrival registers and ranks, queue entries, free flags, head, tail,
         count, drop register and drop counter (252 a tile)
       - core reset, a UI of this quarter on the way in, an arrival register
         in use, a non-empty queue, a pending drop, ``STAT_CLEAR``
     * - ``u_entry_gate`` in the eye
       - the UI entries and the read port's output registers (133)
       - core reset, an update, a word returned, the read done
     * - ``u_queue_gate`` in the chain
       - the four-record local queue (256)
       - a record taken into the queue
     * - ``u_syndrome_gate``
       - the syndrome outputs (300)
       - the hand-off at a codeword's end
     * - ``u_commit_gate`` in the mask
       - working settings, codeword weights, commit bank, record, operands and
         weights, hit counters (493)
       - core reset, the apply point, a codeword's first beat and last beat,
         a commit, a record, ``COUNTER_CLEAR``, an increment
     * - ``u_file_gate`` in the register file
       - settings, ``EYE_FREEZE``, counters, captured high halves, image read
         index, response (307)
       - core reset, a transfer starting, an image word returned,
         ``STAT_CLEAR``, any counted event

  A tile's ranks now load only with a UI of their quarter, since a rank is
  read only beside its valid bit. The synchronizers, the handshake registers
  and the reset synchronizers stay on the free-running clock.
* Chain register. ``chain_in_valid`` arrives late and selects all 64 data bits,
  and in 1.0 and 1.1 the synchronous reset followed the selecting multiplexer
  on that path. The RTL now masks both inputs with the reset ahead of the
  multiplexer, but synthesis factors the reset out again, so the routed path
  still runs through a 65-load buffer, an ``AO22`` and an ``AND2``. Its slack at
  SS is +38.5 ps on the first routed 1.2 layout (own timing with sign-off's
  parasitics, run r19) against +16.2 ps in 1.1's sign-off report, from one
  buffer level fewer on the select. (The worst setup path of 1.1 was not this
  one but a tile's queue head into its read-modify-write, at +13.4 ps; in 1.2
  the same kind of path was again the worst on the first route, at +15.1 ps;
  sign-off's worst setup slack in the release run r20 is +15.6 ps.) What remains of the cause is that the chain registers are
  clocked about 45 ps before the mean arrival that the port budget counts
  from.
* Clock tree. Settings select 1.2's choices in the 1.0 scripts, and their
  defaults rebuild 1.0 byte for byte. Leaf buffers are sized for their load:
  each starts at the smallest size and takes the next until its edge at SS is
  within 45 ps at its clock pins and its delay within 10 ps of the strongest
  size's, with the wires estimated again after each round. Port, trunk and gate
  buffers keep the strongest size. A leaf that takes an SRAM clock pin is sized
  again with the pin and wire on it, and the SRAM's leaf is chosen among
  candidates, each timed with its real buffer, by the mean arrival of the
  registers that launch the SRAM's inputs. The gates are placed up the tree as
  in 1.0, with a smaller cost for a tap that already feeds a gate and a longer
  reach, and are placed a second time once the gate buffers load their taps.
* Routed ECO. With 1.2's settings the routed ECO also repairs slew and
  capacitance with a 10% margin, since the stages before routing judge them on
  estimated wires, and buffers at its pin (a ``BUFx6f`` 2 um inside the edge)
  each input whose nearest cell lies over 25 um from the pin, so that no port
  shows the chip a long wire that its timing model lumps at the pin. In the
  release it buffered ``chain_in_valid`` (91 um) and ``rec_phase[20]`` (39 um).
* Floorplan. The outline and the signal pins are read from the 1.1 routed
  database (``power/start_floorplan.tcl``), so that the abstract is 1.1's but
  for the obstructions over the monitor keep-out, which follow 1.2's own wires;
  the SRAMs, keep-out and grid follow from the outline by the 1.0 scripts.
* Sign-off. ``signoff/amorgos_fme_power.toml`` takes the locked 1.2 limits and
  a ``[frozen]`` table whose start is the 1.1 routed database, keeping ports,
  pins, pin order and outline.

Release 1.3, 1.25 GHz speed grade
---------------------------------

Release 1.3 is the block of the faster part: the 1.2 function, cycle for
cycle, at a core clock of 800 ps (1.25 GHz, ten UIs a cycle, 12.5 GBd in
replay), inside the 1.1 outline and pins, so that the chip's floorplan takes
either part. Latency (316 cycles), throughput and every cycle of the interface
description are 1.2's, and the solver keeps one iteration a cycle. Release 1.2
stays the 1.125 GHz part.

* Constraints. ``constraints/fast`` holds the 1.3 functional and flow SDC. The
  chip's part of each port path keeps its length, so the port delays are
  1.2's in picoseconds, which leaves less inside the block:

  .. list-table::
     :header-rows: 1

     * - port
       - outside delay
       - left inside the block
     * - ``rec_*`` in
       - 400 ps
       - 373 ps (800 - 400 - 27)
     * - ``out_*`` out
       - 400 ps
       - 373 ps
     * - ``chain_in_*`` in
       - 445 ps
       - 328 ps
     * - ``chain_out_*`` out
       - 490 ps
       - 283 ps
     * - ``apb_*``
       - 2.0 ns on ``pclk``
       - 2.97 ns

  The scan ports take the core ports' 400 ps in the functional mode, and the
  shift mode is 1.2's (``constraints/shift.sdc``). The reset bound is 400 ps,
  half a core cycle, so that both copies of ``rst_n`` clear their synchronizers
  in the same core cycle as before. The crossing bound is one core cycle,
  800 ps, which is still half the two cycles that the ``clk`` synchronizer takes
  and far inside the ``pclk`` synchronizer's 10 ns, so the held address, data
  and response settle before they are sampled.
* Sources. The 1.2 sources take a third patch, ``fast/timing.patch``, which
  ``make fast-src`` applies in ``build/fast/src``. Its hunks, one concern each:
  the design description's core clock (0.8 ns) and functional SDC; in the
  chain unit, ``chain_in_valid`` selecting last into ``read_pointer`` and
  ``gap_count``, whose next values are formed for either of its values, and
  the reset joining it once ahead of the select's buffer tree instead of
  following the multiplexer in every chain register bit; in each eye tile,
  the forward test comparing every queue entry with stage 1's word in
  parallel, so that ``head`` selects one result instead of the head entry.
  Every register's next-state function is 1.2's (``make fast-equiv``).
* Build. The 1.0 scripts build 1.3 from synthesis with 1.2's settings, the
  1.3 SDC and an 800 ps mapping target, all given as make settings, so that no
  file of the 1.0, 1.1 or 1.2 builds changes. The views are written in a
  folder whose ``constraints`` are the 1.3 ones, since the views script reads
  the functional SDC from its working folder.
* Sign-off. ``signoff/amorgos_fme_fast.toml`` takes the locked 1.3 limits, its
  own setup file (1.2's shared settings with the 1.3 functional SDC), and a
  ``[frozen]`` table on the 1.1 routed database keeping ports, pins, pin order
  and outline. The own checks run at 800 ps, and the chain hop
  is also timed with the receiving copy's clock 80 ps earlier (setup, SS) and
  80 ps later (hold, FF).

Verification
------------

The testbench is self-checking against vectors from the reference model
(Amorgos-FME reference model) and its own scoreboard. Its runs cover:

* sustained back-to-back codewords with random correctable errors, measuring the
  throughput (``FIGURE uis_per_cycle``) and giving the activity for power;
* correctable patterns up to 15 symbol errors, clean codewords, early and late
  uncorrectable codewords (the ``S_0``-only pattern included);
* framing errors, missing markers with idle beats after the last codeword, the
  marker stuck at 1 and ``chain_in_valid`` held at 1;
* a run longer than 512 beats, settings rewritten in mid-codeword, one isolated
  changed UI, back-to-back updates to one eye word, a clear during a drain, APB
  image reads with idle and busy queues, 16-bit saturation and queue drops;
* every register, and both words of a counter read while commits arrive;
* each reset alone in mid-traffic and an access in the first cycle after each
  reset ends, both resets together, each at its minimum length from a random
  start state and in each cycle of an APB transfer.
* in release 1.1, the image freeze under traffic, swept across bursts with
  entries at every stage past the gate, against ``EYE_CLEAR``, ``STAT_CLEAR``
  and each reset, and the software sequence's final check failing after a
  core reset.

Every run that checks output beats prints ``FIGURE latency_cycles``, which must
be 316 in all of them.
