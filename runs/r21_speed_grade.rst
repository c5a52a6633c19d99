Release 1.3, 1.25 GHz speed grade: profile, measures and first layout
=====================================================================

Release 1.3 is the 1.2 function at a core clock of 800 ps in the 1.1 outline
and pins. This run record covers the working build of the scripts of commit
``c716480``: the timing profile of the routed 1.2 layout under the 1.3
constraints, the measures taken from it, the placement trials that judged
them, and the first routed 1.3 layout. Every stage ran with ``THREADS=8``
unless a trial says otherwise. The machine was new, so 1.0, 1.1 and 1.2 were
first built again from the committed files (1.2 setup +15.1 ps and hold
+4.7 ps before its routed ECO, as in run r19).

Profile of 1.2 at 800 ps
------------------------

``make fast-profile-1.2``: sign-off's parasitics of the routed 1.2 layout
(``signoff run signoff/amorgos_fme_power.toml --only parasitics``), then
``scripts/timing_profile.tcl`` at SS with ``constraints/fast/func.sdc``.

The excerpt is ``runs/r21_profile_1_2.txt`` (the report's sections 1 to 3 and
the worst path of each failing unit). In short: 333 of 13,562 endpoints fail,
WNS -73.3 ps, TNS -5,855 ps.

.. list-table::
   :header-rows: 1

   * - endpoints
     - failing
     - worst ps
     - path
   * - eye tile queue entries
     - 122
     - -27.9
     - the queue insert, from the arrival ranks and tail
   * - mask hit counters
     - 67
     - -53.2
     - ``increment_valid`` through the 48-bit increment into ``count``
   * - chain register
     - 60
     - -52.2
     - from ``chain_in_valid``, 445 ps late, through the 65-load select
   * - mask hexagon tests
     - 28
     - -49.2
     - distance, slant and compare into ``test_hits``
   * - mask voltage distances
     - 20
     - -30.9
     - into ``correct_dy``
   * - eye tile slot flags
     - 16
     - -36.1
     - into ``slot_free``
   * - eye SRAM addresses
     - 8
     - -66.5
     - a tile's ``head`` through the head entry's selection
   * - eye forward tests
     - 2
     - -73.3
     - a tile's ``head`` through the head entry and the word compare into
       ``s1_forward``
   * - clock gate enables
     - 3
     - -53.7
     - two queue gates' enables and the solver gate's, timed to the gates'
       early clock pins
   * - others
     - 7
     - -18.2
     - mask commit banks

By kind: register to register 262, port to register 60 (all from
``chain_in_valid``), register to SRAM 8, register to gate enable 3. Every
endpoint that fails lies in the eye, mask, chain and solver units; the frame,
syndrome, Chien, record, register and APB units keep at least 40 ps. The
clocks add to it: the hit counters are captured at 190.0 ps against a launch
at 260.4 ps, and the chain register bits arrive about 45 ps before the mean
that the port budget counts from. The 1.2 layout was closed at 888.9 ps, so
its repairs stopped at that period.

Measures
--------

Trial t0 below built the 1.2 RTL again from synthesis with the 1.3
constraints. The flow's own repairs at 800 ps (sizing, threshold voltage,
buffering, at placement, after the tree and at global route) closed every
group of the profile but one: after the global route's repair only two
endpoints failed, both from ``chain_in_valid``. The measures, in the order of
preference of the specification, each with the paths of the profile that it
shortens:

* RTL, the chain unit (``fast/timing.patch``, hunks 3 to 6). The paths from
  ``chain_in_valid`` into ``read_pointer`` and ``gap_count``: both next values
  are now formed for either value of ``chain_in_valid``, reset included, and
  ``chain_in_valid`` selects between them last. The paths from
  ``chain_in_valid`` into the 64 ``chain_out_data`` bits: the reset now joins
  the select once, ahead of its buffer tree, instead of following the
  multiplexer in every bit (the ``AND2`` after the ``AO22`` in the 1.2 path).
  Every register's next-state function is unchanged, which ``make
  fast-equiv`` proves against the 1.2 RTL (467 points); a copy whose held gap
  count stops counting down fails (``make fast-equiv-fails``).
