Third look at the mutant survivors
==================================

After the second look, top mutants 1, 91, 93, 105 and 107 and lane mutants 6
and 106 were still answered only by reading the RTL. No legal input reaches any
of them, so the bench is unchanged. Six of the seven are now proved equal to
the RTL under the inputs that the specification allows, and the proofs are kept
in ``tests/mutants`` behind ``make mutant-proofs``. Top 93 stays open. Top 3
and 4 keep the answers of the second look.

How the proofs work
-------------------

- A script writes a copy of the module that holds the mutant, with the one
  change that the sign-off drew. Each change is a text replacement that must
  match exactly once, so an edit of the RTL that moves the line stops the
  proof.
- A harness holds the RTL module and the mutant copy side by side, with the
  same inputs and the same power-up state. It starts in reset, and reset may
  come again at any time.
- SymbiYosys proves by k-induction with Yices that the outputs agree. The
  harness also asserts that every register outside the mutant's reach is equal
  in both copies, and for the scan a set of facts about one scan. A scan is a
  fixed sequence, so each of its control registers is a function of the cycles
  since the start (the last word is read at 511 and busy falls after 540).
  These are proved in the same run and make the induction close in two cycles.
- The two test-mode cases use the equivalence checker through the
  project's synthesis and equivalence recipes, on a lane wrapper that holds
  ``test_mode`` low.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What is proved
     - Assumed besides reset
     - Run time
   * - Lane 6
     - ``u_fill.u_hist1.a_men`` ignores ``test_mode``
     - the synthesized mutant lane equals the RTL lane
     - ``test_mode`` and ``scan_en`` low
     - 2 s
   * - Top 107
     - ``u_fill.u_hist1.b_men`` of lane 3 ignores ``test_mode``
     - the same on the lane
     - ``test_mode`` and ``scan_en`` low
     - 2 s
   * - Lane 106
     - ``percent_level`` loaded in every cycle but the one with ``result_load``
     - every scan output equal in every cycle
     - nothing
     - 161 s
   * - Top 105
     - scan clock gate enable stuck at 1 (lane 2)
     - every scan output equal in every cycle
     - nothing
     - 78 s
   * - Top 91
     - ``pending_max_spread`` loaded at every edge of the scan clock (lane 3)
     - scan outputs equal in every cycle, ``level_ok`` and ``level_offset``
       whenever ``level_valid`` is high
     - request spacing
     - 92 s
   * - Top 1
     - bit 5 of lane 0's ``x_stage[1]`` stuck at 1
     - every corrected beat of lane 0's apply path equal
     - lane 0's table words, table writes and apply beats after
       initialization, no table write on a bank that an apply beat reads
     - 3 s

Run times are from one ``make -j4 mutant-formal`` and one ``make
mutant-equal`` on this machine.

Test-mode enables
-----------------

Lane 6 and top 107 change a histogram memory enable only while ``test_mode``
is high. The mutated lane, synthesized with ``test_mode`` tied low in the
wrapper, was proved equal to the RTL lane with registers free (mode replace),
all 1,121 compare points, and the checker's certificate was accepted.
``glm_top`` drives the ``test_mode`` pin of every lane from its own
``test_mode`` port, so the top inherits the result in functional use. That
last step is read from the RTL, not proved.

Lane 106
--------

No assumption is needed beyond reset. A division starts two cycles after a
search end and takes five cycles, while search ends come 16 cycles apart. So
``divide_level`` holds from the edge before ``result_load`` until
``percent_valid``, and the mutant's ``percent_level`` is right whenever
``percent_valid`` reads it.

Top 105
-------

The mutant adds clock edges only while the scan is idle. The timeline facts
show that every control register is at rest then. The harness also marks the
free-running registers (word and pair positions, pair sum, delay line, search
pair) that take a value at an edge the RTL's gate holds back. The scan reads
none of them before they are loaded again, because the search begins 20 cycles
after the start and the delay line is 18 stages deep. The sign-off's own check
starts from zeros without a reset, where the control registers need not be at
rest.

Top 91
------

The mutant differs only for a good request that waits for a busy scan. The proof
assumes that a good request comes at least 2,048 cycles after the request
before it. The specification gives more than that. A tile row is 4,096 pixels,
and after an abort a lane takes the first pixel of a new tile row 1,024 cycles
later at the earliest (interface specification, Lane ports). A scan is busy
for 541 cycles and a waiting request waits at most that long, so a good
request always finds the scan idle.

After a discarded histogram the mutant's ``level_ok`` and ``level_offset``
differ, but only while ``level_valid`` is low, and the curve fit reads them
only with ``level_valid``. Without the spacing assumption the induction fails
on exactly the expected case. A good request waits for a busy scan, and the
mutant's ``pending_max_spread`` moves from 257 to 769 while the RTL's holds.

Top 1
-----

Lane 0's table words hold its own entry in the two low fields, because the
expander writes lane 0's word as entry 1, entry 0, entry 0 and the start-up
words have three equal fields. A beat with x below 32 reads these two fields.
The stuck bit moves 64 from the right weight to the left one, so with equal
entries the row does not change.

The proof has three parts.

- From reset, by k-induction. The memory model keeps one word exactly, at an
  address that is free but fixed for the run, and the claim is for the beats
  that read it. As the address is any, every beat is covered. The run proves
  that every word written since reset has equal low fields, that
  initialization writes every address before the first read, that a left-half
  beat in the table stage reads equal left and right entries, and that all
  other registers are equal in both copies.
