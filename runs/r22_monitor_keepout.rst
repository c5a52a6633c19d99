Monitor keep-out: the abstract and the check on the routed layouts
===================================================================

The chip places its process monitor in the 10 x 10 um box that the
requirements reserve on the vertical midline, 25 um in from the south edge,
from the block's LEF abstract. This record covers the working build of the
scripts of commit ``69dbeaf`` on a new machine: 1.0, 1.1 and 1.2 built again
from the committed files with ``make power-flow THREADS=8`` (17:16 to 19:55),
then ``make signoff-1.0``, ``make signoff-1.1`` (both with ``THREADS=4``,
beside the 1.2 build) and ``make signoff-1.2 THREADS=8``, each of which now
writes the views again and runs the two new own checks.

The defect
----------

``flow/views.tcl`` wrote the abstract with ``write_abstract_lef
-bloat_occupied_layers``, which gives every layer that carries a shape one
obstruction over the bounding box of all shapes. On the 1.0 final database the
abstract so written has ``RECT 0 0 204.768 136.62`` on M1, M2, M3 and M4 (and
on M5 to M7), so the box was obstructed like the rest of the block. 1.1 and 1.2
handed over the same file. ``make test-check-keepout
KEEPOUT_DB=build/flow/6_final.odb`` writes that abstract again from the
routed database and the new abstract check fails it::

   FAIL abstract M1 over the box: 1 rectangles [('OBS', (0.0, 0.0, 204.768, 136.62))]
   FAIL abstract M2 over the box: 1 rectangles [('OBS', (0.0, 0.0, 204.768, 136.62))]
   FAIL abstract M3 over the box: 1 rectangles [('OBS', (0.0, 0.0, 204.768, 136.62))]

The small case of ``tests/cases/checks/keepout_block.tcl`` (the outline, the
keep-out's blockages, M1 and M2 rails cut at the box, wires away from it)
gives the same four full rectangles on M1 to M4 and no opening, and fails in
``make test-checks`` the same way.

Before this round, the keep-out was checked only by ``scripts/check_floorplan.tcl``
on the placed 1.0 database, which counts special wires and pin shapes but no
signal wire or via.

The mend and the checks
-----------------------

* ``flow/views.tcl`` writes the bloated abstract to the scratch folder, cuts
  the box out of each obstruction and adds, inside the box, the block's own
  shapes on that layer (cells, signal and supply wires and vias, pins), each
  clipped to the box. The keep-out's routing obstructions are not counted as
  shapes. Writing the 1.0 abstract takes about a minute.
* ``scripts/check_keepout.py`` (``make check-keepout``) counts, on the final
  database, every cell that overlaps the box and every signal wire, via,
  special wire and pin shape on M1 to M4 and V1 to V3 that does, and wants the
  placement blockage and the four routing obstructions.
* ``scripts/check_abstract.py`` (``make check-abstract``) fails on any M1 to M4
  or V1 to V3 rectangle over the box and on any part of a 2 um ring round the
  box that M1 to M4 leave unobstructed.
* Both are part of ``make checks``, and so of ``signoff-1.0``, ``signoff-1.1``,
  ``signoff-1.2`` and ``make signoff``.

Bad cases:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - result
   * - small block, views script's abstract
     - abstract
     - passes
   * - small block
     - keep-out
     - passes
   * - small block, abstract of ``-bloat_occupied_layers`` alone
     - abstract
     - fails: M1 to M4 over the box
   * - small block, abstract without obstructions
     - abstract
     - fails: M1 around the box, 96 um2 open
   * - small block with its buffer, an M3 wire and a via stack in the box
     - keep-out
     - fails: 1 cell; M3, V3 and M4 shapes
   * - 1.0 routed database, ``clkbuf_leaf_213_clk`` moved into the box and its
       net rerouted across it on M3
     - keep-out
     - fails: 1 cell, 1 M3 wire
   * - 1.0 routed database, abstract of ``-bloat_occupied_layers`` alone
     - abstract
     - fails: M1 to M4 over the box

``make test-check-keepout`` needs a routed database and runs outside CI;
``make test-checks`` runs the small cases in CI.

The routed layouts
------------------

None of the three final databases has a cell or an M1 to M4 shape in the box,
so no ECO was needed and only the views were written again.

.. list-table::
   :header-rows: 1

   * - over the box
     - 1.0
     - 1.1
     - 1.2
   * - cells; shapes on M1 to M4 and V1 to V3
     - 0; 0
     - 0; 0
     - 0; 0
   * - M5
     - 45 shapes: VDD, VSS, 20 signal nets
     - the same
     - 49 shapes: VDD, VSS, 24 signal nets
   * - M6
     - 85 shapes: VDD, VSS, 55 signal nets
     - the same
     - 92 shapes: VDD, VSS, 61 signal nets
   * - M7
     - 8 shapes: the VDD and VSS pin straps
     - the same
     - the same
   * - V5; V6
     - 20 (11 signal nets); 4 supply
     - the same
     - 21 (10 signal nets); 4 supply

``runs/r22_keepout_m1_m4.png`` and ``runs/r22_keepout_m5_m7.png`` show the box
of the 1.2 layout and 8 um round it, cells and supply shapes included and
blockages not drawn (``make power-picture-keepout``): empty on M1 to M4, and
crossed by the supply straps and the signal wires above on M5 to M7.

The new 1.0 and 1.1 abstracts are the same file. After the run, the views
script's via handling was folded into one procedure (commit ``31b6577``);
``make views``, ``make eco-views`` and ``make power-views`` with it wrote the
1.0, 1.1 and 1.2 abstracts byte for byte as in this run. The 1.2 abstract equals them
line for line outside the box; inside it, the M5, M6 and V5 rectangles follow
1.2's own wires (M7 and V6 are the same).

Sign-off again
--------------

Each sign-off target now writes the views again, runs the whole sign-off and
then every own check, the keep-out and abstract checks among them, on its
release's final database. The databases gave the same sign-off figures as the
release runs (1.0 as r16, 1.1 as r18, 1.2 as r20):

.. list-table::
   :header-rows: 1

   * - target
     - sign-off
     - setup at SS
     - hold at FF
     - own checks
     - time
   * - ``make signoff-1.0``
     - SIGNOFF PASS, 29 checks
     - +16.5 ps
     - +7.8 ps
     - all pass; views within 4.5 ps; hop +366.5 ps setup (SS), +119.0 ps hold (FF)
     - 18:20 to 18:59
   * - ``make signoff-1.1``
     - SIGNOFF PASS, 30 checks
     - +13.4 ps
     - +7.8 ps
     - all pass; views within 4.5 ps; hop +366.6 ps, +119.1 ps
     - 19:00 to 19:43
   * - ``make signoff-1.2``
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +15.6 ps
     - +6.0 ps
     - all pass; views within 1.5 ps; hop +395.7 ps, +119.2 ps; 40.6 mW in the
       replay window
     - 19:55 to 20:37

The timing views, netlists and parasitics are written from the same databases
as before; only the abstract changed. ``make test-check-keepout`` on the 1.2
database failed both bad copies as on 1.0 (the moved cell there was
``clkbuf_leaf_22_u_mask.commit_clk``).

Not done here: the release run of ``make signoff`` in a fresh clone, which now
builds 1.3 and cannot pass while the 1.3 layout has no final database; the
1.3 abstract, whose obstructions over the box will follow its own wires, so
that its comparison with 1.1's must leave the box out.