* RTL, the eye tiles (hunks 7 and 8). The path from a tile's queue ``head``
  through the head entry's 16-way selection and the word compare into
  ``s1_forward``, the eye unit's worst on the 1.0 placement at 800 ps
  (-31.6 ps): every queue entry is compared with stage 1's word in parallel
  and ``head`` selects one result. Proven equal to 1.2 (1,129 points).
* Boundary registers. The ``rec_*`` inputs keep at least 137 ps and the
  ``out_*`` outputs at least 95 ps at global route on the 1.2 RTL (trial t0),
  so their registers stay where the flow puts them. The chain register sits at
  the east edge beside ``chain_out_*`` (+118 ps there), and a fence in the
  middle of the chain band was tried (trial t5) and withdrawn, since the
  detailed placer could not legalize it.
* Floorplan. No path of the profile runs between an SRAM and logic far from
  it (SRAM inputs keep +13.7 ps after the tree, SRAM outputs +466 ps), so the
  SRAMs stay where 1.1 has them.
* Clock tree. The 1.2 settings are kept. The spread of the register tree at
  SS is 66.4 ps after the 1.3 tree (213.3 to 279.7 ps), as in 1.2, and the
  chain register bits arrive about 45 ps before the mean that the port budget
  counts from, so the input paths of the chain pay for it; no tree measure
  was taken in this layout.
* Threshold voltage and size: the flow's own choice (SLVT share below).
* The 1.2 clock gating and its proofs stay, and the five gates of 1.0 now have
  enable proofs too (``make fast-proofs``, 113 of 113 cases).

Placement trials
----------------

Setup at SS under the 1.3 constraints, with wires estimated from placement
(global route where it says so), from ``scripts/timing_profile.tcl`` or the
stage's own report. Trials t0 to t5 ran on four or three threads in folders of
their own, without the 1.1 start floorplan; their outline came out the same as
1.1's.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and floorplan
     - stage
     - WNS ps
     - TNS ps
     - failing
   * - 1.0 layout
     - 1.0, repaired at 888.9 ps
     - detailed placement
     - -70.7
     - -3,720
     - 134 (70 from ``chain_in_valid``)
   * - t0
     - 1.2 RTL
     - global placement
     - -77.4
     - -4,416
     -
   * - t0
     - 1.2 RTL
     - detailed placement (repair at 800 ps)
     - +0.4
     - 0
     - 0
   * - t0
     - 1.2 RTL
     - clock tree
     - -20.8
     - -693
     - 61, all from ``chain_in_valid``
   * - t0
     - 1.2 RTL
     - global route, after its repair
     - -0.8
     - -1.3
     - 2, both from ``chain_in_valid``
   * - t1
     - first patch (masked data kept as separate gates)
     - detailed placement
     - -96.2
     - -2,514
     - 66 in the chain unit
   * - t2
     - the patch as committed
     - detailed placement
     - +11.0
     - 0
     - 0
   * - t5
     - t2 with the chain fence
     - global placement
     - -3.1
     - -25
     - the detailed placer crashed
   * - 1.3 build
     - the patch, 1.1 start floorplan
     - clock tree
     - -5.4
     - -10.3
     - 5, all from ``chain_in_valid``

In t1 the kept masks pulled each bit's multiplexer away from its flop (a
39 ps wire and a buffer at the end of the path), so the patch keeps no mask
as a separate gate. Trials t3 and t4 placed the chain unit's registers in an
inclusive region and in an exclusive region without a group; the placer
ignored both (t3 and t4 placed exactly as t2). In t5 the chain register, read
pointer and gap count (74 flops) were a group of an exclusive region of
20 x 10 um in the middle of the chain band. Global placement then kept them
there and met 800 ps within 3.1 ps, but the detailed placer stopped with
signal 11 in its padding check, and with the fence moved onto the row and site
grid it could not place a chain register flop (DPL-0016). A fence drawn at the
floorplan also loses its flops, since scan replacement makes them anew.

