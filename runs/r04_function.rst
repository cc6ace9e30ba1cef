Run 4: benches, mutants and protocol models
============================================

The function checks of sign-off (``signoff run signoff/NAME.toml --only lock,design,bench,mutants``) and the
protocol models (``make model``) on the RTL of commit ``7102def``.

.. csv-table::
   :header: check, afwd_port, afwd_top

   bench runs, 12 of 12 pass, 11 of 11 pass
   link data per mille (workload), 969, 969 (lowest of 16 directions)
   wake-up, 5 core cycles (counted from the pointer's write edge), 6 (estimate from latencies)
   ingress, , 1000 beats per 1000 cycles
   mutants caught, "29 of 30, 17 of 20 in control logic (bars 26 and 14): pass", "22 of 30 and 11 of 20 at first; 26 and 18 after better tests: pass"

Both benches also pass in the four-state simulator (``make bench``, seeds 1 to 3 at the port, 1 at the top).

.. csv-table:: Protocol models
   :header: model, states, time, result

   link credit, one reset at either end and one lost or corrupted control flit, "8,243,523", 86 s, no error
   link credit, two resets, "18,758,811", 205 s, no error
   link credit, progress (every packet delivered or dropped and every credit home can be reached), "916,611", 27 s, no error
   sprayer loop with a two-cycle registered boundary, "809,320", 162 s, no error
   "sprayer loop, two owners of the pool (must fail)", 609, 0 s, fails as expected
   "link credit, START reports its held count as sent (must fail)", "147,737", 1 s, fails as expected
   "link credit, no restart counts (must fail)", "21,153", 0 s, fails as expected

What the runs decided:

- The top's mutant check could not start at first: with no mutant on, its workload run failed on the design as the
  mutant check reads it, with zero flits 1 to 3 in every ejected beat. The ejection gather wrote a flit with a
  variable part-select, which that reading turns into a 512-bit select from a 128-bit vector with a negative start;
  Verilator returns zeros for it where the standard keeps the in-range bits. The gather now writes each flit under
  its own fixed index, proven equal to the old form.
- The port bench's ``link_start`` run, derived from the link model's counterexamples, found that padding took only
  idle read slots, so later words of a cut packet joined the padding and the START waited up to 300 ns. Fixed in
  commit ``f720d3e``; the first START now leaves 7 to 9 ns after a restart.
- The top's 17 surviving mutants clustered in the port credit unit's START timing, the DIRECT table's write enables,
  the crossbar's round robin, the clock regions' hold timers and a PCS clock mux select in test mode. New checks (a
  DIRECT sweep through every port, crossbar rotation, class limits, START timing at the pins, a run on scan_clk, a
  relay cut behind crossbar contention, padding into a stopped transit) brought the count to 26 of 30 and 18 of 20.
  Survivors 12, 19, 20, 27, 102 and 107 remain; the bench's README explains those that no pin can show.
