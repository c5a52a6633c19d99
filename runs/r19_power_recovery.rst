Release 1.2, power recovery: breakdown, tree stage and first route
==================================================================

Release 1.2 is the 1.1 function at lower power in replay. This run record holds
the starting figure, the breakdown it was judged from, the measures as judged
at the clock-tree stage, and the first routed layout. Power figures that
include the SRAMs rest on their typical-only views and the specification's
assumed SRAM figures, and are estimates.

Starting figure
---------------

Sign-off's ``power`` check of the 1.2 configuration on the release 1.0 layout
(``signoff run signoff/amorgos_fme_power.toml --only power -D source=. -D
layout=build/flow``, 302 s): **47.7 mW** from 700 to 4,200 ns of the workload
run at TT, of which 10.6 mW are the SRAMs' assumed figures and 37.1 mW the
instance table. ``scripts/power_breakdown.py`` on that table:

.. list-table::
   :header-rows: 1

   * - group, 1.0 in the window
     - cells
     - mW
   * - flip-flops
     - 6,408
     - 9.760
   * - clock tree buffers (387 leaves of ``BUFx16f``, 5.389 mW)
     - 477
     - 6.791
   * - CTS dummy loads
     - 366
     - 0.261
   * - hold buffers (1,326 before SRAM inputs, 0.662 mW)
     - 3,717
     - 0.994
   * - repair and placement buffers
     - 3,470
     - 2.414
   * - SRAMs (Liberty only)
     - 7
     - 10.890
   * - logic (XNOR2/XOR2 3.084 mW)
     - 
     - 5.987
   * - total of the table
     - 
     - 37.100

Of the 6,408 flip-flops, 5,241 and 3 SRAMs were clocked straight from the
free-running tree, and the five gates of 1.0 (the four read-modify-write gates
and the solver's) held the rest.

Judging at the tree stage
-------------------------

Each measure was judged on the database after the clock tree and its repair,
before routing, by ``power/tree_power.tcl``: wires estimated from placement,
TT, the functional SDC, and the 1.0 sign-off run's workload activity for every
pin that the netlist shares with 1.0 (the flip-flops keep their names). Each
gated tree takes the clock's activity times the share of ``clk`` edges that
its gate passes from 700 to 4,200 ns of the workload run on the 1.2 RTL
(``power/gate_duty.sh``). On the 1.0 tree database the method gives 37.1 mW for
the table, as sign-off's final figure does (sequential 9.79 mW against 9.76,
clock 7.19 against 7.06, the rest 9.34 against 9.40).

Gate shares in the window: tile queues 7.6, 5.8, 6.6 and 6.0%; entry 2.8%;
chain queue, syndrome outputs and register file 0.36%; commit 1.1%; the 1.0
gates as their tiles' queues and the solver 11.0%.

Three trees were built on the 1.2 placement:

.. list-table::
   :header-rows: 1

   * - tree
     - what changed
     - skew at SS, clock report
     - table mW
   * - first
     - leaves sized one by one with the resizer's own wire update; gate taps
       as in 1.0 (10 ps a reuse, 80 um)
     - 110.9 ps; the eye gates took taps 45 ps late
     - not judged
   * - second
     - taps cost 2 ps a reuse and reach 150 um
     - 72.3 ps (79.2 ps with the SRAM pins); the swap update had missed SRAM
       pins and wire, so the leaves were smaller than their bounds allowed
     - 30.5
   * - third (kept)
     - leaves sized in rounds with fresh wire estimates; gates placed a second
       time on any pin of a tap, with a second buffer for a gate still early
     - 69.5 ps (77.5 ps at SS and 73.5 ps at FF with the SRAM pins)
     - 30.4

The kept tree against 1.0's, both at the tree stage:

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 mW
     - 1.2 mW
   * - flip-flops
     - 9.79
     - 6.58
   * - clock network (tree, gates, dummy loads)
     - 7.19
     - 3.62
   * - other cells
     - 9.34
     - 9.37
   * - SRAMs (Liberty only)
     - 10.82
     - 10.82
   * - table total
     - 37.1
     - 30.4

