Sitiawan-GLM specification
==========================

The unit matches the gray levels of a test die to its reference, tile by tile,
before the defect detector subtracts the two images. It is built in IHP SG13G2
at 120 MHz (8.333 ns) as one top level, ``glm_top``, that holds four copies of a
hardened lane partition, ``glm_lane``. Each lane owns one 64-pixel band of a
256-pixel swath and holds five SRAM macros, so the unit has 20.

This document is the specification. The ports, packets, registers and the
outcome of every collision are in the interface specification. The reference
model follows this text bit for bit.

Data flow
---------

Every cycle the build stream can carry one reference and test pixel pair per
band, and the apply stream one delayed test pixel per band. The four lanes do
the same work in lockstep.

1. Each pixel pair increments one bin of the joint histogram of its tile.
2. When the last pixel of a tile row (64 rows of 64 beats) has been binned, the
   two histogram macros swap. The finished one is scanned for the 25th, 50th and
   75th percentile test level of each reference level and cleared behind the
   scan.
3. Levels with too few samples or too wide a spread are rejected and filled
   from their valid neighbours. The offsets are smoothed, and the curve is
   forced monotonic with a minimum step. The lane hands the curve to the top.
4. The top collects the four curves of a tile row and expands them into
   256-entry lookup tables, each the inverse of a curve. Each lane's table word
   holds three tile columns (left neighbour, own, right neighbour).
5. On the apply stream each lane reads the tables of the two tile rows nearest
   to the pixel, picks the two tile columns nearest to it, and interpolates
   bilinearly to a 10-bit corrected pixel.

Sizing parameter
----------------

``CURVE_POINTS`` (written N below) is the number of reference levels and so of
curve points. It is a constant of the shared package ``glm_pkg``. The
requirements accept 24 to 32.
The histogram always has 32 test levels and needs 16 N words of the 512.

N is set to 32. The plan estimated 15,000 cells a lane and 13,000 of the top's
own, about 73,000 placed in all. The first synthesis at N = 32 gave 10,426
cells a lane and 10,935 of the top's own, and the routed lane holds 13,144
placed cells with its clock tree, hold and repair buffers. N is already at
the top of the accepted range, so the unit is smaller than planned rather than
padded. The planned size is now about 13,100 placed cells a lane and about
14,000 of the top's own, about 66,500 in all.

Numbers
-------

All levels and curve values are 8.2 fixed point, so a pixel value v sits at
4v. A reference level covers the pixel values v with ``(v * N) >> 8`` equal to
it. Its centre is

    Rc[r] = floor((1024 r + 512) / N) - 2

which is 32 r + 14 for N = 32. A test level t = v >> 3 covers the positions
32 t - 2 to 32 t + 30. ``MIN_STEP`` = floor(256 / N) (8 for N = 32).
``RECIP[k]`` = floor((65536 + floor(k / 2)) / k) for k = 2 to N - 1.
``>>>`` below is an arithmetic shift, which rounds towards minus infinity.

Histogram
---------

Bin (r, t) of a pixel pair (ref, test) is r = (ref * N) >> 8 and t = test >> 3.
It lives in word 16 r + (t >> 1), bits 15:0 for even t and bits 31:16 for odd
t, of the histogram being filled. A tile holds at most 4096 samples, so a
16-bit count never wraps.

The update pipeline follows the requirements. The word address is registered
and drives read port A. The read word is registered one cycle later. In the
next cycle the word, taken from that register or forwarded from the writes of
the two previous cycles, gets its half incremented and is written through port
B. Forwarding compares the histogram select bit and the word address of each
write with the word being updated and takes the newest match, so a run of one
bin never stalls and no count leaks across the swap. The macro gives
undefined data when port A reads a word that port B writes at the same edge;
that read is always replaced by a forwarded word.

The swap happens after the pixel that the top marks as the last of the tile
row. The scan of the finished histogram starts at least three cycles after that
pixel, when its last write has landed.

Percentile scan
---------------

For each reference level r the scan reads the 32 counts c[0..31] and forms
n = sum of c and the cumulative counts C(t) = c[0] + ... + c[t] (C(-1) = 0).
For q = 1, 2, 3:

- target = (n q) >> 2
- t_q is the smallest t with C(t) > target
- frac = target - C(t_q - 1)
- P_q = 32 t_q - 2 + floor(32 frac / c[t_q])

P_q is a signed 11-bit value from -2 to 1021, and is only computed for n > 0.
Each word read is written back as zero, so the histogram is clear when the scan
ends. The scan reads 16 N words and has a fixed length.

Curve fit
---------

The thresholds ``min_count`` and ``max_spread`` are those in force when the
first pixel of the tile row arrived (see Configuration in the interface
specification).

1. Level r is valid when n > 0, n >= min_count and P_3 - P_1 <= max_spread.
   A valid level has the offset d[r] = P_2 - Rc[r].
