Amorgos-FME integration notes
=============================

``amorgos_fme`` is delivered as a hardened block for eight abutted copies on the
chip. Release 1.1 is release 1.0 with the image freeze, made as an ECO on the
1.0 routed database. `make finish` and `make views` write the 1.0 layout and
views to ``build/flow``, and `make eco-finish` and `make eco-views` write the
release 1.1 layout and views to ``build/eco``. Its figures come from the
release run r18, which rebuilt both from a fresh clone, byte for byte as the
1.0 release run r16 and the ECO run r17.

Release 1.1
-----------

The ECO keeps the pins, pin order, outline, power grid, clock tree and the
place of every 1.0 cell. It adds 89 cells and reroutes 242 nets. For the chip
this means:

* The LEF abstract is the same file as 1.0's (compared byte for byte in run
  r22), so the floorplan and the abutment stand as they are.
* The netlist, the parasitics and the Liberty views are new. Every timing arc
  of the Liberty views lies within 3.4 ps of 1.0's at SS, 2.4 ps at TT and
  1.6 ps at FF, and the cell area grows by 8.4 um2.
* The SDC names another reference register for its port budgets, with the same
  budgets.
* The scan chains keep their 1.0 length, order and polarity. The new
  ``EYE_FREEZE`` register is a plain flip-flop off the chains, so the 1.0 test
  patterns stay valid, and it is the one register that scan does not reach.

Software reads one consistent image with ``CTRL.EYE_FREEZE`` and
``STATUS.EYE_FROZEN``: set the freeze, poll ``EYE_FROZEN`` and stop if
``CTRL[1]`` reads 0, read the image, read ``STATUS`` again and keep the image only
if ``EYE_FROZEN`` is still 1 and no transfer returned ``apb_slverr``, then clear
the freeze. The interface description (Amorgos-FME interface, Image freeze)
gives the cycles. A core reset between two transfers clears the freeze without
an error, and only the final ``STATUS`` read shows it.

Release 1.2
-----------

Release 1.2 is built again from synthesis with the 1.1 function and lower
power in replay (specification, Release 1.2, power recovery). `make
power-views` writes its layout and views to ``build/power`` and ``build/power/views``;
its figures come from the release run r20, a fresh clone of commit
``2ebcc96``. For the chip:

* The outline, the pin shapes, the pin order and the keep-out are 1.1's, read
  from the 1.1 routed database, and sign-off's ``frozen`` check holds the 1.2
  layout to them, so the floorplan and the abutment stand as they are.
* The LEF abstract is 1.1's except for the obstructions over the monitor
  keep-out on M5, M6 and V5, which follow 1.2's own wires there (compared in
  run r22; see Monitor keep-out). The netlist, the parasitics, the Liberty
  views, the SDC and the GDS are new.
* The Liberty views keep every arc of 1.1 (1,528 in each), with new values:
  arcs moved by up to 89.5 ps at SS, 54.4 ps at TT and 38.4 ps at FF, most in
  the chain inputs' setup and hold constraints (``chain_in_data[19]`` +89.5 ps
  of setup at SS) and in ``apb_rdata``'s clock-to-output (up to 81.8 ps earlier
  at SS). Input pins now load at most 5.1 fF at TT (``chain_in_data[51]``),
  against 9.7 fF in 1.1; ``chain_in_valid`` loads 1.5 fF. A chip timed with the
  1.1 views must be timed again with these.
* The hop check on the 1.2 views gives +395.7 ps of setup at SS and +119.2 ps
  of hold at FF, so the skew budget between neighbouring copies (Abutment and
  clock skew) becomes at most 119 ps later and at most 395 ps earlier for the
  receiving copy.
* The scan chains are new. There are eight, as before: seven on ``clk`` of 903
  or 904 flip-flops and one on ``pclk`` of 67 (the chain report of the 1.2
  global placement, the same in runs r19 and r20). ASAP7's scan flip-flops have only ``QN``, so a bit is
  inverted at every flip-flop it passes; the scan shift check gives each
  chain's length, order and inversion from the netlist. The ``EYE_FREEZE``
  register is now on a chain, so scan reaches every register.