So the tree stage puts 1.2 about 6.7 mW under 1.0, which would be about
41.0 mW against the 44.0 mW target if routing adds to both alike. Leaves:
140 ``BUFx4f``, 227 ``BUFx6f``, 9 ``BUFx8``, 15 ``BUFx10``, 26 ``BUFx12f`` and 6
``BUFx16f``, against 387 ``BUFx16f`` in 1.0. Hold buffers after the tree's
repair: 2,805 in 1.2 against 2,638 in 1.0, of which 960 (0.33 mW) stand before
SRAM inputs against 1,119 (0.58 mW). The total rose because gated banks sit up
to 32 ps from the mean, where 1.0's spread was smaller.

Per gate at the tree stage (gate, tree below it, registers, SRAM): the tile
queue trees draw 0.04 to 0.06 mW each, the commit tree 0.06 mW, the syndrome
and register-file trees 0.02 to 0.03 mW, the chain queue 0.004 mW; the free
running tree, its 2,742 flip-flops and three SRAMs 19.0 mW.

Arrival at SS of each gated bank against the ungated mean, kept tree: entry
-32 ps, syndrome -1, commit -9, tile queues +4 to +6, register file +7,
solver +9, chain queue +15, read-modify-write gates -1 to +21.

First route and sign-off
------------------------

``make power-flow THREADS=8`` routed the kept tree (global and detailed route,
the routed timing ECO with 14 hold buffers, fill and GDS) in 74 minutes, with
24 GB at the detailed router's peak. The whole sign-off run of
``signoff/amorgos_fme_power.toml`` (``-j 6``) on that layout then gave:

* ``power``: **40.6 mW** from 700 to 4,200 ns at TT (table 30.0 mW and the
  SRAMs' assumed 10.6 mW), against 47.7 mW for 1.0 and the target of 44.0 mW.
* ``clocks``, ``slack`` (42 items, setup at SS and hold at FF in both modes),
  ``frozen`` (ports, pins, pin order and outline against the 1.1 database),
  ``crossings``, ``equiv``, ``rtl``, ``bench``, ``coverage``, ``gatesim`` (24
  runs), ``lvs``, ``routing``, ``ir``, ``placement``, ``grid``, ``macros``,
  ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``structure``,
  ``size`` and ``lock`` passed.
* ``electrical`` failed on three input pins of one net at FF: a ``BUFx10``
  placement buffer drives 39 loads, and its edge reached 320.5 ps against the
  limit of 320 ps. The flow's repairs judge slew on estimated wires before
  routing, and its routed ECO repaired only timing. The ECO now also repairs
  slew and capacitance with a 10% margin when ``ECO_ELECTRICAL=repair`` (1.2's
  setting; the default leaves 1.0 as it was). On this layout it inserted one
  buffer on two nets and 24 hold buffers, and the layout is being routed and
  signed off again.
* ``rtl`` proves all but 117 of its 19,993 compare points (101 in 1.0, 91 in
  1.1), which again are Galois-field sums of the Chien search and rest on
  20,000 random cycles; ``equiv`` proves every point.

Own checks on this layout, with the flow's parasitics: SLVT 10.41% (6,966 of
66,943 cells); four-state; scan shift through all eight chains (160 of 160
bits matched in each); shift hold at SS and FF with ``scan_en`` free; clock
tree at SS 278.8 ps insertion and 66.9 ps skew, at FF 189.8 ps and 62.5 ps,
over all 6,338 sinks with the 7 SRAM clock pins. The views and the hop check
were not run on it.

Scan chains (from the scan check): chain 0, 903 flip-flops, inverting; chains
1, 2, 4, 5 and 6, 904, not inverting; chain 3, 903, inverting; chain 7 on
``pclk``, 67, inverting.