2. Rejected levels are filled. With no valid level, d[r] = 0 for every r. A
   rejected level with valid levels on both sides, a the nearest below and b
   the nearest above, gets
   d[r] = d[a] + (((d[b] - d[a]) (r - a) RECIP[b - a] + 32768) >>> 16).
   A rejected level with valid levels on one side only takes the offset of the
   nearest one.
3. Smoothing: e[r] = (d[r-1] + 2 d[r] + d[r+1] + 2) >>> 2, with d[-1] = d[0] and
   d[N] = d[N-1].
4. C[r] = Rc[r] + e[r], clamped to 0 to 1023.
5. Monotonic limit: M[0] = C[0] and M[r] = max(C[r], M[r-1] + MIN_STEP).

M[r] is an 11-bit unsigned value (at most 1023 + (N - 1) MIN_STEP). A tile with
one valid level gives a pure offset, and a tile with none gives M = Rc, whose
table is the identity.

Lookup table expansion
----------------------

For r = 0 to N - 2 the top forms SP[r] = Rc[r+1] - Rc[r], D[r] = M[r+1] - M[r]
(at least MIN_STEP) and islope[r] = floor(4096 SP[r] / D[r]). For each test
value v = 0 to 255, with x = 4 v:

- x < M[0]: y = Rc[0] - (M[0] - x)
- x >= M[N-1]: y = Rc[N-1] + (x - M[N-1])
- otherwise, with M[r] <= x < M[r+1]: y = Rc[r] + (((x - M[r]) islope[r]) >> 12)

The entry is y clamped to 0 to 1023. With M = Rc every islope is 4096 and the
entry is 4 v.

Lane i's table word at address v holds tile column i - 1 in bits 9:0, column i
in bits 19:10 and column i + 1 in bits 29:20. Bits 31:30 are zero. The outer lanes repeat their
own column for the missing neighbour: lane 0's word holds columns 0, 0 and 1,
and lane 3's holds 2, 3 and 3.

Interpolation
-------------

A pixel at column x (0 to 63) of its band and row y (0 to 63) of tile row g
uses two table rows and two tile columns.

- Columns: for x < 32 the left value L is bits 9:0 and the right value R bits
  19:10 of each word; for x >= 32, L is bits 19:10 and R bits 29:20. The right
  weight is wx = {~x[5], x[4:0], 1} (2 x + 65 or 2 x - 63, out of 128), which
  puts tile centres at column 31.5.
- Rows: for y < 32 the upper table is tile row g - 1 and the lower g; for
  y >= 32 the upper is g and the lower g + 1. The lower weight is
  wy = {~y[5], y[4:0], 1}. In the first half of a frame's first tile row the
  upper table is g, and in the second half of its last tile row the lower
  table is g (the vertical clamp).
- h = L (128 - wx) + R wx for the upper and the lower word (17 bits each),
  v = hU (128 - wy) + hL wy (24 bits), and the corrected pixel is
  (v + 8192) >> 14, which never exceeds 1023.

A pixel in bypass (see Frame pairing) comes out as 4 v.

Histogram and table memories
----------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_hist0``, ``u_hist1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.5 x 219.8 um)
     - one is filled (A reads, B writes) while the other is scanned (A reads,
       B writes zero)
   * - ``u_lut0`` to ``u_lut2``
     - RM_IHPSG13_1P_256x32_c2_bm_bist (416.6 x 118.8 um)
     - the table of tile row g lives in bank g mod 3

Tile rows g are counted from reset and never restart at a frame. At the slow
corner the two-port macro gives read data 6.6 ns after the clock and the
single-port one 5.1 ns, so read data is registered next to the macro behind
nothing but the test multiplexer of its wrapper. Every ``*_DLY`` pin is tied to
1 and every ``*_BIST_BM`` pin to all ones, and the other BIST pins belong to the
memory test (Memory test). While ``test_mode`` is high every memory enable is
held low, and the wrapper returns a fold of the macro's inputs in place of its
read data (Test).

Apply pipeline and latency
--------------------------

The apply path has a constant latency of 10 cycles: an apply beat sampled at
the top's input at rising edge k is presented on the ``corr_`` ports from edge
k + 9, so the detector samples it at edge k + 10. The ten registers are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - k
     - top input register
   * - k + 1
     - top distribution register (position, banks, bypass)
   * - k + 2
     - lane input register
   * - k + 3
     - table address register in front of the macros
   * - k + 4
     - macro input latch
   * - k + 5
     - read data register
   * - k + 6
     - horizontal interpolation
   * - k + 7
     - vertical interpolation
   * - k + 8
     - lane output register (rounded)
   * - k + 9
     - top output register

Bank and column selection are done next to the table macros, so only two
10-bit values a table row leave their channel.

Table write window
------------------

The top writes the table of tile row g into bank g mod 3 of every lane, 256
words on consecutive cycles. Bank g mod 3 holds table g - 3 until then, and the
apply stream reads it up to the middle of tile row g - 2. The write of table g
may start once the apply stream has finished with table g - 3, judged 8 cycles
after the apply beat that showed it entered the top, and must end before the
first apply beat that reads table g enters the top. Tables are written in the
order of g. The apply stream finishes with a tile row by its position, also
when no table was written for it.