* Fourteen clock gates stop idle banks, each with its test enable on
  ``scan_en``, so every register takes every edge in shift.
* Power for the chip's budget, per instance, in sustained replay (700 to
  4,200 ns of the workload run, TT, functional mode): 40.6 mW (release run
  r20), 325 mW for the eight instances, against 47.7 mW
  an instance for 1.0 and for 1.1. Of the 40.6 mW, 10.6 mW
  are the specification's assumed SRAM figures and 10.9 mW the SRAMs' typical
  Liberty power, so the figure is an estimate. The 1.2 figure over the whole
  workload run, which is mostly configuration and read-back, was not taken.

Release 1.3
-----------

Release 1.3 is the block of the 1.25 GHz part: the 1.2 function at a core clock
of 800 ps (specification, Release 1.3, 1.25 GHz speed grade). Release 1.2 stays
the 1.125 GHz part. `make fast-views` writes the 1.3 layout and views to
``build/fast`` and ``build/fast/views``. For the chip:

* The outline, pin shapes, pin order and keep-out are 1.1's, read from the 1.1
  routed database and held by sign-off's ``frozen`` check, so either part fits
  the same floorplan. The 1.3 LEF is to be compared with the 1.1 LEF, and a
  difference outside the obstructions over the monitor keep-out, which follow
  each layout's own wires, fails the release.
* The port budgets are 1.2's in picoseconds (400 ps for ``rec_*`` and
  ``out_*``, 445 ps for ``chain_in_*``, 490 ps for ``chain_out_*``, 2.0 ns for
  ``apb_*``), since the chip keeps its part of each port path.
* The block bounds its reset wires to 400 ps from the pin (450 ps in 1.2).
* The netlist, scan chains, parasitics, Liberty views, SDC and GDS are new, and
  the views are timed at 800 ps.
* The 1.3 views of the working build's layout (run r23) agree with the block
  within 1.2 ps at SS and 0.7 ps at TT and FF. At 800 ps the chain hop leaves
  the receiving copy's clock at most 92 ps later (FF hold +92.5 ps) or 331 ps
  earlier (SS setup +331.3 ps) than the sending copy's, against 119 and 395 ps
  for 1.2; with the specification's 80 ps of skew between copies the hop
  keeps +12.5 ps of hold at FF and +251.3 ps of setup at SS. Power per
  instance in the 1.3 window of the workload run is 45.4 mW, an estimate.
  That layout misses setup at SS by 18.0 ps on the chain register's input from
  ``chain_in_valid``, so it is not a release, and these figures are to be
  taken again on the released layout.

Hand-off views
--------------

The views folder is emptied before the views are written, and then holds
exactly these files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``amorgos_fme.lef``
     - abstract: each layer that the block uses is obstructed over the block,
       except the monitor keep-out (see Monitor keep-out)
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

Intermediate files (the abstract as ``write_abstract_lef`` writes it, the
measured input slews and the early delay arcs) go to
``build/flow/views_scratch``. The run-time copies of the kit's cell libraries
that the early models are written from are placed there too and deleted as soon
as each early model is written, so no kit file is handed over.

Reading the views
-----------------

* Each corner's early model is read beside its model, as the library of the
  early analysis (``read_liberty -max amorgos_fme_ff.lib`` and
  ``read_liberty -min amorgos_fme_ff_early.lib``). Without it, hold on paths
  from the block's outputs is optimistic by up to 34 ps at SS.
* The arcs are the corner's timing without OCV derates. The chip's derates apply
  to the models as to its own cells.
* ``clk`` and ``pclk`` carry the block's clock insertion in their arcs, and must
  be timed with propagated clocks.
