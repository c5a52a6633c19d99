Hand-off views against the routed block
=======================================

The timing models of the r10 layout were compared with the routed block, port
by port, and two of them were abutted to time the chain hop. Both checks are
new (``make -f scripts/checks.mk check-views check-hop``). The block is timed
in OpenROAD from the database and the parasitics that the models were written
from, the models in sta through a one-instance wrapper, both under
``scripts/port_timing.sdc``.

Drivers and loads counted twice
-------------------------------

The first models were written from the functional constraints with only the
clock ports' drivers taken out. Against the block, the chain inputs' setup read
up to 32 ps and every output's clock-to-output about 10 ps pessimistic (SS, no
derates)::

   chain_in_data        max    -32.4 ps  at chain_in_data[9]
   out_valid            max    -11.3 ps  at out_valid

``write_timing_model`` counts the SDC's driver of each input and load of each
output into the arcs, and the chip counts them again from its own netlist.
Written without drivers and loads, the outputs' late side agreed within 0.3 ps,
but the inputs' setup was now up to 18 ps optimistic on the chain inputs,
whose nets from the west edge are long: the setup arcs are scalars, written at
the zero input slew left by removing the driver. The views script now measures
the slew that the specified driver gives through each input's net in a first
session, and writes the model at those slews in a second.

The resets' bound in the functional SDC (450 ps from the pin, clock latency
ignored) came out as setup arcs against ``clk`` and ``pclk`` at -195 ps and
-61 ps, which disagreed with the block by 44 to 69 ps and mean nothing to the
chip. The models now carry no arcs for ``rst_n`` and ``presetn``.

Result
------

.. list-table::
   :header-rows: 1

   * - worst model minus block
     - SS
     - TT
     - FF
   * - inputs, setup and hold
     - +5.9 ps
     - +5.0 ps
     - +4.6 ps
   * - outputs, late side
     - +0.3 ps
     - +0.2 ps
     - +0.2 ps
   * - outputs, early side
     - +33.8 ps
     - +24.9 ps
     - +18.9 ps

The early side of the outputs still fails the 10 ps agreement. A model arc has
one delay, from the late analysis, while the block's early analysis takes the
library's smaller pin capacitances and the earlier clock edge, so the block's
earliest clock-to-output is shorter::

   FAIL views_timing: ss out_uncorrectable min: model slack 485.9 ps, block 452.1 ps, difference +33.8 ps

Two abutted models meet the hop with wide margins::

   ss setup: worst slack 366.6 ps at u_east/chain_in_valid over 65 bits
   ss hold: worst slack 246.8 ps at u_east/chain_in_data[19] over 65 bits
   ff setup: worst slack 575.6 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 130.6 ps at u_east/chain_in_data[19] over 65 bits

Not covered
-----------

The block side used the flow's own extraction. Sign-off's parasitics of this
layout were not at hand (its last whole run was on the r06 layout), and the
clean rebuild runs the check with them at SS and FF.