With both streams at one beat a cycle, every table is written inside its
window when the apply stream lags the build stream by 128 to 224 rows. The
lower bound is 1.5 tile rows (96 rows) plus the time from a tile row's last
pixel to its table's last word (at most 1,800 cycles, 28 rows). The upper
bound is 3.5 tile rows (224 rows), set by the top's curve buffer, which holds
one tile row of four curves until its window opens. Outside these bounds a
table can miss its window. The interface specification gives the outcome.

Frame pairing
-------------

Every build start of frame records an entry with its first tile row g0, its
height H in tile rows and the number of tile rows that the frame completed. A
start of frame that begins no normal frame (one with a framing error of its
own, one inside a frame, or one in the 1,024 cycles after a framing error)
records its entry with no completed tile row. Each apply frame pairs with the
oldest entry that has not been applied. The apply stream carries one frame for
every build start of frame, so this keeps the pairing in step. An apply frame
with no entry is unpaired and passes through in bypass. A paired apply frame
takes g0 and H from its entry, so the vertical clamp and the banks follow the
build frame even when the heights change from frame to frame. A pixel whose
upper or lower table belongs to a tile row that the build frame did not
complete is passed in bypass.

The entries are held in a FIFO of eight. At a lag of at most 224 rows whole
frames of one tile row leave at most four entries waiting, and the other four
absorb starts of frame that begin no normal frame. A start of frame that finds
the FIFO full is a framing error and records no entry. Every later apply frame
is then unpaired until reset, because pairing by order can no longer be
trusted.

Start-up
--------

``rst_n`` is asserted asynchronously and released through ``glm_reset_sync``
(two flip-flops). After its release each lane clears both histograms through
both ports and writes the identity table (4 v in all three columns) into all
three banks at once, which takes 256 cycles. ``stat_ready`` rises when all
four lanes are done, 261 cycles after the release (exactly, as the interface
specification states). Nothing is
accepted while it is low.

Timing and sizes
----------------

Clock ``clk`` runs at 8.333 ns in mode ``func`` and 40 ns in mode ``shift``
(``scan_en`` and ``test_mode`` high). Mode ``atspeed`` times the at-speed
test's launch and capture at 8.333 ns with ``test_mode`` high and ``scan_en``
low (Test). Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns, with 5% derates early and late on cells and nets. The
build inputs arrive 3.0 ns, the apply inputs 4.2 ns after the mean clock arrival
at the registers, and the corrected output is required 3.3 ns before it.

The clock plan allows at most 5.1 ns of insertion delay at every corner and
0.7 ns of skew over every flop and SRAM clock pin. The plan gives 2.2 ns to the top's
trunk and 2.4 ns to the inside of a lane at the slow corner. Skew is shared as 0.25 ns
within a lane, 0.2 ns between the four lane clock ports and 0.25 ns between the
top's own flops and the lanes. The two-port read, through the test
multiplexer, has about 0.35 ns of slack without useful skew, so any SRAM clock
advance is at most 0.1 ns. The SRAM
input hold time is 1.02 ns on data and 0.89 ns on address at the slow corner,
so about 240 driven functional SRAM inputs a lane get hold delays, and the
memory test's 310 BIST inputs on 46 shared nets get more, budgeted at 1,000
delay cells a lane together.

Floorplan
---------

The outline is a rectangle of about 1:4 (height over width between 3.8 and
4.2), with lanes 0 to 3 stacked from north to south, inputs on the west edge
and the corrected output on the east edge. The die area goals are 1,360,000
um2 for the lane and 7,000,000 um2 for the top.

Lane
~~~~

- Area. The cells after the scan swap and the five macros take about
  687,000 um2, so 53% utilization at the floorplan needs about 1,297,000 um2
  of core. The lane keeps that area and takes its width from the top's ratio
  below: 1,150.08 um (2,356 sites in the core) by 1,164.24 um (304 rows). The
  core then holds 1,299,500 um2 (52.9%), and the die is 1,338,970 um2.