* ``rst_n`` and ``presetn`` are asserted asynchronously and released through
  synchronizers inside the block, so the models carry no arcs for them. The
  block bounds its own reset wires to 450 ps from the pin.
* ``scan_en`` is held at 0 in the models. Shift timing is the block's own
  (``constraints/shift.sdc``).
* The models were written without input drivers or output loads, since the
  chip's netlist drives and loads the pins itself. Every input's setup and hold
  arcs hold at the slew that the specification's driver (``BUFx2_ASAP7_75t_R``)
  gives through that port's own net.

How the models are written
--------------------------

Each model is written by OpenROAD's ``write_timing_model`` in sessions that load
its corner alone, since with several corners loaded every model gets the slow
corner's clock-to-output. A first session extracts the parasitics and measures
the input slews. The second reads the functional constraints without their
drivers and loads, applies the measured slews and writes the model. A model arc
has one delay, which the writer takes from the late analysis, while the block's
early analysis takes the smaller end of each pin's capacitance range. A third
session therefore reads run-time copies of the cell libraries with every
capacitance range closed to its smaller end and writes the early delay arcs.
``flow/early_view.py`` joins those delay arcs with the constraint and clock-tree
arcs of the corner's model into the early model.

Abutment and clock skew
-----------------------

The chain pins of the west and east edges share offsets and layer (M4), so the
copies connect without routing. The abstract gives ``VDD`` and ``VSS`` on the
block's M6 and M7 straps, where the chip's grid connects.

The hop check below times two abutted copies with the clock reaching both at the
same time, with the specification's uncertainty (27 ps setup, 8 ps hold) and 5%
OCV already applied. Its slack is therefore the budget for the chip's clock
skew between neighbouring copies, measured between their ``clk`` pins:

.. list-table::
   :header-rows: 1

   * - receiving copy's clock against the sending copy's
     - budget at SS
     - budget at FF
     - limited by
   * - later
     - 226.1 ps
     - 119.0 ps
     - hop hold
   * - earlier
     - 366.5 ps
     - 575.5 ps
     - hop setup

The chip's tree must therefore clock the receiving copy no more than 119 ps
later and no more than 366 ps earlier than the sending copy. A later receiving
clock gains setup and an earlier one gains hold by the same amount. At SS the
hop takes 372 ps in the sending copy and 123 ps of setup in the receiving one,
495 ps of the 862 ps left after uncertainty.

Monitor keep-out
----------------

