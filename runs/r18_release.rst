Release 1.1 sign-off
====================

``make signoff THREADS=8`` was run in a fresh clone of commit ``53b9287``, beside
the locked limits, with an empty ``build/``. It builds and signs off release 1.0
and then the image-freeze ECO on the 1.0 database. Later commits change only the
patch's benches (the counters unit bench's new ports, the offsets of the core
reset sweep, one message of the eye unit bench) and documents. Their benches
passed sign-off's ``design``, ``bench``, ``coverage``, ``gatesim`` and ``mutants``
on the same ECO database (run r17). The run took 179 minutes, with CI and
two deck draws sharing the machine for part of it.

Release 1.0
-----------

Every database from synthesis to the final layout matched run r16 byte for byte.
The routing stage's timing ECO again buffered 6 hold endpoints. Sign-off and the
own checks gave the figures of run r16::

   SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS slvt: SLVT share 9.21% (6111 of 66325), limit 32%
   PASS clock_tree: ss insertion 286.3 ps, skew 55.1 ps
   PASS clock_tree: ff insertion 197.9 ps, skew 53.7 ps
   PASS views_timing: ss worst +4.5 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: tt worst +4.0 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: ff worst +4.0 ps at chain_in_data[7], limit 10 ps
   ss setup: worst slack 366.5 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.0 ps at u_east/chain_in_data[19] over 65 bits
   PASS chain_hop: ss
   PASS chain_hop: ff

The four-state, scan shift and shift timing checks passed as well. Sign-off's
slack figures were +16.5 ps of setup at SS and +7.8 ps of hold at FF, and its
``record`` check found all 18 recorded figures within 2%.

Image-freeze ECO
----------------

The ECO run matched run r17 byte for byte, from the routed ECO database to the
final one: 89 cells added, none moved, 207 nets routed again by the script and
242 changed in all, and the same slack at every step. Sign-off and the own
checks of the ECO::

   SIGNOFF PASS amorgos_fme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS slvt: SLVT share 9.29% (6167 of 66414), limit 32%
   PASS four_state: no control output unknown after reset, build/eco/6_final.v
   PASS scan_shift: every chain of build/eco/6_final.v shifts its pattern through exactly its length
   ss: hold at SI pins, 6394 of 6394 timed, worst slack 27.5 ps, 0 violations
   PASS shift_timing: ss, no hold violation at SI pins, every scan flop clocked with scan_en free
   ff: hold at SI pins, 6394 of 6394 timed, worst slack 7.8 ps, 0 violations
   PASS shift_timing: ff, no hold violation at SI pins, every scan flop clocked with scan_en free
   PASS clock_tree: ss insertion 286.4 ps, skew 55.7 ps
   PASS clock_tree: ff insertion 198.0 ps, skew 54.4 ps
   PASS views_timing: ss worst +4.5 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: tt worst +4.0 ps at chain_in_data[7], limit 10 ps
   PASS views_timing: ff worst +4.0 ps at chain_in_data[7], limit 10 ps
   ss setup: worst slack 366.6 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.1 ps at u_east/chain_in_data[19] over 65 bits
   PASS chain_hop: ss
   PASS chain_hop: ff

Sign-off's frozen check found no change to the ports, pins, pin order,
outline, placement or clock tree beyond the one listed sink, and its goals
held: no cell moved, 89 added (at most 178) and 242 nets rerouted (at most
414). Setup was +13.4 ps at SS and hold +7.8 ps at FF, ``rtl`` left 91 of
19,999 points to its random runs, and ``record`` found all 18 recorded figures
within 2%.

The deck ran on 59 of the die's 294 windows in each part. Since the ECO layout
equals run r17's, the three further draws made on it there (seeds 2 to 4) hold
for this release; each passed on 59 windows. The report does not name the
windows, so how many distinct windows the four draws reached is not known.