- Macros. The histogram pair (685.49 by 219.77 um each) takes the north-west
  corner, next to the build ports, with pin edges facing across a 100 um
  channel that holds the fill and forwarding logic. The three table banks
  (416.64 by 118.78 um) take the south-east corner. The lowest and the middle
  bank face each other across an 80 um channel for the bank writes, and the
  highest faces north into the open area where the interpolation reads all
  three. The pair stands about 40 um off the west core edge and the banks
  about 40 um off the east one, so that each channel opens at both ends. The
  west strip beside the lower histogram macro and the east strip beside the
  banks are kept free of cells. Without them every wire from the
  bank channel turned round the west corner of the highest bank, and every
  wire from the histogram channel to the logic south of it turned round the
  east end of the pair. The other edges stand about half a halo (3 to 5 um
  once snapped to the site and row grid) inside the core edge. The
  groups do not overlap in height (the pair's lower edge is about 140 um above
  the banks' upper edge), so the width needs no gap between them. The macro
  script derives each position from the macro sizes, the halo, the pin edge
  and the core.
- Pins. The build ports enter through the mouth of the histogram channel. The
  table, apply, clock and test, and curve ports follow in that order
  downwards from the pair's halo on the west edge, 2 um a pin. The corrected
  pixels leave on the east edge just above the banks, next to the
  interpolation.

Top
~~~

- Across: a spine of 125.28 um, the lane and an east strip of 40.8 um, so
  the die is 1,316.16 um wide. The strip carries the 44 corrected-pixel wires
  and the VDD ring's east side.
- Spine. At the band's north and south edges 275 signal nets cross into the
  spine towards lanes 0 and 1 (and 2 and 3), counted on the routed top. The
  spine's vertical layers give 3.23 tracks an um after the router's reserve
  (Metal2 at 70% and Metal4 at 85% of a 0.48 um pitch). Of the 85 um of core
  in the spine, the rail stacks of the two TopMetal1 stripes block about
  20 um, which leaves about 210 tracks, and the 40 um between core and die
  under the ring adds about 129. The 275 nets then use about 81% of the
  vertical tracks. Soft blockages keep logic out of the spine beside the
  lanes, so that only repeaters and the antenna diodes at the lane inputs
  stand there.
- Band. The top's own cells take about 366,000 um2 at placement (scan flops,
  repair buffers and the curve buffers of the four lanes included) and about
  395,000 um2 when routed. The band is what the die area goal leaves: 470 um
  planned (472.5 um on the row grid), whose 119 rows between the lanes'
  halos give 555,500 um2, so the cells fill 66% of the rows at placement and
  about 71% when routed. A band of 505 um, for 63% at placement, would take
  the die over 7,000,000 um2. Besides repeaters and antenna diodes, about 40
  table-data registers of the expander end up beside their lane's pins in the
  spine, where timing repair moves them, and the rest of the top's logic is
  in the band.
- Up: 52 um at each short edge for the tap bars and the drop of the trunks
  under the inner bar, four lanes of 1,164.24 um, two channels of 37.8 um
  (at most 40 um, on the row grid) and the band. The die is 5,310.96 um high.
- The die is 1,316.16 um by 5,310.96 um: 6,990,070 um2 and a ratio of 1:4.04.
- Stream inputs, ``clk`` and ``rst_n`` are at mid-height on the west edge,
  beside the band, and outputs at mid-height on the east edge.

Power
-----

The chip's core ring feeds each rail at five taps (three north, two south).
Each tap is a block pin on TopMetal2, a 20 um stub from its rail's bar out to
the die edge. The VDD bar lies outside the VSS bar, so each VSS stub crosses
it through a gap that a TopMetal1 bridge closes for VDD. The bars are 14 um
wide and 5 um apart, the kit's space beside a TopMetal2 line wider than 5 um
over a run of more than 50 um (TM2.bR). A lane has Metal1
rails, Metal5 straps that also cross the SRAMs' Metal4 supply pins, and
TopMetal1 straps (2.2 um every 75.6 um) that are its supply pins. The top adds
the two bars on each short edge, its own TopMetal1 stripes on the lanes'
columns, and 24 um TopMetal2 trunks from north to south over every column,
which land on the lanes' straps through 38 TopVia2 arrays a strap. The lane's
sign-off feeds its supply at those landings. The ring's TopMetal1 sides run in
the spine, and only VDD has one in the east strip.

The 2% limit at 1.25 times the peak workload is 1.6% at the workload, shared
as 1.1% for the top and 0.5% for a lane. Current density is held to 70% of
the technology LEF's DC limit at 1.25 times the workload, in every wire and
via of both levels.

Scan
----

Full scan with ``sg13g2_sdfrbpq_1`` flip-flops, swapped after the floorplan
and stitched by location after the first global placement. Each lane has four
chains that start and end at its ports. Top chain 4 i + k enters lane i at its
``scan_in[k]``, and from the lane's ``scan_out[k]`` it runs through a segment
of the top's own flops to the top's ``scan_out[4 i + k]``. Chains 16 to 19 hold
the rest of the top's own flops. Neither stage of the reset synchronizer is
scanned.

The segments balance the chains. With F scan flops of the top's own and lane
chains of n(k) flops, the mean chain is M = (4 (n(0) + n(1) + n(2) + n(3)) + F)
/ 20. The segment after lane chain k holds about M - n(k) flops, and chains 16
to 19 share what is left, so every chain holds M rounded down or up. The
longest chain must stay within 5% of M. The lanes of release 1.1 have chains
of 551, 551, 551 and 550 flops and the top has 4,690 of its own, so M is
675.1, the segments hold 124 or 125 flops and the longest chain 676, against
1,173 when the top's own flops made four chains alone. Only a lane chain
longer than 1.05 M, which no segment can shorten, breaks the limit, and the
stitch then warns.

The top sees a lane only as a hardened block, so the lane's stitch writes its
chain lengths into a file beside its placement results, and the top's stitch
sizes the segments from that file. A lane that gains scan flops (the memory
test controller adds 100 to 200 a lane) changes the segments at the next top
build, with no change to the top's flow. Each segment takes the top's flops
nearest to its lane's ``scan_out[k]`` pin, which sits on the lane's west edge,
and is walked from its end nearest that pin.

