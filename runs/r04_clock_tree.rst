Clock tree: port buffers and clock gates up the tree
====================================================

The first trees missed the insertion target of about 250 ps at SS by 80 ps,
though they stayed inside the 350 ps limit. Three changes in ``flow/cts.tcl``
brought the mean to 244 ps. All figures here are from the tree stage, with
parasitics estimated from placement, after that stage's own timing repair. A
sink's figure is midway between its early and late arrival.

First tree
----------

The builder ran with ``BUFx16f`` and ``BUFx12f`` LVT buffers, clock wires
estimated on M5, and the SRAM clock pins taken off before and hung on the
nearest leaf after. Two things made it slow.

* The port's SDC driver (``BUFx2``) saw the 20 fF wire down to the tree's
  roots, so the edge left the pin 85 ps late with a 170 ps slew::

     2   20.92  169.78   84.76   84.76 ^ clk (in)
     2    9.54   21.86   46.52  131.27 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)

* The builder counts the clock gates' own insertion and drives them from a
  tree of their own (``Clock net "clk" for macros has 5 sinks``). It then
  delays one tree to match the other, which put four ``delaybuf`` stages in
  front of the gates and two more stages in front of every register.

Fixes
-----

* A ``BUFx16f`` stands at each clock pin, so that the port drives one short
  wire.
* The tree is built with ``-no_insertion_delay``, so the gates are plain sinks
  and the register tree has no padding. A gate's own branch then arrives late
  (the solver's registers at 409 ps, skew 180 ps). Each gate therefore moves
  up to the register-tree net whose arrival lets its registers meet the mean of
  the ungated ones, through a buffer of its own that stands at that net and
  drives the wire to the gate.
* Each SRAM takes the leaf whose arrival, with the new wire and its 25 fF pin,
  comes nearest that mean, among leaves that clock only registers and pass
  within 30 um of its pin, one SRAM a leaf.

Two first tries of the move failed. Moving a gate's pin straight onto the far
net (with 0.15 ps a micron assumed for the wire) left 115 um branches with a
98 ps edge at the gate, and an SRAM picked a leaf 170 um away and arrived at
377 ps. Two SRAMs on one upper net delayed every register below it to 413 ps.
The buffer at the net, the distance limits and the one-SRAM-a-leaf rule came
from those.

.. list-table::
   :header-rows: 1

   * - tree
     - placement
     - SS mean / max / skew (ps)
     - FF mean / max / skew (ps)
   * - first tree
     - ``KES_PE`` 46
     - 329 / 356 / 37
     - 191 / 214 / 33
   * - with port buffers
     - ``KES_PE`` 46
     - 287 / 313 / 37
     - 182 / 206 / 33
   * - gates as plain sinks, not moved
     - ``KES_PE`` 46
     - 269 / 409 / 180
     - 170 / 256 / 113
   * - gates moved, SRAMs by arrival
     - ``KES_PE`` 31
     - 244 / 285 / 56
     - 157 / 198 / 54

In the last row the latest sinks are the record SRAMs' clock pins, whose
nearest leaves in the west channel arrive late. The gates' clock pins see an
edge of 13 to 39 ps at SS. Hold repair at this stage took 2,638 buffers, most
of them at the SRAM inputs.

Unchecked here
--------------

The figures are estimates before routing. The routed figures, and the
project's own clock check on the final layout, are in the record of the first
routed block through sign-off.