- A bounded row step from any state with those facts. The rows of a tracked
  beat are equal one cycle later and its corrected pixel two cycles later.
- The identity of the rows, for every entry and column. The solver cannot
  relate the products by itself (a bounded check of them in the full model
  had not finished after 5 minutes), so the identity is proved apart in one
  second and given to the row step on the design's own product terms. The
  row step is also given that equal operands give equal products and blends
  in the two copies.

Three assumptions stand under it.

- Lane 0's table words repeat the entry in their two low fields. This is read
  from the expander and the top's wiring, not proved.
- Table writes and apply beats come after initialization. Both follow frames,
  which wait for ``stat_ready`` (interface specification, Status).
- No table write meets an apply read of the same bank. Outside the lag bounds
  the specification leaves that read undefined (interface specification, Where
  requests meet).

Two steps of the proof rest on reading the RTL and are not proved: that lane
0's table words repeat the entry in their two low fields (the first assumption
above), and that the row step's product sums and blends are the design's and
are equal in the two copies for equal operands, since the mutated column bit
feeds neither the multipliers nor the blend except through their operands.

The memory model is the project's own. It behaves as the kit's model at the pins the design
drives, and a write holds the output. Reads of other addresses return one free
word, the same for all six memories, which no claim reads.

Top 93 stays open
-----------------

The mutant sets ``level_valid`` in every cycle but the one after
``percent_valid``. Each level is then stored one cycle later and rewritten
until the next level comes. After the fit, the raw level 31 is rewritten, and
the next good scan rewrites all 32 slots before the fit starts again. This is
the reading of the second look, backed by its paired simulation. A proof needs
both curve fits in the harness and a bound on the fit's run time, since a good
scan must not meet a fit in progress, and the fit's run time depends on the
gaps of the curve. That proof has not been written.

Checked on bad input
--------------------

``make mutant-proofs-selftest`` runs each proof once on input that must fail.

.. list-table::
   :header-rows: 1

   * - Proof
     - Bad input
     - Result
   * - Lane 6
     - ``test_mode`` left free
     - differs at ``u_lane.u_fill.u_hist1.u_macro.A_MEN``
   * - Top 107
     - ``test_mode`` left free
     - differs at ``u_lane.u_fill.u_hist1.u_macro.B_MEN``
   * - Lane 106
     - no reset at the start
     - an output differs in frame 5
   * - Top 105
     - no reset at the start
     - an output differs in frame 5
   * - Top 91
     - ``max_spread`` taken from the request port at the start, which legal
       input reaches
     - the good scan's ``max_spread`` differs in frame 9
   * - Top 1
     - an apply beat before initialization
     - the lower entries differ (1006 and 1023, a memory's power-up output) in
       step 4

Frames of the scan runs are half cycles. The bounded checks of the scan runs
use ABC's bmc3, which reports outputs 6 and 0 of the model for lanes 106 and
105. In the order the harness states them, these are the ``level_index`` and
``read_enable`` comparisons.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Top, all (of 30)
     - Top, control (of 20)
     - Lane, all (of 30)
     - Lane, control (of 20)
     - Coverage, lines and branches (top, lane)
     - Bench time (top, lane)
   * - before
     - 27
     - 16
     - 29
     - 19
     - not rerun
     - not rerun
   * - after
     - 27
     - 16
     - 29
     - 19
     - 99.9 and 99.8 %, 99.8 and 99.5 %
     - 1.64 s, 1.61 s

The before row is a mutants-only run on the same RTL and bench. The figures
do not move, because the check counts only bench runs. The runs from random
starts pass (49 of 49). The case tests use their own testbench and were not
rerun, since the bench is unchanged.

Commands
--------

::

    make mutant-equal mutant-equal-selftest                 # 28 s
    make -j4 mutant-formal mutant-formal-selftest           # 2 min 42 s
    make mutant-proofs                                      # all proofs, one at a time
    make mutant-proofs-selftest
    signoff run signoff/glm_top.toml --only bench,coverage,mutants --out build/h_mutants/top_after
    signoff run signoff/glm_lane.toml --only bench,coverage,mutants --out build/h_mutants/lane_after
    make random-start

``MUTANT_BUILD`` sets the output folder (``build/h_mutants/proofs`` by
default), and ``MUTANT_PROOF_TIMEOUT`` the time-out of one proof in seconds
(3,600 by default).

What did not work
-----------------

- Property-directed reachability (ABC pdr) on two whole scans ran for 20
  minutes without an answer. Plain k-induction without the timeline facts
  failed on unreachable states, such as a search end during a division.
- The equivalence checker, given the two scans of lane 106 as a sequential
  problem, ended inconclusive with no relation found between the registers.
- Keeping all 768 table words in the top 1 proof stalled the induction for
  more than 10 minutes, which led to the single kept word.
- The first spacing assumption of top 91 was judged in both halves of the
  clock cycle. Right after a request it then forbade the request itself, so no
  good request could happen and the proof passed with nothing to prove. The
  reached mutant exposed it by passing where it had to fail. The assumption is
  now judged while the clock is low.
- The trace writer of this Yosys stops on the witnesses of ABC's bounded check
  in the multiclock runs. Those runs end with an error after the engine has
  found the failure, and the run script reads the engine's verdict instead.