Shift runs at 25 MHz (40 ns) with ``test_mode`` high and ``rst_n`` held high,
and a reset must follow shift before functional use. In mode ``shift`` only
``test_mode`` is held constant. ``scan_en`` is an input with 10 ns of input
delay, so its buffer tree to every scan flop is timed at sign-off. The flow
leaves both test inputs free and times them at the functional clock (3.0 ns
of input delay at the top, the 5.0 ns budget at a lane port), which is
tighter than shift, so the enable tree is built for 8.333 ns and no
multicycle path is needed. Functional mode holds both low.

Test
----

The stuck-at test loads every scan flop through the chains, gives one capture
pulse and unloads while the next pattern loads. It runs in mode ``shift``:

- ``test_mode`` and ``rst_n`` are held high for the whole test, and every
  other input that is not a scan port is held low.
- Shift runs at 25 MHz (40 ns) with ``scan_en`` high. ``scan_en`` falls for
  one capture pulse at 25 MHz, and ``scan_in`` is low at that pulse. A shift
  pattern keeps ``scan_en`` high through the pulse instead.
- The data outputs are not observed. Only the unloaded flops are compared.

Mode ``shift`` times ``scan_en`` as a free input with 10 ns of input delay
against the 40 ns clock, so its sign-off already times the capture pulse as
well as the shift. The clock gates pass the capture pulse when their
functional enable is high, because their test pin is ``scan_en``.

The fault list holds a stuck-at 0 and a stuck-at 1 at every pin of every
standard cell of the routed netlists after the ECO stage, the four lanes
included. A memory macro is a black box whose outputs are unknown. In test
mode its enables are low, so each wrapper returns a fold of the macro's inputs
as read data, and the registers behind it capture that fold:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Read data bits in test mode
   * - ``glm_hist_ram``
     - ``a_wdata ^ b_wdata ^ bist_wdata``, with ``b_addr`` on bits 8:0,
       ``a_enable`` on 9, ``b_enable`` on 10, ``a_write`` on 11,
       ``bist_select`` on 12, ``bist_a_enable`` on 13, ``bist_b_enable`` on 14,
       ``hold`` on 15, ``a_addr ^ bist_addr`` on 24:16, ``bist_write`` on 25
       and ``bist_read`` on 26 folded in
   * - ``glm_lut_ram``
     - ``wdata ^ bist_wdata``, with ``addr`` on bits 7:0, ``bist_addr`` on
       15:8, ``bist_select`` on 16, ``bist_enable`` on 17, ``bist_write`` on
       18, ``bist_read`` on 19, ``hold`` on 20, ``write`` on 28 and ``enable``
       on 29 folded in

The BIST inputs are folded as the controller drives them, ahead of the gates
that hold them low in test mode, and ``hold`` ahead of its OR with
``test_mode``. The rest of the logic works in test mode as in functional mode,
so four lanes given the same inputs and the same history give the same
outputs. Every folded bit lands on a bit that the fill registers or the
bank registers keep, and both keep all 32 bits. The port B capture
registers of the hist macros load zeros while ``test_mode`` is high, whenever
their clock gate passes a pulse, so no scan flop captures a macro output.

Some pins are classed by what the capture can show:

- Clock tree pins, and the ``CLK`` and ``GCLK`` pins of the clock gates, stop
  the capture pulse when stuck at either value, so the flops behind them keep
  their loaded values. A pattern detects such a fault where a flop would have
  captured the other value, and a stuck clock also stops the shift.
- The ``GATE`` and ``SCE`` pins of a clock gate are logic. At the capture
  pulse ``SCE`` (``scan_en``) is low, so the gate passes the pulse only when
  its functional enable is high, which a pattern can set.
- A tie cell's net stuck at the tie's own value changes nothing and is
  undetectable in the circuit itself (UD). Stuck at the other value it is
  classed like any other fault, mostly AU where it ties a memory's BIST or
  delay pin.
- The reset network is held inactive by ``rst_n``. Stuck active it clears
  its flops at the capture, which a pattern detects. Stuck inactive it can
  only show when ``rst_n`` falls, which the test never does, so it is AU.
  The two reset synchronizer stages are not scanned and are modelled at the
  steady state that the shift clocks give them.

The target is a stuck-at test coverage of at least 95% for the whole
block, the flat top with its four lanes, counted over the uncollapsed faults.
Test coverage is the detected faults over all faults less those that are
undetectable in the circuit itself. The scan test generation notes define the
fault classes and the model.

At-speed test
~~~~~~~~~~~~~

The stuck-at test captures at 25 MHz, so it misses a resistive via, a weak
driver or a slow transition that only shows at 120 MHz. A launch-on-capture
transition-delay test runs beside it on the same chains:

- ``test_mode`` and ``rst_n`` are held high, and every other input that is
  not a scan port is held low, as in the stuck-at test. Output ports are not
  observed.
