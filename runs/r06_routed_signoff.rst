First routed block through sign-off
===================================

The ``KES_PE`` = 31 placement went through the whole back end (``make views``,
six threads) and then through the full sign-off run. Every timing, clock,
layout and deck check passed. The verdict was FAIL on two items outside the
layout: 17 unread APB inputs (``structure``) and the missing row of
``runs/signoff.csv`` (``record``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other figures
     - time
   * - placement (input)
     - +18.3
     - not repaired
     - 14,615 um2, 53%
     -
   * - clock tree, after repair
     - +11.9
     - +9.9
     - 2,638 hold buffers, 15,003 um2
     - 2 min
   * - global route, before repair
     - -0.4
     - -5.6
     - no overflow, M2 busiest
     -
   * - global route, after repair
     - +10.7
     - +14.9
     - 7 buffers, 1,081 hold buffers
     - 7 min
   * - detailed route, extracted
     - +6.2
     - +0.8
     - 0 violations after 5 passes, 426 mm of wire
     - 30 min
   * - ECO
     - +6.2
     - +0.8
     - nothing failed, database unchanged
     - 1 min
   * - final, sign-off
     - +7.0
     - +0.8
     - 0 DRC markers, 15,083 um2, 54%
     - 2 min

The WNS at the stages is the flow's own, with ``scan_en`` free. Sign-off's
figures are the worst over the functional and shift modes. Its worst setup
path is still the chain input, ``chain_in_valid`` to
``u_chain.chain_out_data[18]``, and its worst hold path is an SRAM address,
``u_record.sram_address[2]`` to ``u_record_a``'s ``addr_in[2]``, both at the
corners named. The views took 5 minutes more.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion (ps)
     - latest sink (ps)
     - skew (ps)
   * - SS
     - 232
     - 264
     - 50
   * - TT
     - 179
     -
     -
   * - FF
     - 150
     - 183
     - 49

These are midway between early and late arrival, from the final extraction,
and the TT mean is sign-off's. Sign-off read 43.7 ps of skew, 18 ps of port
register offset (limit 44 ps) and a 48.8 ps clock edge at TT (limit 60 ps).
The project's own clock check, with late arrivals and the port's driver,
read::

   PASS clock_tree: ss insertion 287.4 ps, skew 54.4 ps
   PASS clock_tree: ff insertion 198.9 ps, skew 53.4 ps

Other figures from sign-off: static drop 1.06% (7.4 mV), 46.9 mW, SLVT share
9.2% (the project's check), 17,759 DRC markers in the rules that stock blocks
break too, and none in any other.

Open
----

* Hold at FF has 0.8 ps to spare at the SRAM address inputs. Global routing
  repaired hold to a 15 ps margin, and extraction took 14 ps of it back on
  these paths.
* The 1.06% drop is over the grid's 1% design target, though inside the 2%
  limit.
* ``structure`` fails on unread inputs (``apb_addr[1:0]``, ``apb_enable`` and
  14 bits of ``apb_wdata``). They need either a listed reason or a change in
  the RTL.
