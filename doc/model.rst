Amorgos-FME reference model
===========================

The reference model is a bit-accurate Python description of what
``amorgos_fme`` shows at its ports for a given beat stream and register
settings. It lives in ``model/`` and uses the standard library and numpy only.
The testbench does not run it. It reads the vectors that the model writes into
``tests/cases/``.

What the model covers
---------------------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``gf.py``
     - GF(2^10) with x^10 + x^3 + 1 and ``alpha = x``, tables and polynomial helpers
   * - ``rs.py``
     - systematic encoder, syndromes, RiBM with 3t+1 elements, plain
       Berlekamp-Massey, Chien search from position 543 down, Forney, the
       outcome rule
   * - ``fme.py``
     - framing, output beats, mask test and classes, tallies and the three hit
       counters, statistics counters, eye image, summary records
   * - ``gen_cases.py``
     - the scenarios and the vector files

The decoder follows the specification's decoding section. ``L`` is taken from
the RiBM counter as ``(30 - k) / 2``. A codeword with all syndromes zero is
clean, ``L > 15`` is early uncorrectable and nothing is changed, and otherwise
every root's symbol is XORed with its error value and the codeword is
uncorrectable when the root count differs from ``L``. The error value is taken
from the RiBM's modified evaluator as ``X^-29 Omega_h(X^-1) / Lambda'(X^-1)``.
At a root of ``Lambda`` this equals ``X Omega(X^-1) / Lambda'(X^-1)`` with
``Omega = S Lambda mod x^30`` because ``S Lambda`` vanishes there, so the two
forms agree on uncorrectable codewords as well. ``rs.decode`` accepts either
form, and ``test_rs.py`` checks that they agree.

The block model is a function of the beat stream, ``CTRL.ENABLE`` per beat and
a settings schedule that names the codeword at which each settings set takes
effect. Every output beat is the input beat 316 cycles later with the fields
of the specification's output stream table. Hits are counted on the folded
hexagon, classed by the decoder's outcome and committed with the weights of the
codeword's first beat. The eye image counts every UI whose decision the decoder
changed, saturating at 0xFFFF, as if no queue dropped an entry.

The model does not cover the APB front end, the resets, the clock gates or the
clear commands. The bench checks those against its own scoreboard.

Quantities the model bounds
---------------------------

Two counters depend on the order in which a queue takes and releases an entry
within one cycle, which the specification leaves to the RTL. For these the
model gives the fewest and the most drops over the variants below, and the
bench checks that the count lies in that range.

* ``EYE_DROPS_q``. The fewest drops come from a queue of 16 that starts an
  update every second cycle and releases before it takes. The most come from a
  queue of 15 that takes first and cannot read an entry until two cycles after
  it arrived. In a drop scenario the image is not exact, so the bench also
  checks that the counts of tile ``q`` plus ``EYE_DROPS_q`` equal the changed
  UIs sent to that tile (given in the meta file).
* ``CHAIN_DROPS``. The local queue of four inserts at most once in 34 cycles,
  with either order of insert and arrival. The interface description fixes the
  order (a record arriving while four wait is dropped even when a local insert
  takes place in the same cycle), and the range holds that order's count. With
  ``chain_in_valid`` held at 1 the count is exact, since the first four records
  wait and every later one is dropped.

Running it
----------

The decoder test and the block test exit non-zero on any failure::

   python3 model/test_rs.py
   python3 model/test_fme.py

``test_rs.py`` checks the decoder against computations that share none of its
code:

* single errors against an exhaustive search over every position and value,
  and double errors against every pair of positions with values solved from
  ``S_0`` and ``S_1`` (both searches in numpy);
* random patterns of 1 to 15 errors, edge positions 543, 542, 1 and 0;
* patterns of 16 to 200 errors, which must be flagged or decode to another
  codeword within 15 symbols, and a built case of 16 errors that sits 15
  symbols from a neighbouring codeword and must decode to it unflagged;
* early uncorrectable syndromes (``L = 16`` and ``L = 30``), which must leave
  the word unchanged, and the ``S_0``-only pattern (``L = 1``, ``Lambda = 1``,
  no root, flagged);
* RiBM against plain BM with an exhaustive root test and ``Omega mod x^30``:
  the same ``L``, ``Lambda`` up to a scalar, the same output word and flag.

The vectors are regenerated with::

   python3 model/gen_cases.py              # writes tests/cases/
   python3 model/gen_cases.py --check      # compares a fresh run with tests/cases/

Each scenario draws from its own generator seeded with the scenario's name, so
the output does not change when a scenario is added. The generator also checks
that every scenario shows what it is meant to (for example that the drop
scenario drops entries and the rewrite scenario gives different hits under the
two settings sets) and stops if one does not.

Vector files
------------

Every file starts with two comment lines, the first naming the generator and
the second the layout. Values are hex, one word a line, for ``$readmemh``.
Each scenario ``NAME`` has these files.