- Each pattern is loaded at 25 MHz with ``scan_en`` high. ``scan_en`` then
  falls and settles for at least one shift period (40 ns) with no clock
  pulse. A launch pulse and a capture pulse 8.333 ns apart follow with
  ``scan_en`` low, and the pattern is unloaded while the next one loads.
- ``scan_en`` changes 0 to 10 ns after a ``clk`` edge at the port, as mode
  ``shift`` times it. It falls after the last load pulse, the capture pulse
  lands on the tester's cycle edge two shift periods after that load pulse,
  and the launch pulse comes 8.333 ns before it, 71.7 ns after the last load
  pulse. ``scan_en`` rises after the capture pulse, and the first unload pulse
  follows one shift period later.
- The chip's clock controller gives the two fast pulses. The block adds no
  clock source and no clock multiplexer, and it sees ``clk`` as in
  functional use.

The loaded state S0 sets the logic before the launch. Each flop whose clock
path passes the launch pulse takes its next state, which gives S1, and the
flops that the capture pulse reaches take the next state of S1, which is
unloaded. A clock gate holds its enable through each high phase of the
clock, and its test pin ``scan_en`` is low at both fast pulses, so it passes
the launch pulse when its functional enable is high in S0 and the capture
pulse when that enable is high in S1. A flop that the launch pulse misses
holds its loaded value into S1, and one that the capture pulse misses is
unloaded with its S1 value. While ``test_mode`` is high the memory wrappers
return their fold of the macro inputs (table above), so a pattern launches
on a wrapper's inputs and captures the fold in the read data registers in
the same 8.333 ns as any other register path. The memory test controller's
request register takes ``mbist_en`` low, so a loaded controller state runs
as logic like any other. The two reset synchronizer stages stay at their
steady state through both pulses, because ``rst_n`` and their tied input do
not move.

Mode ``atspeed`` times this capture at both levels and in the flat timing
across the hierarchy, at the slow and the fast corner with the functional
uncertainties and derates: ``clk`` at 8.333 ns, ``test_mode`` held high and
``scan_en`` held low by case analysis. Mode ``func`` holds ``test_mode`` low,
so only ``atspeed`` times the paths that test mode opens, such as the
wrappers' folds. The held inputs and the unobserved outputs keep the port
delays of mode ``func``. Both ends of those paths are registers, so this
adds no false miss and takes no exception. The settled ``scan_en`` is timed
against 40 ns in mode ``shift``. The lane's timing views leave ``scan_en``
and ``test_mode`` free, so at the top they carry the fold arcs as well as the
functional ones, and the flat timing across the hierarchy decides for paths
that cross a lane edge. The locked limits name the modes ``func`` and
``shift``, and the project's own sign-off configuration adds ``atspeed`` with
its clock at the functional period. A path that cannot be closed would get a
``set_false_path -to`` in mode ``atspeed`` alone, with its reason, from the
same endpoint list that the patterns mask, and the record would give the
coverage that costs. No such path exists at present.

The fault list holds a slow-to-rise and a slow-to-fall fault at every pin of
the stuck-at fault list, with the same netlists, memory model, classes and
counting. A slow-to-rise fault at a pin is detected when the pin is 0 before
the launch and the pin stuck at 0 after the launch is seen at a flop that
the capture pulse reaches. Slow-to-fall is the same with 1. Some faults follow
from the protocol alone:

- A tie net never moves, so both of its faults are undetectable in the
  circuit itself (UD).
- The ``SCE``, ``SCD`` and ``RESET_B`` pins of the scan flops, and the logic
  that only ``scan_en``, ``rst_n`` or the scan path feeds, never see a
  transition that a capture takes, because ``scan_en`` and ``rst_n`` are
  constant at both pulses. These faults are AU, and the report gives their
  count on lines of their own. With three such pins on every scan flop they
  cap the coverage well below 100%.
- A late edge on a clock-network pin moves both fast pulses of the flops
  behind it alike, which leaves their capture unchanged in a logic model.
  The generator does not target these faults. They count as ND on a line of
  their own (clock network), so they lower the coverage.

The target is a transition test coverage of at least 85% for the whole
block, counted over the uncollapsed faults. The scan test generation notes
give the collapse rules and the classes.

A test of P patterns on chains of at most L cells takes 2 + P (L + 2) + L
cycles at 25 MHz: the two reset-release pulses, then for each pattern its
load, the settling cycle and one cycle that holds the two fast pulses, and
the last unload. The launch switches many flops in one 8.333 ns cycle. The
pattern with the most switching in that cycle, by the generator's own count,
sets the launch-cycle power. Its IR drop at 1.25 times that power, and the
current density that power gives, are held to the workload's limits (Power),
as a static bound on one cycle. This is stricter than the DC current limit
needs, because the cycle recurs once a pattern, and it does not bound the
dynamic droop right after the launch edge, which no check here analyses. If
a limit is exceeded, the pattern fill is constrained and the record gives
the coverage and patterns that it costs.

Memory test
-----------