The chip's process monitor goes in the box that the specification reserves
(Floorplan): in the block's coordinates, x from 97.384 to 107.384 um and y from
25.000 to 35.000 um, in every release. The block has no cell there and no
wire, via or pin on M1 to M4 (`make -f scripts/checks.mk check-keepout` on
the final database, part of every release's sign-off target). The abstract
(``flow/views.tcl``) leaves the box open on M1 to M4 and the cuts V1 to V3, and
obstructs those layers everywhere else, right up to the box's edges
(`check-abstract`). Over the box it obstructs M5, M6, M7, V5 and V6 only where
the block has shapes of its own, each clipped to the box; M7's ``VDD`` and
``VSS`` straps cross the box as supply pins.

What the block has over the box, from the keep-out check on each final
database (run r22):

.. list-table::
   :header-rows: 1

   * - layer
     - 1.0 and 1.1
     - 1.2
   * - M5
     - ``VDD`` and ``VSS`` straps, wires of 20 signal nets
     - ``VDD`` and ``VSS`` straps, wires of 24 signal nets
   * - M6
     - ``VDD`` and ``VSS`` straps, wires of 55 signal nets
     - ``VDD`` and ``VSS`` straps, wires of 61 signal nets
   * - M7
     - one ``VDD`` and one ``VSS`` pin strap
     - one ``VDD`` and one ``VSS`` pin strap
   * - V5, V6
     - supply vias, and V5 vias of 11 signal nets
     - supply vias, and V5 vias of 10 signal nets

The monitor's wiring therefore has M1 to M4 inside the box to itself, and
leaves the box upwards through the free tracks between those shapes on M5 to
M7.

Checks of the views
-------------------

`make -f scripts/checks.mk check-views` times each model, with its early model
for the early analysis, and the routed block under one set of port constraints
(``scripts/port_timing.sdc``): clocks at the ports, every input at 0 ps from its
clock with the specification's driver, every output at 0 ps into 4 fF, no
derates. For every port bit it compares the worst setup and hold slack, which
must agree within 10 ps. A port that is timed in only one of the two fails the
check. In `make signoff` the block side uses sign-off's parasitics at SS and FF.

`make -f scripts/checks.mk check-hop` joins two instances of a model and its
early model, the west one's chain outputs on the east one's chain inputs, and
times all 65 bits of the hop at SS and FF as described above.

Both checks fail on their cases in ``tests/cases/checks``: a fast model filed as
the slow one, and a block whose chain output passes 48 buffers.

Results of the 1.0 release run r16 and of the ECO's whole sign-off on its
database (run r17):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 SS
     - 1.0 TT
     - 1.0 FF
     - 1.1 SS
     - 1.1 TT
     - 1.1 FF
   * - every port, setup and hold, worst model minus block
     - +4.5 ps
     - +4.0 ps
     - +4.0 ps
     - +4.5 ps
     - +4.0 ps
     - +4.0 ps
   * - chain hop, setup
     - +366.5 ps
     -
     - +575.5 ps
     - +366.6 ps
     -
     - +575.6 ps
   * - chain hop, hold
     - +226.1 ps
     -
     - +119.0 ps
     - +226.2 ps
     -
     - +119.1 ps

The skew budget above holds for both releases. In the 1.2 release run r20,
with sign-off's parasitics at SS and FF, every port's model agreed with the
block within 1.5 ps at SS, 1.2 ps at TT and 1.3 ps at FF, and the chain hop
had +395.7 ps of setup and +231.0 ps of hold at SS and +604.4 ps of setup and
+119.2 ps of hold at FF. For 1.2 copies the receiving copy's clock may
therefore arrive up to 119.2 ps later (FF) or 395.7 ps earlier (SS) than the
sending copy's.

Without the early models the early side of the outputs differed by up to
33.9 ps at SS (run r13).

Estimates
---------

The SRAM macros have typical-only Liberty views, which the constraints derate by
10% at SS and FF (Amorgos-FME specification, Memories). Every port meets a
register before any SRAM, so the models' port arcs do not rest on these views.
The following figures do, and are estimates:

* setup and hold slack of the block's paths into and out of the seven SRAMs;
* the block's power (1.0 and 1.1: 46.9 mW on the whole workload run, 47.7 mW
  from 700 to 4,200 ns; 1.2: 40.6 mW from 700 to 4,200 ns) and the static IR
  drop (0.60%) computed from it;
* the clock tree's insertion and skew at the SRAM clock pins, which load the
  tree with their typical pin capacitance.

What was not checked
--------------------

* The chip was not timed flat with the block's netlist and parasitics. Hold
  inside the block has 7.8 ps of margin at FF in 1.0 and 1.1 and 6.0 ps in 1.2, and flat timing at the chip can
  read a few picoseconds worse than the block alone.
* The hop check takes both copies' clocks as arriving together. The chip's skew
  between neighbours must be held to the budget above by the chip's own timing.
* The views were checked against the block at SS, TT and FF with the
  functional constraints only. The shift mode has no model.
* The drop of the chip's M8 and M9 grid adds to the block's own 0.60%.
* Sign-off's design-rule deck runs on a draw of 59 of the die's 294 windows.
  Four draws passed on the 1.0 layout and four on the ECO's (the default and
  seeds 2 to 4 each time). The report does not name the windows, so how many of
  the 294 the draws reached is not known, and they need not cover every one.
