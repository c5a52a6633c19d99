Placement of the full design
============================

This run takes the RTL through synthesis, floorplan, power grid, scan
replacement, global placement with scan stitching, and detailed placement,
with ``KES_PE`` = 31. Timing is at the SS corner with ideal clocks, placement
parasitics, 5% OCV, 10% on the SRAMs and 27 ps of setup uncertainty, on the
scan netlist with its clock gates.

.. image:: r07_placement.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis (without buffers and ties)
     - 64,170 (58,267)
   * - cell area at synthesis, without SRAMs
     - 8,205 um2
   * - die
     - 204.768 x 136.620 um, 51.1% starting utilization
   * - scan flops (clk chains 0 to 6, pclk chain 7)
     - 6,394 (903 or 904 each, and 67)
   * - placed cells, SLVT share
     - 65,310, 9.1%
   * - WNS / TNS, flow constraints
     - +18.3 ps / 0
   * - routing overflow estimate of the placer
     - 0.188 (0.113 before the M7 straps went to 10.8 um)
   * - placement check, slew, capacitance and fanout violations
     - 0

The tightest paths, from ``build/flow/reports/3_2_setup_paths.txt`` and
``3_2_register_paths.txt``::

   chain_in_valid (in) -> u_chain.read_pointer[2]          7 cells   slack  +18.3
   chain_in_valid (in) -> u_chain.chain_out_data[60]       6 cells   slack  +24.5
   u_mask.update_phase[1] -> u_mask.test_hits[10]          16 cells  slack  +50.5
   u_eye.u_tile1.head[0] -> u_eye.u_tile1.s1_forward       12 cells  slack  +57.3

The chain input crosses about 150 um from the west pin to ``fme_chain``, which
sits below the eye group next to the east pins, and then decides the local
queue's pop. Routing and the clock tree will eat most of the 18 ps.

Density by region
-----------------

.. list-table::
   :header-rows: 1

   * - region
     - density
     - registers by unit
   * - below record group
     - 46.4%
     - u_kes 42%, u_syndrome 41%
   * - south, west of keep-out
     - 49.5%
     - u_kes 32%, u_chien 31%, u_syndrome 22%
   * - south, east of keep-out
     - 48.8%
     - u_chien 43%, u_mask 15%, u_frame 12%
   * - below eye group
     - 33.8%
     - u_chain 44%, u_mask 36%
   * - middle column
     - 41.5%
     - u_eye 47%, u_mask 28%, u_regs 15%
   * - record channel
     - 32.6%
     - u_record 74%
   * - eye channel
     - 39.3%
     - u_eye 85%

Every region stays between 33% and 50%, so the imbalance of finding DR-7 does
not appear and no region guidance was needed. The placer arranged the units
differently from the plan's sketch, though: the solver sits below the record
group beside the syndrome unit that feeds it, and the eye tiles, mask tester and
registers fill the middle column.

Faults found on the way
-----------------------

* The CI check found 1,800 supply pins unconnected, all on buffers that
  timing-driven placement had added::

     CI FAIL place5414/VDD is not on VDD

  Both placement stages now run ``global_connect`` after their repairs, and the
  detailed stage checks the grid.
* At global placement 19 cells overlapped the monitor keep-out, eight of them
  with their centre inside, since the placer treats a blockage as density
  only::

     FAIL keep-out cells: 8 cells or rows inside _074878_ _076087_ ...

  The global placement stage now legalizes before it stitches the chains, so
  its database holds the keep-out, and the chains follow the final places.
* ``check_power_grid`` fails on cells that are not yet legal. The CI check runs
  it with ``-floorplanning``, and the detailed stage runs the full check.

Checks
------

* ``make ci-flow``: CI CHECKS PASS and CHECK FLOORPLAN PASS on the global
  placement.
* ``make test-check-floorplan``: the check passes on the placed database, and
  fails on the two spoiled copies::

     floorplan_moved_pin: FAIL pin sides: 402 pins, 1 misplaced {chain_in_data[17] and chain_out_data[17] differ in height or layer}
     floorplan_flipped_sram: FAIL record_b orientation: u_record.u_record_b.u_macro is MY, wanted R0

* ``signoff run --early`` on the placed database: lock, placement (taps),
  constrained, exceptions and sdc all pass, SIGNOFF PARTIAL.

Runtimes on 8 threads: synthesis 2 to 3 min, floorplan 7 s, grid 40 s, scan
replacement 10 s, global placement with stitching 9 min, detailed placement 1
to 7 min (the longer when setup repair has work).

Not checked here: hold, which needs the clock tree; routing and its overflow;
the timing of the same database in the sign-off modes beyond the early run.
