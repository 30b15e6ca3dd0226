Sitiawan-GLM interface specification
====================================

This is what is seen at the ports of ``glm_top`` and ``glm_lane``. All streams
are AXI4-Stream without TREADY: a beat is transferred in every cycle in which
its ``tvalid`` is high at a rising edge of ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - 120 MHz in mode ``func``, 25 MHz in mode ``shift``, two pulses 8.333 ns
       apart for the at-speed test's launch and capture (mode ``atspeed``)
   * - ``rst_n``
     - in
     - 1
     - asserted low asynchronously, released through a synchronizer
   * - ``build_tvalid``
     - in
     - 1
     - build beat valid
   * - ``build_tdata``
     - in
     - 64
     - lane i: bits 16 i + 7 : 16 i reference pixel, 16 i + 15 : 16 i + 8 test
       pixel; a configuration beat carries a packet
   * - ``build_tuser``
     - in
     - 2
     - bit 0 start of frame, bit 1 configuration beat
   * - ``build_tlast``
     - in
     - 1
     - last beat of a row
   * - ``apply_tvalid``
     - in
     - 1
     - apply beat valid
   * - ``apply_tdata``
     - in
     - 32
     - lane i: bits 8 i + 7 : 8 i test pixel
   * - ``apply_tuser``
     - in
     - 1
     - start of frame
   * - ``apply_tlast``
     - in
     - 1
     - last beat of a row
   * - ``corr_tvalid``
     - out
     - 1
     - corrected beat valid
   * - ``corr_tdata``
     - out
     - 40
     - lane i: bits 10 i + 9 : 10 i corrected pixel, 8.2 fixed point
   * - ``corr_tuser``
     - out
     - 1
     - ``apply_tuser`` of the beat
   * - ``corr_tlast``
     - out
     - 1
     - ``apply_tlast`` of the beat
   * - ``stat_ready``
     - out
     - 1
     - initialization done; beats are taken only while it is high
   * - ``stat_error``
     - out
     - 4
     - sticky error flags, cleared by reset
   * - ``mbist_en``
     - in
     - 1
     - runs the memory test while high; 0 in functional use
   * - ``mbist_done``
     - out
     - 1
     - memory test finished in all four lanes; low while ``mbist_en`` is low
   * - ``mbist_fail``
     - out
     - 4
     - bit i: a macro of lane i failed the memory test; sticky while
       ``mbist_en`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in mode ``func``
   * - ``test_mode``
     - in
     - 1
     - holds the memories disabled and returns a fold of their inputs as
       read data, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Streams
-------

A frame is H tile rows of 64 rows, and a row is 64 beats. The first beat of a
frame has ``tuser[0]`` high and the last beat of each row has ``tlast`` high.
Beat j of a row carries column j of every band. Rows and frames may have gaps
of any length between beats.

A build beat with ``build_tuser[1]`` high is a configuration beat. It is not a
pixel beat, does not count towards a row, and may come at any time, inside a
frame or between frames. Its ``tuser[0]`` and ``tlast`` are ignored.

Every apply beat that is inside an apply frame gives exactly one corrected beat
10 cycles later (see the specification, section Apply pipeline and latency),
with ``corr_tuser`` and ``corr_tlast`` copied from it. Apply beats outside a
frame are dropped and give no output.

Configuration packets
---------------------

A packet is one configuration beat.

.. list-table::
   :header-rows: 1

   * - Bits of ``build_tdata``
     - Field
   * - 63:56
     - sync code, 8'hA5
   * - 55:48
     - register address
   * - 47:32
     - ignored
   * - 31:0
     - value

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 8'h01
     - ``MIN_COUNT``
     - 12:0
     - 16
     - fewest samples for a valid reference level
   * - 8'h02
     - ``MAX_SPREAD``
     - 9:0
     - 320
     - widest P75 - P25 (8.2 fixed point) for a valid level
   * - 8'h03
     - ``FRAME_HEIGHT``
     - 3:0
     - 4
     - frame height in tile rows, 0 meaning 16

Unused value bits are ignored. A packet with another sync code or address
changes nothing and sets ``stat_error[3]``.

A packet writes a pending copy of its register. The pending copies become the
active configuration at the next build start of frame, and the start-of-frame
beat itself already uses them. Packets are taken as soon as ``stat_ready`` is
high, before the first frame too. The thresholds of a tile row are the active
ones when its first pixel arrives, and they stay with that histogram until its
curve is fitted, even if a frame starts meanwhile. ``FRAME_HEIGHT`` is taken
into the build frame's pairing entry, so the apply frame that pairs with it
uses the same height.

Status
------

.. list-table::
   :header-rows: 1

   * - Bit of ``stat_error``
     - Set by
     - First sampled high
   * - 0
     - a build framing error
     - two edges after the beat that causes it
   * - 1
     - an apply stream error
     - two edges after the beat that causes it
   * - 2
     - a table that missed its write window or found the curve buffer full
     - the edge after the refusal or the missed window
   * - 3
     - a bad configuration packet
     - two edges after the beat that causes it

``stat_ready`` is low during reset and initialization, and high after it. If
``rst_n`` is first sampled high at rising edge r, ``stat_ready`` rises after
edge r + 260, so it is first sampled high at edge r + 261. The first two edges pass through the reset synchronizer, 256
load the tables, and the rest are the lanes' and the top's status registers.
``stat_error`` and ``corr_tvalid`` are low during reset.

Build framing
-------------

After reset the build side ignores pixel beats until its first start of frame.
Every build start of frame makes the pending configuration active and begins a
frame of H tile rows (H from the active ``FRAME_HEIGHT``) at tile row g0, the
tile-row count since reset. It records the frame's pairing entry with g0, H and
the number of tile rows that the frame completes. The next frame's g0 is
g0 + H, whatever happens to this frame. The apply stream carries one frame for
every build start of frame, so the entries keep the two streams in step.

A framing error is any of:

- ``tlast`` on a beat other than the 64th of a row, or missing on the 64th
- a start of frame inside a frame
- a pixel beat outside a frame, once a frame has started since reset
- a start of frame while eight pairing entries wait for their apply frames

On a framing error ``stat_error[0]`` is set, the beat that shows it and the
rest of the frame are dropped, the histogram being filled is discarded, and
the frame's entry keeps the tile rows completed before the error. A tile row
that completed before the error is scanned and fitted as usual, even if its
scan is still running when the error comes. The build side then ignores pixel
beats up to the first start of frame that comes at least 1,024 cycles after
the error.

A start of frame that begins no normal frame still records its entry, with no
completed tile row, and its beats are dropped. This holds for a start of frame
that shows an error itself (for example a ``tlast`` on it), for one inside a
frame, which first ends that frame with the error above, and for one that
comes less than 1,024 cycles after an error, which is not a second error
unless it finds eight entries waiting.
Every apply pixel of such a frame is in bypass.

The block holds eight entries. Whole frames at a lag within the bounds of the
specification (Table write window) hold at most four, so the other four cover
starts of frame that begin no normal frame within one lag. A start of frame
that finds eight entries waiting records none, and pairing is lost: from the
next apply start of frame on, every apply frame is unpaired until reset.

Apply framing and pairing
-------------------------

After reset the apply side drops beats until its first start of frame. At a
start of frame the apply side takes the oldest pairing entry. With none, or
once pairing is lost, the frame is unpaired: its beats pass in bypass and
``stat_error[1]`` is set. An apply start of frame does not see an entry
recorded at the same edge, and a build start of frame still counts as waiting
an entry that an apply start of frame takes at the same edge. A paired frame ends after the H
tile rows of its entry, and an unpaired frame uses the active
``FRAME_HEIGHT``, as it was before a build start of frame at the same edge. ``stat_error[1]`` is also set by a ``tlast`` that does not
match the beat count (the count goes on, and only the count decides the
position), by a start of frame inside a frame (which ends the frame and starts
a new one), and by a beat outside a frame once a frame has started since reset
(the beat is dropped).

A pixel is in bypass when its frame is unpaired, or when its upper or lower
table belongs to a tile row at or after the first one that its build frame did
not complete. A bypassed pixel comes out as 4 v.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Pixels of one tile row hit the same histogram word on consecutive cycles
     - Each update sees all earlier ones through forwarding; no stall, no lost count.
   * - The last pixel of one tile row and the first of the next hit the same word address
     - The histogram select bit is part of the forward compare, so each histogram
       counts only its own pixels.
   * - The scan's first read against the last write of the tile
     - The scan starts at least three cycles after the last pixel, after that write.
   * - A table write and an apply read on one bank
     - Excluded when the lag is within bounds. Outside them the write wins and
       the read value is undefined; ``stat_error[2]`` is set.
   * - Apply passes the middle of tile row g - 1 before table g is ready
     - Table g is refused, the bank keeps table g - 3, ``stat_error[2]`` is set.
   * - A start of frame cuts an apply frame
     - When the cutting start of frame takes an entry, the tables of tile rows
       that the cut frame had not reached are refused (``stat_error[2]``)
       unless their write has started. Without an entry the unpaired frame
       reads no table. Each of those tables is then written when its window
       opens, and refused if a later paired frame passes it first.
   * - A curve arrives while the curve buffer still holds an unwritten row
     - The new curve set is refused (its table is never written),
       ``stat_error[2]`` is set.
   * - A configuration packet inside a frame
     - Taken at the next build start of frame; tile rows already started keep
       their thresholds.
   * - Reset in mid-traffic
     - All state restarts. Beats are ignored until ``stat_ready`` is high, and
       then until each stream's first start of frame. The first apply frame
       after reset is unpaired unless a build frame started before it.
       Pairing restarts with the first build frame after the reset. The chip
       must therefore let the apply stream start every frame whose build part
       came before the reset before the first build start of frame after it,
       or empty the apply stream's delay line with the same reset. Otherwise
       each later apply frame is corrected with the tables of a later build
       frame.
   * - Scan shift
     - Leaves every register and memory undefined. Functional use after shift
       starts with a reset.

Lane ports
----------

Every lane input and output is registered at the lane's edge. The top drives
``bld_``, ``app_`` and ``lut_`` from registers, and samples ``crv_``,
``cor_`` and ``cfg_ready`` into registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronized reset from the top, active low
   * - ``bld_valid``
     - in
     - 1
     - pixel pair valid
   * - ``bld_ref``, ``bld_test``
     - in
     - 8, 8
     - reference and test pixel
   * - ``bld_tile_end``
     - in
     - 1
     - with ``bld_valid``: the last pixel of the tile row
   * - ``bld_abort``
     - in
     - 1
     - one cycle, without ``bld_valid``: discard the histogram being filled
   * - ``bld_min_count``, ``bld_max_spread``
     - in
     - 13, 10
     - thresholds, captured with the first pixel of each tile row
   * - ``app_valid``
     - in
     - 1
     - apply pixel valid
   * - ``app_pixel``
     - in
     - 8
     - test pixel
   * - ``app_x``, ``app_y``
     - in
     - 6, 6
     - column in the band and row in the tile row
   * - ``app_bank_hi``, ``app_bank_lo``
     - in
     - 2, 2
     - banks of the upper and lower table (equal under the clamp)
   * - ``app_bypass``
     - in
     - 1
     - pass the pixel as 4 v
   * - ``lut_valid``
     - in
     - 1
     - table word write
   * - ``lut_bank``, ``lut_addr``, ``lut_data``
     - in
     - 2, 8, 30
     - bank, address (test value) and word
   * - ``mbist_en``
     - in
     - 1
     - memory test request, registered with ``test_mode`` low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable; memories off, read data from their inputs
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``crv_valid``
     - out
     - 1
     - curve point valid
   * - ``crv_index``, ``crv_point``
     - out
     - 5, 11
     - level r and M[r]; the N points of a curve come on N consecutive cycles, r = 0 first
   * - ``cor_valid``, ``cor_pixel``
     - out
     - 1, 10
     - corrected pixel, 6 cycles after the lane input register took it
   * - ``cfg_ready``
     - out
     - 1
     - initialization done
   * - ``mbist_done``
     - out
     - 1
     - memory test finished; low while the input register is low
   * - ``mbist_fail``
     - out
     - 1
     - a macro of the lane failed; low while the input register is low
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

A lane takes ``app_`` at its input register at edge e and loads ``cor_`` at
edge e + 6. A ``lut_`` word taken at edge w is written into the macro at edge
w + 1. A curve comes out at least 300 and at most 1,200 cycles after the tile
row's last pixel. After ``bld_abort`` the lane takes the first pixel of a new
tile row 1,024 cycles later at the earliest.
