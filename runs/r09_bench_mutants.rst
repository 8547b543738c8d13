Bench runs for the surviving mutants
====================================

The mutation check of r07 and r08 passed with four survivors. Two bench runs were extended, and the
sign-off's bench, coverage, mutation and gate-level checks were run again (``--only
bench,coverage,mutants,gatesim``) on the routed netlist of r07.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - outcome
   * - 99, ``~stale`` stuck at 1 in channel 0's ingress accept
     - a beat is taken in the cycle that a stale descriptor is discarded, so a start in the next
       symbol's first beats is missed
     - killed: the codewords run now ends with a case of stale lists (a ``none`` entry before a start
       at index 0, an unmatched start, three stale entries, two lists that arrive late), and fails with
       ``codeword 1 of channel 0: half 0 count 808 ..., expected ... count 512``
   * - 106, ``!bist_fail`` stuck at 0 in the collar of channel 0's table 2
     - that collar never sets its fail flag
     - killed: bist_fault seeds a stuck bit in all 13 macros and runs March C- once for each mask
       ``1FFF << low``, checking the fail mask and the first macro and address each time
   * - 22, ``(state == IDLE) & (req_seen != ack_toggle)`` stuck at 1 in the register file
     - the request registers reload every cycle, not only when a request starts
     - survives, equivalent: they are read only in DECODE and TABLE, and the front end holds them
       from its toggle until the acknowledge, so every load before use takes the same value
   * - 16, clock inverted at the word gate of resequencer list 10
     - list 10's head register loads at the falling edge, half a cycle early, with the same data
     - survives, equivalent in zero-delay simulation: its readers at the next rising edge are masked
       that cycle (``nonempty`` or ``known`` still 0); in silicon it is a timing fault for timing analysis

Each killed mutant was applied by hand to a copy of the RTL and the bench failed on it; the true RTL
passes all twelve runs. The two equivalent mutants were also run in lockstep with the true RTL over
the twelve runs and a stress case of 4,000 out-of-order frames on flow 5, comparing every output at
both clock edges: no output differed, while the mutated registers did. The bench now takes about
17 s; bist_fault went from 0.2 s to about 2 s.