.. list-table::
   :header-rows: 1

   * - file
     - width
     - contents
   * - ``NAME.beats.hex``
     - 168
     - one input beat a line in bits 140:0 as ``{rec_cw_start, rec_voltage,
       rec_phase, rec_decision}``, and in bits 167:141 the expected output of
       that beat as ``{out_valid, out_cw_start, out_cw_end,
       out_sym_corrected[1:0], out_uncorrectable, out_frame_error,
       out_decision[19:0]}``
   * - ``NAME.regs.hex``
     - 48
     - APB writes before the traffic, ``{address[15:0], data[31:0]}``: the
       staging registers, ``COMMAND.APPLY``, then ``CTRL``
   * - ``NAME.records.hex``
     - 64
     - every summary record in codeword order
   * - ``NAME.counters.hex``
     - 112
     - ``{address[15:0], lowest[47:0], highest[47:0]}`` for ``CODEWORDS``,
       ``UNCORRECTABLE``, ``FRAME_ERRORS``, ``MISSING_MARKERS``,
       ``CHAIN_DROPS``, ``EYE_DROPS_0`` to ``EYE_DROPS_3`` and the three hit
       counters (address of ``HITS_LO_e``), in that order
   * - ``NAME.eye.hex``
     - 16
     - 4096 counts, line ``64 p + v`` for phase bin ``p`` and voltage bin ``v``;
       written only where no tile can drop an entry
   * - ``NAME.meta.hex``
     - 32
     - see below

The beat file is the whole input stream. The bench drives one line a cycle from
a core reset, after the register writes and the reset sweep, and then idle beats
(all zero), whose output is all zero and unframed. The expected values count
those idle beats, so the last codeword is followed by a missing marker. The
output of line ``n`` is checked 316 cycles after line ``n`` is driven. The APB
image word at ``0x2000 + 4i`` holds lines ``2i`` (bits 15:0) and ``2i + 1``
(bits 31:16) of the eye file.

.. list-table::
   :header-rows: 1

   * - meta line
     - value
   * - 0
     - beat lines
   * - 1
     - times the beat lines are driven back to back (1 except for saturation)
   * - 2
     - lines of ``NAME.regs.hex``
   * - 3
     - lines of ``NAME.regs_b.hex``, 0 where there is none
   * - 4
     - first codeword under the second settings set, 0 where there is none
   * - 5
     - records (all repeats included)
   * - 6
     - 1 if ``NAME.eye.hex`` exists
   * - 7
     - 1 if ``chain_in_valid`` is held at 1 throughout the traffic
   * - 8 to 11
     - changed UIs sent to tiles 0 to 3

Records made while the chain is blocked or the local queue is full are listed
too. The bench must see the records that reach ``chain_out_data`` in the listed
order, and the ones missing must number exactly ``CHAIN_DROPS``.

Settings rewritten in mid-codeword
----------------------------------

The ``rewrite`` scenario has a second settings set in ``rewrite.regs_b.hex``
(staging registers only). The bench writes it after ``out_cw_start`` of codeword
1, and writes ``COMMAND.APPLY`` after ``out_cw_start`` of codeword 2, so that
codeword 3 is the first under the new set (meta line 4). The records and
counters assume exactly that. ``rewrite.records_a.hex`` and
``rewrite.records_b.hex`` give every record under one set throughout, and
``rewrite.increments_a.hex`` and ``rewrite.increments_b.hex`` give each
codeword's three counter increments as ``{eye2, eye1, eye0}`` (48 bits each),
so that a bench that times the apply differently can still check that each
codeword used one set entirely.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - scenario
     - traffic
     - shows
   * - ``workload``
     - 16 back-to-back codewords with 1 to 15 random symbol errors
     - throughput, activity, hits on every eye, more than 512 beats
   * - ``correctable``
     - errors at positions 543, 542, 1 and 0, then 2, 8, 14 and 15 errors
     - correction at the codeword edges and up to t
   * - ``clean``
     - three codewords without errors
     - clean class only, nothing changed
   * - ``uncorrectable``
     - ``L = 30``, ``L > 15`` from random high syndromes, a late pattern with
       changed symbols, the ``S_0``-only pattern, 16 errors decoded to a
       neighbouring codeword, a correctable codeword
     - early and late verdicts, cut-through changes in a flagged codeword,
       recovery
   * - ``framing``
     - a codeword, one cut at beat 100 by an early marker, a full one, one cut
       after its first beat, a clean one
     - ``FRAME_ERRORS``, interrupted codewords left uncorrected and flagged
   * - ``missing``
     - a codeword, one whose marker is missing, a codeword, then idle beats
     - ``MISSING_MARKERS`` of 2, unframed beats never counted
   * - ``stuck``
     - the marker at 1 for 40 beats, the last of which starts a codeword
     - a one-beat codeword and record in every cycle, chain drops
   * - ``chain_blocked``
     - five codewords with ``chain_in_valid`` held at 1
     - upstream priority, four records kept, one dropped
   * - ``unframed_long``
     - 600 random beats with no marker, then a codeword
     - unframed beats pass unchanged through a full turn of the record buffer
   * - ``rewrite``
     - five codewords and a second settings set
     - apply point, each codeword under one set with its own weights
   * - ``isolated``
     - one error value that changes a single UI
     - one image update with idle queues
   * - ``eye_word``
     - three corrected symbols whose 15 UIs share one image word, in one beat
       and the next
     - forwarding between updates of one word, whole-word writes
   * - ``drops``
     - 15 corrected symbols in the first eight beats, all 75 UIs in tile 1
     - queue drops, image counts plus drops equal the changed UIs
   * - ``saturation``
     - one codeword with 75 changed UIs in bin (40, 30), driven 874 times
     - the count stops at 0xFFFF
   * - ``disabled``
     - ``CTRL.ENABLE`` at 0 with marked codewords
     - nothing framed or counted

The saturation run is 237,728 cycles, the longest by far. Driving fewer
repeats does not test saturation, and no shorter stream can, since a codeword
changes at most 75 UIs.
