Release 1.0 sign-off
====================

``make signoff THREADS=8`` was run in a fresh clone of commit ``3fc5013`` with an
empty ``build/``. That commit adds the outline goal to the limits (die area at
most 27,976 um2) and moves the views' intermediate files and their run-time
copies of the cell libraries out of the views folder. Later commits of the
release add the unit benches and their make target, move the 2t+1 solver into
the reference model, and change CI and documents. None of them changes a flow
stage, the sign-off configuration, the testbench or an own check. The run took 125 minutes with CI and the unit benches sharing the
machine.

Every database from synthesis to the final layout matched run r15 byte for byte.
The outline came from the synthesized area as before::

   outline: cells 8201 um2, SRAMs 5969 um2, die 204.768 x 136.620 um, utilization 51.1%

The clock-tree stage buffered 2,638 hold endpoints, the routing stage 1,073 and
the ECO 6. The views folder held exactly the twelve hand-off files, and the
scratch folder the input slews and early delay arcs, with no library copy left.
Every view equals run r15's, apart from the date line of each SPEF.

The clone stood where the specification's locked limits could not be found, so
sign-off's ``lock`` check had nothing to compare (N/A), and the verdict counted
28 checks. The clone was then moved beside the locked limits and `make signoff`
run again in it (27 minutes). Every stage's stamp held, so nothing was rebuilt, and sign-off
and the own checks ran again with the lock compared.

In the same place ``signoff run signoff/amorgos_fme.toml --release`` then applied
the release bars, under which nothing may be open, and gave SIGNOFF PASS with
29 checks and the same figures. Sign-off's deck ran on 59 of the die's 294
windows in each run, drawn from the default seed. Three more draws of the deck
alone (``--only drc --seed`` 2, 3 and 4) passed as well, each on 59 windows.
How many windows the four draws share was not counted.

The verdicts and the own checks::

   first run:  SIGNOFF PASS amorgos_fme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   second run: SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release:  SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS slvt: SLVT share 9.21% (6111 of 66325), limit 32%
   PASS four_state: no control output unknown after reset, build/flow/6_final.v
   PASS scan_shift: every chain of build/flow/6_final.v shifts its pattern through exactly its length
   PASS shift_timing: ss, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS shift_timing: ff, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS clock_tree: ss insertion 286.3 ps, skew 55.1 ps
   PASS clock_tree: ff insertion 197.9 ps, skew 53.7 ps
   PASS views_timing: ss worst +4.5 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: tt worst +4.0 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: ff worst +4.0 ps at chain_in_data[7], limit 10 ps
   ss setup: worst slack 366.5 ps at u_east/chain_in_valid over 65 bits
   ss hold: worst slack 226.1 ps at u_east/chain_in_data[19] over 65 bits
   ff setup: worst slack 575.5 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.0 ps at u_east/chain_in_data[19] over 65 bits
   PASS chain_hop: ss
   PASS chain_hop: ff

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r16
   * - die area, goal at most 27,976 um2
     - 27,975 um2
   * - setup slack at SS, func and shift
     - +16.5 ps
   * - hold slack at FF
     - +7.8 ps
   * - cells of the final netlist, without taps and fillers
     - 66,325
   * - power on the workload (estimate)
     - 46.9 mW
   * - DRC markers beyond the stock rules, LVS
     - 0, clean
   * - static IR drop
     - 0.60% (VSS), 0.54% (VDD)
   * - coverage, lines and branches
     - 100% (825 lines), 100% (307 branches)
   * - mutants, all and control
     - 96.7% (29 of 30), 95.0% (19 of 20)
