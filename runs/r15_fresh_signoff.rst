Sign-off from a fresh clone of the final scripts
================================================

``make signoff THREADS=8`` was run in a fresh clone of commit ``a3c023a`` with an
empty ``build/``: the scripts of run r14, with the early timing models, the
ECO's hold margin and the twelve-run bench. Later commits change only documents
and run records. The run took 100 minutes while other work shared the
machine. Every database up to the routed one matched runs r10, r12 and r13
byte for byte, and the ECO stage again buffered six endpoints.

The verdict and the own checks::

   SIGNOFF PASS amorgos_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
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
   PASS chain_hop: ss
   ff setup: worst slack 575.5 ps at u_east/chain_in_valid over 65 bits
   ff hold: worst slack 119.0 ps at u_east/chain_in_data[19] over 65 bits
   PASS chain_hop: ff

Every figure of the sign-off report equals that of run r14, which had the same
layout, except the simulation time of the bench (7.2 s against 9.2 s).