Power, 1.0 against 1.2 in the window (sign-off's instance tables):

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 mW
     - 1.2 mW
   * - flip-flops (6,408 and 6,407)
     - 9.760
     - 6.556
   * - clock tree buffers (477 and 516)
     - 6.791
     - 3.090
   * - of which leaves (387 ``BUFx16f``; 425 sized)
     - 5.389
     - 2.229
   * - CTS dummy loads (366 and 391)
     - 0.261
     - 0.256
   * - hold buffers (3,717 and 3,924)
     - 0.994
     - 0.909
   * - of which before SRAM inputs (1,326 and 1,077)
     - 0.662
     - 0.546
   * - repair and placement buffers
     - 2.414
     - 2.169
   * - logic
     - 5.987
     - 6.117
   * - SRAMs, Liberty only
     - 10.890
     - 10.891
   * - table total
     - 37.100
     - 29.997
   * - with the SRAMs' assumed figures (sign-off ``power_mw``)
     - 47.7
     - 40.6

The picture of the routed 1.2 block is ``runs/r19_routed.png``.

Electrical repair
-----------------

With ``ECO_ELECTRICAL=repair`` the routed ECO (``make power-flow``, run on the
same routed database) found setup +15.1 ps and hold +4.7 ps and no pin over a
limit by the flow's own count, repaired slew and capacitance with a 10% margin
(one buffer on two nets) and hold below 8 ps (24 buffers), and rerouted; fill
and GDS followed. Sign-off on that layout, in two runs of some checks each:

* ``--only electrical,slack,clocks,frozen,placement,routing``: all six pass;
  setup +15.5 ps at SS, hold +6.1 ps at FF, clock skew 62.9 ps, clock slew
  50.9 ps, 66,945 cells.
* ``--only power``: **40.6 mW** (40.597) in the window, as before the repair.

Recorded figures
----------------

``signoff run signoff/amorgos_fme_power.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals --record``
on the repaired layout wrote the 17 main figures of 1.2 to
``runs/signoff.csv`` (power 40.597 mW, logic 19.106 mW, setup +15.5 ps, hold
+6.1 ps, 27,124 timed endpoints), so that the ``record`` check has rows to
compare.

Views and hop check
-------------------

The views of the repaired layout (the ``views`` stage of the 1.2 build) and the
own checks on it, with the flow's parasitics:

* SLVT 10.41%, four-state, scan shift through all eight chains, shift hold at
  SS (+22.2 ps) and FF (+7.4 ps), clock tree at SS 278.8 ps and 66.9 ps, at FF
  190.0 ps and 62.7 ps: all pass.
* ``chain_hop``: setup +395.7 ps at SS and hold +119.2 ps at FF, pass.
* ``views_timing`` failed at TT::

     chain_in_valid       max    -10.9 ps  at chain_in_valid
   FAIL views_timing: tt chain_in_valid max: model slack 775.6 ps, block 786.5 ps, difference -10.9 ps

  and stood at -6.8 ps at SS and -9.1 ps at FF on the same port. The next
  worst port was ``rec_phase[20]`` at up to 3.7 ps; every other port was within
  1.3 ps.

Diagnosis: ``chain_in_valid``'s only load, a ``BUFx12f`` wire buffer, stood
91 um from the pin, so the port drove 91 um of wire. The TT view gives the
port 17.2 fF of input capacitance (3.2 fF in 1.1), and the model lumps that
wire at the pin, where the block's analysis sees it distributed behind the
driver. In the 1.1 layout every input's nearest cell lay within 35 um of its
pin (the farthest ``chain_in_data[19]``, whose view was the worst port at
4.5 ps). In the 1.2 layout two inputs lay further than 25 um: ``chain_in_valid``
at 91.2 um and ``rec_phase[20]`` at 39.1 um.

Fix: the routed ECO takes a setting ``ECO_PORT_REACH`` (um); an input port
with no cell within that distance of its pin gets a ``BUFx6f`` 2 um inside the
pin, before the ECO's repairs. 1.2 sets 25 um; the default adds none, so 1.0
and 1.1 are built as before (commit ``2ebcc96``). On the repaired route the ECO
then buffered both ports, inserted again one buffer for slew on two nets and 24
hold buffers, and rerouted 51 nets with no violation left.

On that layout, in the working build with THREADS=8, the ``views`` stage and
the own views and hop checks gave::

   PASS views_timing: ss worst +1.5 ps at chain_in_data[57], limit 10 ps
   PASS views_timing: tt worst +1.2 ps at chain_in_data[51], limit 10 ps
   PASS views_timing: ff worst +1.3 ps at chain_in_data[51], limit 10 ps
   ss setup: worst slack 395.7 ps at u_east/chain_in_data[2] over 65 bits
   ff hold: worst slack 119.2 ps at u_east/chain_in_data[29] over 65 bits

with ``chain_in_valid`` now within 0.5 ps and ``rec_phase`` within 1.0 ps at
every corner.

Status at the end of this run record: the release run of 1.2 from a fresh
clone of ``2ebcc96`` followed as run r20.
