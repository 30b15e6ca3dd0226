Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked with the requirements and the plan alone. Each row below is a fault
that they showed with a concrete case. The fix is now part of the
specification, and the last column names the bench run or layout run that
covers it. A second review of the plan added rows S1 to S5. The outline was
reshaped to about 1:4 after the RTL freeze, and one reviewer who had only the
requirements, the specification and the new floorplan scripts and pictures
checked it before the sign-off run. Rows T1 to T7 are what that review
showed. After release 1.0 the stuck-at test showed that the logic around the
memories could not be tested, and the memory wrappers gained a test read path
(specification, Test). One reviewer who had only the requirements and that
change worked it through, and rows U1 to U6 are what the review showed.
Release 1.2 adds a memory built-in self-test to each lane (specification,
Memory test). One reviewer who had only the requirements and that change
worked concrete cases through it on the RTL and a routed lane, and rows V1 to
V12 are what the review showed. Release 1.4 adds a launch-on-capture transition-delay test and
the timing mode ``atspeed`` (specification, Test, At-speed test). One reviewer
who had only the requirements and the specification worked concrete cases
through that subsection before the generator and the constraints changed,
and rows W1 to W11 are what the review showed. The reshape also retires the premise of R10, since the macro groups
no longer share any height.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The last pixel of one tile row and the first of the next hit the same
       word (bins (12,12) and (12,13), word 198). Forwarding on the address
       alone gives the new histogram the old one's word, and a flat region
       then carries 4096 counts into every tile row. The scan's first read
       also meets the last write.
     - The forward compare includes the histogram select bit. The scan starts
       three cycles after the tile's last pixel.
     - bench run ``forward``
   * - R2
     - high
     - With tile rows counted per frame, back-to-back frames of 4 tile rows
       need bank 0 for the last tile row of one frame and the first of the
       next at once, so the write window is zero.
     - Tile rows are counted from reset. The first and last half tile row of
       a frame read one table twice.
     - bench runs ``frames_low`` and ``frames_high`` (frames of 4 and 5 tile
       rows at lags of 128 and 224 rows)
   * - R3
     - high
     - After a reset in mid-traffic the apply stream starts a frame about 96
       rows before the build stream. Pairing the first start of frame of each
       stream gives every apply frame the next frame's tables for good.
     - Each apply frame pairs with the oldest build frame that started before
       it and has not been applied. An apply frame with none passes in bypass
       and sets an error bit. This holds only when the apply stream starts
       every frame whose build part came before the reset before the first
       build start of frame after it, or its delay line is emptied with the
       same reset (interface specification, Where requests meet).
     - bench run ``reset``
   * - R4
     - medium
     - A packet in frame F changes ``MAX_SPREAD`` and takes effect at F+1's
       start, which comes before the scan of F's last tile row. An apply-side
       setting taken at the build's start of frame changes in mid-frame on
       the output.
     - Thresholds are captured with each histogram at its first pixel. The
       frame height travels in the frame's pairing entry.
     - bench run ``config``
   * - R5
     - medium
     - A build frame of 255 rows leaves 63 rows of counts in the histogram
       being filled, and the next frame builds on them with no error.
     - A frame that is not whole tile rows of 64 beats sets the framing error
       bit, drops the rest of the frame, discards the histogram being filled
       and waits for a start of frame at least 1,024 cycles later.
     - bench run ``framing``
   * - R6
     - high
     - A flat tile has all samples at one level. Filling the other levels with
       that median gives a constant curve and a step-shaped table (98 maps to
       about 4 and 101 to about 252).
     - Rejected levels carry their neighbours' offset, the curve keeps a
       minimum step, one valid level gives a pure offset and none gives the
       identity.
     - bench run ``fit``
   * - R7
     - medium
     - The window tracker inside the gated expansion logic stops counting
       apply rows while the gate is off, and every table is refused.
     - Window tracking and apply-position counters run on the free-running
       clock. Only the expansion datapath is gated.
     - bench runs ``workload`` and ``bubbles`` with gating active; the gate
       enable in the mutant draw
   * - R8
     - high
     - 13,000 top cells at 53% fill 3.4 mm of a 150 um spine, and the supply
       trunks do not fit beside them.
     - The top's logic moves to a band of about 350 um between lanes 1 and 2.
       The spine carries only buses.
     - top runs 1 and 2 (run record Top grid and routing): overflow 530 in
       the spine, then 0 with the Metal2 and Metal3 adjustments
   * - R9
     - medium
     - A 140 um TopMetal1 trunk at 140 mW drops 0.94% by itself and leaves
       almost nothing of the top's share for taps and vias.
     - Trunks sized for about 0.75% (about 220 um a rail at 170 mW), under
       the five taps, with tap via arrays of several tens of cuts.
     - top runs 4 and 5 fed only at the five taps (run record Top grid and
       routing), and the project's own drop and current density script at
       1.25 times the workload
   * - R10
     - medium
     - A lane of 1,150 um leaves 48 um between the macro groups for about 170
       signals, six SRAM clock pins and their hold cells.
     - The lane is about 1,200 um wide with a gap of about 100 um. Bank and
       column selection sit in the table channel.
     - lane run 1: overflow 0 after global route, tightest gcell 89% beside
       the table macros
   * - R11
     - medium
     - A 0.25 ns SRAM clock advance takes a third of the skew limit, and
       every driven SRAM input still misses hold by about 0.65 ns at the slow
       corner.
     - At most 0.1 ns of advance, the skew shares of the specification, and
       hold delays on about 240 SRAM inputs a lane.
     - lane run 2 and its sign-off: SRAM clocks 0.05 to 0.07 ns early, skew
       0.107 ns, hold +0.051 ns at the fast corner with 220 hold cells; lane
       run 3 sign-off: skew 0.115 ns, hold +0.049 ns; the project's own flat
       insertion and skew script
   * - S1
     - medium
     - Frames of 8 tile rows with long pauses between frames. The rule
       "before apply reaches the middle of tile row g - 1" refuses the first
       table of the next frame, which the clamp does not read before that
       frame starts.
     - The window is defined by the tables that apply still reads: table g
       may be written once table g - 3 is finished with and until table g is
       first read. At a frame end all its tables are finished with.
     - bench run ``pause``
   * - S2
     - high
     - After an unpaired or dropped frame, build and apply tile-row numbers
       separate for good and every later table is refused.
     - Each pairing entry carries the frame's first tile row, unpaired frames
       are not counted, and a dropped frame still advances the count by its
       full height.
     - bench run ``unpaired``
   * - S3
     - medium
     - A framing error right after a complete tile row clears both
       histograms while the good row is still being scanned.
     - Only the histogram being filled is discarded. A running scan finishes
       and delivers its curve.
     - bench run ``framing``
   * - S4
     - medium
     - Packets before the first start of frame after reset are ignored, so the
       first frame always runs with reset values.
     - Packets are taken as soon as ``stat_ready`` is high. Each packet is one
       beat, so reset cannot cut one in half.
     - bench run ``config``
   * - S5
     - medium
     - A frame no taller than the stream lag is applied with the next frame's
       height, because the height is read at the apply start of frame.
     - The height is stored in the build frame's pairing entry and used by
       the apply frame that pairs with it.
     - bench run ``config`` (a frame of 1 tile row, then one of 3, at a lag of
       128 rows)
   * - T1
     - high
     - All five VSS taps sat on the inner TopMetal2 bar, behind the VDD bar
       that runs across the whole die (y 5287 to 5301 um north, 9.9 to 23.9
       um south), so the core ring could not reach them without a short.
     - Every tap is a TopMetal2 stub from its bar to the die edge. Each VSS
       stub crosses the VDD bar through a 3 um clear gap, and a TopMetal1
       bridge with a TopVia2 array on each end closes the bar for VDD.
     - top run 7 and its sign-off (grid, routing, DRC, LVS, IR); integration
       notes, Supply taps
   * - T2
     - medium
     - The band's figure was wrong: 374,000 um2 at 63% needs 481 um of rows,
       and the lanes' halos leave 119 rows (449.8 um) of a 472.5 um band.
       The placed top has 365,600 um2 in the band (65.8%), and 42 table-data
       registers of the expander stand in the soft-blocked spine.
     - The specification gives the measured fill (66% placed, about 71%
       routed) and says that those registers stand beside their lanes. A
       larger band would break the die area goal.
     - top run 7: global route with no overflow, tightest gcell 91%, no
       router violation
   * - T3
     - medium
     - The plan gave no workload power, so neither the IR nor the current
       limit could be checked against the via stacks (about 50 uA a lane rail
       stack at 70%, or 85 mW/mm2 of lane logic).
     - The integration notes give the sign-off power of each level, and the
       lane's analysis now feeds the supply at the 570 trunk landings of each
       rail.
     - lane and top sign-off (power, IR); own check ``check-ir-em`` with
       every metal and cut layer
   * - T4
     - low
     - The VSS ring has no TopMetal1 side in the east strip, though the plan
       said the strip carries the ring's east side.
     - The specification now says that only VDD has an east side. The VSS
       trunks end on both VSS bars, which the taps feed.
     - top sign-off (grid, IR)
   * - T5
     - low
     - The plan named TopMetal2 straps across the die, which the scripts do
       not draw and which would short the other rail's trunks.
     - The specification describes the bars and the north-south trunks.
     - none needed
   * - T6
     - low
     - The skew shares (0.25, 0.2 and 0.25 ns) sum to the 0.7 ns limit with
       nothing in reserve.
     - The shares stand, and the measured skew is held against the limit at
       every corner.
     - own check ``check-clock-tree`` at slow, typical and fast
   * - T7
     - low
     - The lane's TopMetal1 straps cover 5.8% of its area against the LEF's
       minimum density of 25%, and the lane abstract blocks TopMetal1 over
       the whole lane.
     - Metal fill of every layer, inside the lanes too, is the chip's, on
       the merged GDS (integration notes, What the chip adds). The density
       rules were not run here.
     - not covered: density rules not run
   * - U1
     - medium
     - The test multiplexer sits between the macro's read data and its
       register on the lane's worst path. At the slow corner the two-port
       read path ends at +0.440 ns in the flow, about 0.19 ns less than a
       direct connection would give, and the plan's 0.67 ns of read slack no
       longer holds.
     - The multiplexer stays. The specification now gives about 0.42 ns of
       read slack, which still leaves the 0.1 ns limit on SRAM clock advance.
     - lane sign-off (setup +0.420 ns, func, slow)
   * - U2
     - medium
     - No bench sets ``test_mode`` high, so the fold itself is checked by
       nothing that is independent of the RTL, and mutants inside it can
       survive.
     - The final-netlist equivalence proof leaves ``test_mode`` free, so the
       netlist's fold equals the RTL's. The wrappers' test bench checks the
       fold against the specification's table. Since the memory test, the
       sign-off bench's ``reset`` run also reads the table memories' fold in
       test mode and compares the four lanes' corrected pixels.
     - ``eq-final``; ``memory-fold`` test; sign-off bench run ``reset``
   * - U3
     - low
     - The ``test_mode`` arm of the two new selects is never taken by the
       sign-off bench, so two branches stay uncovered.
     - Accepted. The totals stay above 90%.
     - sign-off coverage
   * - U4
     - low
     - The plan and the interface still said that read data had nothing in
       front of its register and that ``test_mode`` only held the enables
       low, and no document gave the fold.
     - The specification's memory, timing and Test sections and the
       interface's ``test_mode`` rows were updated, with the fold's table.
     - none needed
   * - U5
     - low
     - A few macro pins stay unobserved (the ``A_REN`` inverters, the enable
       gates and the select stuck at 0), about 160 faults for the block.
       Folding ``A_REN`` onto the bit of ``A_WEN`` would always cancel.
     - Expected. The test report lists them under memory inputs and memory
       outputs.
     - stuck-at test report
   * - U6
     - low
     - The new read data declaration in ``glm_lut_ram`` sat under the label
       of the enable gate.
     - Moved beside the macro.
     - none needed
   * - V1
     - high
     - If the chip holds ``mbist_en`` high through the reset that follows a test, the test starts again and blocks the start-up clear and the identity table write, while ``stat_ready`` still rises 261 cycles after the release. After a test with no reset ``stat_ready`` also stayed high over overwritten memories.
     - ``stat_ready`` now falls at edge 1 of a test and stays low until a reset that is released with ``mbist_en`` low, so no beat is taken over tested memories.
     - sign-off bench run ``reset`` (``stat_ready`` at edge 1); planted-fault bench run ``modes``
   * - V2
     - medium
     - The port B capture gate took ``~test_mode`` in its enable, so in mode ``shift`` the timer stopped the clock there and the 64 capture registers and their chain links were timed in no mode.
     - The gate takes the hold signal alone, and the registers load zeros in test mode instead.
     - lane sign-off, mode ``shift``; scan shift check
   * - V3
     - medium
     - With no test running the lane's workload power rose from 19.07 to 20.27 mW, mostly from the controller's free-running registers. The 28 ``*_BIST_CLK`` pins draw nothing while their enables are low.
     - The controller's registers take a gated clock, open only while its input register is high or it is not idle. The BIST clocks stay ungated.
     - lane sign-off (power)
   * - V4
     - medium
     - The specification compared the test's power with the workload by counting active ports, but by Liberty energy a hist macro draws 4.70 mW in the test against 3.82 mW in the workload.
     - The specification no longer claims the comparison. The test's power is to be measured from gate-level activity of a whole test.
     - own check ``check-test-power``: lane 0's gate-level activity over a whole test gives 15.93 mW against 20.19 mW for the workload by the same method (release 1.2)
   * - V5
     - medium
     - Functional timing moved: the two-port read from +0.420 to +0.350 ns and lane hold from +0.066 to +0.042 ns. Some ``*_BIST_CLK`` pins sit on another leaf of the tree than their ``*_CLK``.
     - Accepted, with slack above zero. The specification now gives about 0.35 ns of read slack and says that the BIST clocks come from the same tree.
     - lane sign-off (slack); own checks ``check-clock-tree`` (56 pins) and ``check-bist-timing``
   * - V6
     - medium
     - About 240 functional macro inputs a lane, and the macro's own selection of them, are covered by neither the stuck-at test nor the memory test.
     - Accepted and stated in the integration notes (Memory test).
     - none needed
   * - V7
     - low
     - A reset or ``test_mode`` in mid-test drops ``*_BIST_EN`` next to functional accesses, against the macro's rule of no access in the cycle on either side.
     - The specification says so and why it is harmless: a reset must follow, and start-up rewrites every word.
     - none needed
   * - V8
     - low
     - The ``*_BIST_EN`` paths have no timing arc and are timed by nothing; the latest arrives 4.63 ns after the clock at the slow corner.
     - The own check ``check-bist-timing`` reports the latest arrival at every ``*_BIST_EN`` pin and fails it at one period.
     - own check ``check-bist-timing``
   * - V9
     - medium
     - The stuck-at test was not regenerated with the controllers in, so the 95% target was unverified.
     - The stuck-at test runs on the new netlists in ``make signoff``.
     - ``make scan-test``
   * - V10
     - low
     - The diagnosis procedure did not say how many pulses reach a flag or at what clock.
     - The specification and the integration notes give the shift count L - 1 - p at 25 MHz, with ``test_mode`` and ``scan_en`` raised together.
     - none needed
   * - V11
     - low
     - The claim that coupling between two bits of one word is detected holds for state coupling only unless the fault model is stated.
     - The specification now limits the claim and names the model of the planted-fault bench.
     - planted-fault bench, kind ``bits``
   * - V12
     - low
     - The integration notes still said the BIST ports were tied off, and the read slack and hold-cell figures of Timing and sizes were stale.
     - Both documents were updated.
     - none needed
   * - W1
     - high
     - A broken functional enable gate of a table bank (its output stuck at 0) passes every test. In test
       mode ``test_mode`` already holds that net at 0, and the fold taps the enable ahead of the
       gate, so no scan pattern sees it. The memory test selects the BIST pins inside the macro and
       never uses the functional enable. A hold-delay cell that the layout places between the fold's
       tap and a macro data pin escapes both tests in the same way.
     - The specification no longer claims that the stuck-at test covers the logic that drives the
       functional macro pins. It names the escape: the gates that hold the enables low in test mode
       and any cell between the fold's tap and the macro pin, counted as AU behind the memory
       inputs. Moving the fold's taps to the macro pins, and a functional test of the macro pins,
       are not done.
     - open: no test covers these faults; counted in the AU cause memory inputs of both tests
   * - W2
     - medium
     - The protocol did not place the ``scan_en`` edges against ``clk``. A tester that drops ``scan_en``
       anywhere in the load cycle, or raises it near the capture pulse, can race the clock at the
       flops.
     - The protocol now gives every edge: ``scan_en`` changes 0 to 10 ns after a ``clk`` edge at the port,
       as mode ``shift`` times it, the capture pulse lands on the cycle edge two shift periods after
       the last load pulse with the launch 8.333 ns before it, and the first unload pulse follows
       one shift period after the capture.
     - sign-off mode ``shift`` and own check ``check-flat-timing`` (``scan_en`` setup and hold against 40
       ns); gate-level run of ``make transition-test``
   * - W3
     - medium
     - Every scan flop has ``SCE``, ``SCD`` and ``RESET_B`` pins, and ``scan_en`` and ``rst_n`` are
       constant at both fast pulses, so their transition faults can never be launched and captured.
       Counted with the stuck-at classes they sit in the denominator and cap the coverage below the
       target.
     - The specification classes them as AU on lines of their own, and tie nets as UD (W10). The target
       stays at 85%, and the record gives the ceiling that these faults set.
     - ``make transition-test``, report lines by cause
   * - W4
     - medium
     - The clock-pin sentence (one of the two pulses is lost) contradicted the detection rule (a slow-to-
       fall fault needs the pin at 1 before the launch, which a clock pin never is), so about 30,000
       faults had three possible answers.
     - One rule: a late edge on a clock-network pin moves both pulses alike, the generator does not target
       these faults, and they count as ND on a line of their own.
     - ``make transition-test``, report line clock network
   * - W5
     - medium
     - Masking the endpoints of a path that cannot be closed at 120 MHz leaves a negative slack in mode
       ``atspeed``, which sign-off judges in every mode, and a false path without a written reason
       is not allowed.
     - The specification says that such a path would get a ``set_false_path -to`` in mode ``atspeed``
       alone, with its reason, from the same list that the patterns mask. Mode ``atspeed`` closed at
       both levels and flat without one.
     - sign-off ``slack`` in mode ``atspeed`` at both levels; own check ``check-flat-timing``
   * - W6
     - medium
     - If the lane's timing views held only the functional arcs, a path from a top register through a lane
       port into a memory wrapper's fold would be timed at the top without the fold and could pass
       while the real path misses.
     - The specification states that the lane's views leave ``scan_en`` and ``test_mode`` free, so they
       carry the fold arcs too, and that the flat timing decides for paths across a lane edge.
     - own check ``check-flat-timing``, mode ``atspeed``
   * - W7
     - medium
     - The DC current limit is an average over time, and the launch cycle recurs once a pattern. A static
       analysis of one cycle's power does not bound the droop right after the launch edge.
     - The specification calls the launch-cycle check a static bound on one cycle, stricter than the DC
       limit needs, and says that no check here analyses the dynamic droop.
     - own check ``check-launch-power``; dynamic droop open
   * - W8
     - low
     - The Test section said the port B capture registers see no pulse in test mode, and the Memory test
       section that their gate follows the hold signal and they load zeros. A bench written from the
       text cannot pick one.
     - The Test section now says that they load zeros while ``test_mode`` is high, which is what the RTL
       does (row V2).
     - ``make scan-test`` and ``make transition-test`` at the gates
   * - W9
     - low
     - "No chain ends on the first stage of the reset synchronizer" read as if the second stage could be on
       a chain, where a loaded 0 would reset the block during shift.
     - The Scan section now says that neither stage is scanned.
     - own check ``scan-shift-top``; the generator's check of flops that are not scanned
   * - W10
     - low
     - Read as the stuck-at rule, one of a tie net's two transition faults would be classed AU, although a
       tie never moves.
     - Both transition faults of a tie net are UD.
     - ``make transition-test``; ``make transition-test-selftest``
   * - W11
     - low
     - The diagnosis procedure raised ``test_mode`` and ``scan_en`` with ``clk`` still running at 120 MHz,
       so an unknown number of fast edges shifted the chain before the 25 MHz shift, and the wrong
       bit was read.
     - The procedure now stops ``clk`` low, raises both signals, waits one shift period and then shifts.
     - none needed