Each lane has a memory built-in self-test controller, ``glm_mbist``, that
tests the lane's five macros at speed on ``clk`` through their own BIST pins.
The chip starts the test by raising ``mbist_en`` with ``rst_n`` high and
``test_mode`` low, and holds it high. The test needs no other input, and a
reset must follow it before functional use.

Access
~~~~~~

A macro's ``*_BIST_EN`` pin selects its ``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM`` and
``*_BIST_CLK`` pins in place of the functional ones, inside the macro, so no
multiplexer enters the functional address, data and enable paths. Every
``*_BIST_CLK`` pin takes the same clock as the port's ``*_CLK`` pin, from the
same tree. The ``*_BIST_BM`` pins are tied to all ones. The controller drives
the other BIST pins from registers, shared by the macros of one group, and the
wrapper holds ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN`` and ``*_BIST_REN``
low while ``test_mode`` is high. The address and data pins keep their last
value after a test, which the macro ignores while ``*_BIST_EN`` is low. With
its enables low a ``*_BIST_CLK`` pin draws no internal power in the kit's
Liberty, so the BIST clocks are not gated. The controller's own registers take
their clock through a clock gate that is open while its input register is
high or it is not idle.

``*_BIST_EN`` has no timing arc in the kit's Liberty, so it changes only while
every enable of the port, functional and BIST, is low, and at least one whole
cycle before the first BIST access. To keep the functional enables low around
those edges, the wrapper gates them with a hold signal from the controller in
the same gate that applies ``test_mode``.

The read data of every port is captured in the cycle after the read by a
register next to the macro, and compared with the expected word in the
following cycle. Port A of every macro uses the read data register that
already follows its wrapper (the table banks' register gains the two top
bits), so the functional read path is unchanged. Port B of a hist macro gets a
32-bit register of its own on ``B_DOUT``, behind a clock gate that is open
only while the hold signal is high. In test mode these registers load zeros,
so scan never captures the macro's unknown outputs. A mismatch sets the
macro's sticky fail flag in the controller.

Algorithm
~~~~~~~~~

The test is March C- on every word, with a read and a write each taking one
cycle and no idle cycle anywhere:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations at each address
     - Cycles
   * - 0
     - up
     - write D
     - N
   * - 1
     - up
     - read D, write ~D
     - 2 N
   * - 2
     - up
     - read ~D, write D
     - 2 N
   * - 3
     - down
     - read D, write ~D
     - 2 N
   * - 4
     - down
     - read ~D, write D
     - 2 N
   * - 5
     - up
     - read D
     - N

A pass runs the six elements once, in 10 N cycles, with one data background
D, one write port and one read port. The backgrounds are 0x00000000,
0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF and 0x0000FFFF, numbered 0 to
5. Any two bits i and j of a word differ in some bit k of their indices, and
background k + 1 gives them different values. With the solid background, and
with D and ~D, every pair of bits of a word is written and read in all four
combinations, which is what coupling between bits of one word needs.

The macros are tested in two groups, one after the other. The macros of a
group receive the same operation in the same cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - N
     - Passes, in order
     - Cycles
   * - 1
     - ``u_hist0``, ``u_hist1``
     - 512
     - for each background 0 to 5: port A writes and reads, then port B
       writes and reads; then background 0 with port B writing and port A
       reading
     - 13 x 5,120 = 66,560
   * - 2
     - ``u_lut0``, ``u_lut1``, ``u_lut2``
     - 256
     - for each background 0 to 5: port A writes and reads
     - 6 x 2,560 = 15,360

The test takes T = 81,920 operation cycles. In each cycle either both hist
macros or all three table macros take one access, and the rest of the lane
is idle. Its power is to be measured from the gate-level activity of a
whole test and compared with the peak workload's.

Sequence
~~~~~~~~

Edges are counted from edge 0, the rising edge at which ``glm_top`` first
samples ``mbist_en`` high. Every lane follows the same sequence in the same
cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - top input register of ``mbist_en`` high
   * - 1
     - lane input register high; ``corr_tvalid`` and ``stat_ready`` are low
       from this edge on
   * - 2
     - controller leaves idle; the hold signal rises, so the functional memory
       enables are low from this edge on; the five fail flags are cleared
   * - 3
     - ``*_BIST_EN`` of all seven ports rises
   * - 4 + k
     - operation k (k = 0 to T - 1) is driven on the BIST pins, and the macro
       performs it at edge 5 + k
   * - e + 1, e + 2
     - a read performed at edge e is captured at e + 1 and compared at e + 2
   * - 4 + T
     - every ``*_BIST_MEN`` is low
   * - 5 + T
     - ``*_BIST_EN`` falls
   * - 6 + T
     - the hold signal falls; the last compare
   * - 7 + T
     - lane ``mbist_done`` high
   * - 8 + T = 81,928
     - top ``mbist_done`` high, and ``mbist_fail`` final

``mbist_done`` stays high while ``mbist_en`` stays high. ``mbist_fail[i]`` is
lane i's OR of its fail flags, registered in the lane and again at the top,
so it rises two edges after the first failing compare and then stays high
while ``mbist_en`` is high. A fault-free block gives ``mbist_done`` high and
``mbist_fail`` zero after edge 81,928, which is 81,929 cycles or 0.683 ms at
120 MHz.