First routed 1.3 layout
-----------------------

``make fast-views THREADS=8`` built 1.3 from its synthesis (65,714 cells
with buffers) through the tree and the route; the detailed route ended with 0
violations, and the design area was 15,423 um2 (56%).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - failing
     - hold at FF
   * - clock tree (flow)
     - -7.0 ps
     - -19.5 ps
     -
     - +9.6 ps
   * - global route, after its repair (flow)
     - +6.5 ps
     - 0
     - 0
     - +10.2 ps
   * - detailed route (flow's extraction, the routed ECO's first report)
     - -14.7 ps
     -
     -
     - +3.8 ps
   * - detailed route (profile with the flow's extraction)
     - -13.2 ps
     - -101.3 ps
     - 18, all from ``chain_in_valid``
     -

The profile of the routed 1.3 layout (``build/fast/profile_5_2_route``) has
every other unit at +3.5 ps or better: the mask unit +3.5 ps, the eye unit
+5.3 ps (an SRAM input), the solver +25.1 ps. Against the 1.2 profile the eye
queue, forward and SRAM-address paths, the mask hit counters and hexagon tests
and the gate enables all close; what remains is the chain register, clocked
at 198.2 ps against the mean of about 253 ps that its 445 ps input delay
counts from. Its worst path now ends in an ``AO32`` with no gate after it
(cells 177.6 ps, wires 88.1 ps).

The tree's spread at SS is 223.2 to 287.0 ps (63.8 ps) over the 6,338
register and SRAM sinks after the route's repairs, against 66.4 ps after the
tree (1.2: 66.9 ps in the own check).

The routed ECO (``flow/eco.tcl``) repaired setup with one pin swap on the
chain select (-14.7 ps to +0.9 ps by its estimate) and hold with 13 buffers
(+8.0 ps), and then its detailed route stopped after about eight minutes with
DRT-1231: a scan-enable pin of an untouched Chien register
(``u_chien.g_locator[10].term[3]``, pin ``SE``) had no access point. So no
final database, views or sign-off of 1.3 exist from this run.

The unit picture of the routed 1.3 block is ``runs/r21_units.png``: the
chain unit (cyan) sits at the east edge beside ``chain_out_*``, the solver
(red) fills the south strip on both sides of the keep-out, the Chien search
(green) the middle of the band above it, and the mask and eye units the
middle column under the north pins.

What failed or went unchecked
-----------------------------

* The routed ECO's detailed route stopped with DRT-1231 on a pin it had not
  touched, so the 1.3 layout has no final database, GDS, views, sign-off run
  or own checks yet. The routed ECO script is an input of the released builds
  and stays as it is; 1.3 needs a routed ECO of its own that destroys the
  wires of such a pin's net and routes again. A scratch trial that wrapped the
  ECO's ``detailed_route`` to do so in the same session stopped at the same
  pin (6 minutes 50 seconds in) and could not take the pin's name from the
  error, which carries only the message number; the next form reads the
  pin from the routed database's access points or runs the route again in a
  session of its own.
* With the ECO's estimate of +0.9 ps, the chain register's input paths would
  leave almost no margin. The chain register is clocked about 55 ps before the
  mean arrival; the clock-tree measure (balancing the register tree and
  bringing the chain register to the mean) was not taken in this layout, and
  the fence of trial t5 could not be legalized.
* R-8: the routed ECO of 1.2 and 1.3 judges slew on the global route's wire
  estimate. The worst net of 1.2 reads 281.5 ps there and 319.6 ps extracted.
  The 1.3 figure needs the final layout.
* The locked bench's eye run fails at 800 ps on its own sweep (verification
  notes, Release 1.3 at 800 ps) and is open in ``signoff/pending``.
* The release run, the record rows of ``amorgos_fme_fast``, the views against
  the block, the hop check with 80 ps of skew, power in the 700 to 3,800 ns
  window and the SLVT share and hold-buffer count of the final layout were not
  run.
