Amorgos-FME integration notes
=============================

``amorgos_fme`` is delivered as a hardened block for eight abutted copies on the
chip. `make views` writes the hand-off set from the final layout into
``build/flow/views``, next to the GDS of `make finish`.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``amorgos_fme.lef``
     - abstract, with the occupied layers bloated
   * - ``amorgos_fme.v``
     - netlist without taps and fillers
   * - ``amorgos_fme_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, one for each corner
   * - ``amorgos_fme_ss_early.lib``, ``_tt_early.lib``, ``_ff_early.lib``
     - early timing models, for the early analysis of each corner
   * - ``amorgos_fme_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics from which each model was written
   * - ``amorgos_fme.sdc``
     - the functional mode as the models were timed
   * - ``build/flow/6_final.gds``
     - the layout

Timing models
-------------

Each model is written by OpenROAD's ``write_timing_model`` in a session that
loads its corner alone, since with several corners loaded every model gets the
slow corner's clock-to-output. The session reads the functional constraints
without their drivers and loads, because the model writer counts a port's driver
and load into every arc, and the chip's netlist drives and loads the pins itself.
In their place every input gets the slew that the specification's driver
(``BUFx2_ASAP7_75t_R``) gives through that port's own net, measured in a first
session of the same corner. The setup and hold arcs are written for one input
slew, so this is the slew at which they hold.

A model arc has one delay, which the model writer takes from the late analysis.
The block's early analysis takes the smaller end of each pin's capacitance
range in the cell libraries, so its earliest clock-to-output is shorter, by up
to 34 ps at SS (``out_uncorrectable``). A third session of each corner therefore
reads run-time copies of the cell libraries with every capacitance range closed
to its smaller end, and writes a model whose delay arcs are the block's early
ones. ``flow/early_view.py`` takes those delay arcs and the constraint and
clock-tree arcs of the corner's model, which are right as written, into the
early model.

Things to know when timing the chip from the models:

* The arcs are the late timing of the corner, without OCV derates. The chip's
  derates apply to the model as to its own cells.
* Each corner's early model is read beside its model, as the library of the
  early analysis (``read_liberty -max amorgos_fme_ff.lib`` and
  ``read_liberty -min amorgos_fme_ff_early.lib``). Without it, hold on paths
  from the block's outputs is optimistic by up to the figure above.
* ``clk`` and ``pclk`` carry the block's clock insertion in their arcs, and must
  be timed with propagated clocks.
* ``rst_n`` and ``presetn`` are asserted asynchronously and released through
  synchronizers inside the block, so the models carry no arcs for them. The
  block bounds its own reset wires to 450 ps from the pin.
* ``scan_en`` is held at 0 in the models. Shift timing is the block's own
  (``constraints/shift.sdc``).

How the models are checked
--------------------------

`make -f scripts/checks.mk check-views` times each model, with its early model
for the early analysis, and the routed block under one set of port constraints (``scripts/port_timing.sdc``): clocks at the
ports, every input at 0 ps from its clock with the specification's driver,
every output at 0 ps into 4 fF, no derates. For every port bit it compares the
worst setup and hold slack, which must agree within 10 ps. A port that is timed
in only one of the two fails the check.

`make -f scripts/checks.mk check-hop` joins two instances of a model and its
early model, the west
one's chain outputs on the east one's chain inputs, with the clock reaching
both at the same time. It times all 65 bits of the hop with the specification's
uncertainty (27 ps setup, 8 ps hold) and 5% OCV on the models, at SS and FF.

Both checks fail on their cases in ``tests/cases/checks``: a fast model filed as
the slow one, and a block whose chain output passes 48 buffers.

Results of the clean rebuild, run r14, with sign-off's parasitics at SS and FF:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - every port, setup and hold, worst model minus block
     - +4.5 ps
     - +4.0 ps
     - +4.0 ps
   * - chain hop, setup
     - +366.5 ps
     -
     - +575.5 ps
   * - chain hop, hold
     - +226.1 ps
     -
     - +119.0 ps

Without the early models the early side of the outputs differed by up to
33.9 ps at SS (run r13). At SS the hop takes 372 ps in the sending copy and
123 ps of setup in the receiving one, 495 ps of the 862 ps left after
uncertainty. The specification's estimate of 760 ps used the whole input budget
of the receiver, which needs far less of it.

Abutment
--------

The chain pins of the west and east edges share offsets and layer (M4), so the
copies connect without routing. The chip's clock tree should reach neighbouring
copies within the hop's margin. The abstract gives ``VDD`` and ``VSS`` on the
block's M6 and M7 straps, where the chip's grid connects.