Mode changes
~~~~~~~~~~~~

- ``mbist_en`` rising in mid-traffic. ``stat_ready`` falls at edge 1 and
  stays low until the next reset, so no beat is taken from edge 2 on. Build
  pixels, apply beats and table writes already taken keep flowing through the
  functional logic, but from edge 2 their memory accesses are dropped and the
  test overwrites every word, so the histograms, tables and every output other
  than ``corr_tvalid``, ``stat_ready`` and the ``mbist_`` outputs are
  undefined until the next reset. ``corr_tvalid`` is
  low after every edge from edge 1 to edge f, the first edge at which the top
  samples ``mbist_en`` low, and follows the apply beats again from edge
  f + 1.
- ``mbist_en`` falling. Let edge f be the first at which the top samples it
  low. The lane input register falls at f + 1. At f + 2 the controller
  launches no further operation, drops the compares still in flight and
  clears the lane's ``mbist_done`` and ``mbist_fail``. ``*_BIST_EN`` falls at
  f + 3, the hold signal at f + 4, and the controller is idle from f + 4.
  The top's ``mbist_done`` and ``mbist_fail`` are low after edge f + 3. The
  same applies after a finished test. The fail flags keep their values until
  the next test starts, so scan can unload them (Diagnosis).
- ``rst_n`` falling in mid-test. The reset clears the controller's state,
  its flags and the ``mbist_`` outputs at once, so every BIST enable pin falls
  with it. The BIST address and data registers have no reset and keep the
  values of the last operation launched.
  After the release, each lane clears both histograms and writes the identity
  table into every bank before ``stat_ready`` rises (Start-up), so nothing
  that the test left in a macro can reach an output. The first beat taken
  after ``stat_ready`` rises is processed as after any reset. The reset
  drops ``*_BIST_EN`` in whatever cycle it comes, next to functional
  accesses, which the macro's rule of no access in the cycle on either side
  of that edge forbids. This is harmless, because the start-up clear and
  table write rewrite every word. If ``mbist_en`` is still high when the
  reset is released, the test starts again and ``stat_ready`` stays low. Its
  edge 0 is edge r + 2, r being the first edge at which ``rst_n`` is sampled
  high.
- ``test_mode`` rising in mid-test. The wrappers hold every BIST enable pin
  low at once. The lane input register takes ``mbist_en & ~test_mode``,
  so with t the first edge at which ``test_mode`` is high, it
  falls at t and the rest follows as above one edge earlier: no operation
  after t + 1, ``*_BIST_EN`` low at t + 2, idle from t + 3, and the top's
  ``mbist_done`` and ``mbist_fail`` low after t + 2. If ``test_mode`` falls
  while ``mbist_en`` is still high, the test starts again from the beginning
  once the controller is idle. As with a reset, ``*_BIST_EN`` then falls next
  to functional accesses, and a reset must follow.
- A new test starts at the first edge at which the controller is idle and
  the lane input register is high. After a drop at f the controller is idle
  from f + 4, so dropping ``mbist_en`` for one cycle restarts the test with
  its edge 2 at f + 5.

Diagnosis
~~~~~~~~~

Each lane's controller has one sticky fail flag a macro, in this order:
``u_hist0``, ``u_hist1``, ``u_lut0``, ``u_lut1``, ``u_lut2``. The flags are
scan flip-flops, and they keep their value until the next test starts or a
reset. To find the failing macro, keep ``rst_n`` high after the test, stop
``clk`` low, raise ``test_mode`` and ``scan_en`` together, wait one shift
period and shift at 25 MHz as in the stuck-at test. The chain table that comes with the test files gives each flag's chain
and position p, and a chain of length L shows the flag on its ``scan_out``
after L - 1 - p shift pulses.

What the test detects
~~~~~~~~~~~~~~~~~~~~~

March C- detects every stuck-at cell, every transition fault, every address
decoder fault (no cell, no address, one address reaching several cells,
several addresses reaching one cell) and every unlinked idempotent,
inversion and state coupling fault between cells of different words. The
backgrounds extend state coupling faults to two bits of one word. Inversion
and idempotent coupling between two bits of one word are detected where the
victim's change outlasts the write that triggers it, which is how the
planted-fault bench models them. Every port writes and reads every word, and
the cross pass writes through port B and reads through port A.

It does not detect data retention faults (there is no pause), faults of the
bit-mask pins and write masking (the masks are all ones), read-disturb and
other dynamic faults, linked coupling and pattern-sensitive faults, faults
that only a simultaneous access to both ports shows, or faults of a macro's
functional pins, which the test never selects. The stuck-at test sees the
logic that drives those pins only up to the point where the wrapper's fold
taps it (Test). The wrapper's gates that hold the enables low in test mode,
and any buffer or hold-delay cell that the layout places between the tap and
the macro pin, are tested by neither test, and their faults are counted as AU
behind the memory inputs.
