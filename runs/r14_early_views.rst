Early timing models
===================

In run r13 the models' clock-to-output on the early side was up to 33.9 ps
later than the block's (``out_uncorrectable`` at SS), since a model arc has one
delay, taken from the late analysis. Reading the paths showed where the
block's early clock-to-output comes from: with no derates, the early analysis
takes the smaller end of each pin's capacitance range, for example 1.84 fF
against 2.45 fF at the first clock buffer, so the clock reaches the launching
register 15 ps earlier, and the data path adds 5 ps more::

   late:   218.49 ^ u_chain.chain_out_valid$_SDFF_PN0_/CLK ... 356.53 v chain_out_valid (out)
   early:  203.32 ^ u_chain.chain_out_valid$_SDFF_PN0_/CLK ... 335.93 ^ chain_out_valid (out)

The views stage now writes a third model for each corner from run-time copies
of the cell libraries with every range closed to its smaller end, and
``flow/early_view.py`` puts its delay arcs together with the constraint and
clock-tree arcs of the corner's model, which matched the block already. The
chip reads the result with ``read_liberty -min``.

The checkout of run r13 was brought forward to commit ``660f223`` and
``make signoff`` was run in it again. Only the views stage, the sign-off run and
the own checks ran, since no other stage's inputs had changed. The bench had
its twelfth run (counters) by then.

Results::

   SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views_timing: ss worst +4.5 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: tt worst +4.0 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: ff worst +4.0 ps at chain_in_data[7], limit 10 ps
   ss setup: worst slack 366.5 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.0 ps at u_east/chain_in_data[19] over 65 bits
   PASS chain_hop: ss
   PASS chain_hop: ff

Every other own check passed with the figures of run r13, and ``make signoff``
ended without error.

.. list-table::
   :header-rows: 1

   * - worst model minus block
     - run r13
     - this run
   * - outputs, either side, SS
     - +33.9 ps
     - +0.2 ps
   * - outputs, either side, FF
     - +19.1 ps
     - -0.3 ps
   * - any port, any corner
     - +33.9 ps
     - +4.5 ps (``chain_in_data[7]`` hold, SS)
   * - chain hop hold at FF
     - +130.6 ps
     - +119.0 ps

The hop's hold margin is 11.6 ps smaller, since the early model gives the
early clock-to-output that the late one hid.
