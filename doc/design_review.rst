=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it, and a second pass added DR-11 to DR-15.
Each finding below has its failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` plusarg. A run may chain several parts with ``+``, and
a finding then names its part.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A row with 40 or more depth-0 or off-image pixels arrives in fewer
       than 80 schedule frames while its retire needs 80 retire slots, so the
       retire falls behind until footprints of row r + ``STRIP_ROWS`` find no
       free slot and are dropped.
     - high
     - Every accepted pixel takes a footprint slot, and the footprints of
       depth row d are tested only after the retire of row d -
       ``RETIRE_LAG`` - 2 has finished.
     - lane ``stress`` and ``gaps`` against the model, with the expected
       dropped count read from STATUS
   * - DR-2
     - ``m_color_tready`` low for 500 cycles mid-frame lets about 29 retire
       slots fall due while the output path holds about 6; skipped slots make
       every later row retire late.
     - high
     - The whole schedule frame holds when the output buffer has no room for
       a retire's two beats, and ``s_depth_tready`` then falls. A retire slot
       is never skipped.
     - lane and top ``backpressure`` (500 cycles low, then random)
   * - DR-3
     - After row 479 at least ``RETIRE_LAG`` + 1 rows are open, so the first
       row of the next frame ended 1,680 to 8,080 cycles after the last one,
       over 1,440.
     - medium
     - ``row_cycles`` counts rows of one frame, the flush uses every idle read
       slot, and the specification states ``VBLANK_MIN``.
     - lane ``workload`` (crosses frame boundaries), lane and top
       ``blanking`` (six lanes flushing together)
   * - DR-4
     - Frame height and enable sat in the top's node with no lane port, so
       the lane never knew where a frame ended and "grid written only while
       disabled" had nothing to check.
     - high
     - Each lane's node holds its own enable, frame height, lag, offset and
       coefficients. A grid write while enabled or busy is dropped and
       flagged.
     - lane ``grid_enabled``; every case programs its own frame height
   * - DR-5
     - Intrinsics, distortion and translation take at least three ring
       writes; a start of frame between them projects a frame with a torn
       set, and a lag change mid-frame leaves a row never retired.
     - medium
     - A COMMIT register; shadows, lag and offset included, load at a start
       of frame only with a commit pending.
     - lane ``commit`` (writes straddling two starts of frame)
   * - DR-6
     - With ``STRIP_ROWS`` = 11, rows 1 and 11 both map to bank row 0 while
       row 1 is open, so row 11 overwrites it.
     - high
     - ``STRIP_ROWS`` is 8, 10 or 12, and elaboration stops on any other
       value.
     - elaboration check in ``d2c_lane``; benches run at the chosen value
   * - DR-7
     - The valid bitmap sits behind clock gates whose enables are low in
       reset, so a synchronous reset never loads it and stale valid bits let
       old depths win.
     - high
     - Every clock gate's enable includes the synchronized reset.
     - lane and top ``core_reset``; gate-level runs from all ones in the
       sign-off run
   * - DR-8
     - Each node synchronizes ``ring_rst_n`` itself, so the first words after
       release are lost and a data word is parsed as a header, giving a stray
       write.
     - high
     - Frames are delimited by idle cycles, a header is taken only after
       valid low, previous-valid resets to 1, and a truncated frame is
       discarded.
     - lane ``ring_reset`` and ``ring_frames``; top ``ring_reset``
   * - DR-9
     - The bitmap (about 5,000 cells) and the macro hold buffers (about
       2,000) were left out, so a core sized for 28,000 cells starts near
       60%.
     - medium
     - Both are in the size table, and the core is sized from the first
       synthesis.
     - first synthesis count and placed utilization in the run records
   * - DR-10
     - 54 SRAMs at 3 mW and 181,000 cells give about 1.6 W/mm2; feed points
       50 um apart on the thin M9 read 2.7%, over a 2.2% top share.
     - medium
     - The drop is split 0.5% lane and 2.5% top, with source points along
       the M9 straps under each bump.
     - sign-off ``ir`` at both levels
   * - DR-11
     - With the window's last row set by the slot that the retire has freed,
       a footprint of depth row 101 bound for row 107 (``STRIP_ROWS`` 12,
       lag 5) is dropped at full input rate and kept when input gaps let the retire of
       row 95 finish first, so the output depends on the source's timing.
     - high
     - The window is set by the footprint's own depth row ``d``, rows
       ``d - RETIRE_LAG`` to ``d - RETIRE_LAG + STRIP_ROWS - 2``, and the
       pacing rule holds the footprints until the slot is free.
     - lane parts ``window`` and ``window_gaps``: one frame with drops at
       both window edges, at full rate and at more than twice the row time,
       both equal to the model with its dropped count
   * - DR-12
     - If ``VOFF`` also moved the window, a negative offset would let
       footprints reach rows whose retire had already started.
     - medium
     - ``VOFF`` is added to ``cv`` only, the window follows the depth row, and
       every frame sends its ``H`` rows.
     - lane part ``voff``: offsets of -6 and +6 at 16 rows, then -128 and
       +127, each frame against the model
   * - DR-13
     - A frame height written below the current row, or an enable cleared,
       in mid-frame could end the frame early or leave it unflushed, and a
       grid written right after could meet the old frame's rows or rays.
     - medium
     - The height is sampled at the start of frame, ``enable`` gates only
       the start of a frame, and grid writes wait for ``busy`` to fall.
     - lane part ``midframe``: both writes in mid-frame, a rejected grid
       write, a frame discarded while disabled, then a new grid and a frame
       against the model
   * - DR-14
     - After a COMMIT of one set, a part of the next set written before the
       start of frame is loaded with it, so the frame runs on a mixture of
       the two sets.
     - medium
     - A write to any shadowed register withdraws a pending commit, so the
       active set stays in use until the new set is complete and committed.
     - lane part ``withdrawn``, with ``commit_pending`` read after each
       group of writes
   * - DR-15
     - With a height that is no multiple of ``STRIP_ROWS`` and rows
       numbered within each frame, the last row of a flush shares its slot
       with an open row of the next frame.
     - high
     - Rows are numbered across frames for the slot, and the next frame's
       first pixel waits until the retire of row ``H - 1`` has started.
     - lane part ``seams``: 12, 17 and 10 rows at the largest lag and at lag
       0, blanking of ``VBLANK_MIN`` and the output at one beat in four, so
       each frame starts during the previous flush

The review also worked through and found sound the bank schedule (one write a
slot, loop of 3 cycles and 4 across the retire slot, one forward register),
bank depth (480 of 512 words), the packing of 160 lane beats into 80 output
beats, the 17 x 13 grid in 256 words, the z-test read cycle at SS (about
785 ps), macro setup and hold with buffers, the port budgets at both levels,
the pin counts per edge and channel, and the output load of 0.35 beats a
cycle. The ``m_color_tready`` path to the far lane was near 950 ps, so ready
is registered at each level of the merge.

Scan order behind the lanes
===========================

The top's chains now run from ``scan_in[k]`` through lanes 0 to 5 as the
RTL joins them, and then through the top's own segment to ``scan_out[k]``.
This order was reviewed against the specification ("Clock gates and scan")
and the sign-off's scan rules by reading ``top_scan_insert.tcl``,
``top_scan_chains.tcl``, the scan section of ``top_cts_post.tcl``,
``scan_shift.py`` and the top's sign-off configuration, and by running them
on copies of two databases: a trial placement stopped before scan insertion,
and the clock-tree database of the first top run with the new order. The
plan still puts the top's segment ahead of lane 0, so it must be brought in
line with the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - checked by
   * - DR-16
     - The regrouping after the clock tree takes the head of each chain from
       the driver of the first register's scan input. Placement repair puts
       5 to 13 buffers on the link from ``u_lane5``, which climbs 500 to
       1,030 um north, so that driver is the last buffer. The chain then
       starts far from the lane, the buffers stay because they still have a
       load, and the next link jumps back south. On the new run's tree the
       first registers stand 489 to 677 um from the lane's pin (1,030 um on
       chain 8), and the second register is 141 to 585 um further.
     - medium
     - Take the position from ``u_lane5``'s ``scan_out[k]`` pin and join the
       first register to that pin's net, so that the unloaded buffer chain is
       removed by the existing sweep. Both ``set head`` and the driver search
       in the scan section of ``top_cts_post.tcl`` change.
     - ``repair_design`` on the stitched trial placement (7 to 12 buffers
       a chain), and the new run's clock-tree database
   * - DR-17
     - The last register of each chain drives ``scan_out[k]``, so it is a
       port register that sign-off holds within 50 ps of the mean arrival.
       The tail is picked by distance alone, after the port registers have
       been balanced, which cover only ``s_depth`` and ``m_color``. On the
       new run's tree chain 0 ends on a register estimated at 682 ps against
       a mean of 626 ps. In run 015 the only port skew failure (50.3 ps) was likewise
       a scan register, the old head of chain 5.
     - medium
     - Pick the tail among registers within 25 ps of the mean, or balance
       the nine tails with the port registers after the regrouping.
     - clock arrivals on a copy of the new run's database, and run 015's
       ``clocks`` report
   * - DR-18
     - The chain checker does not look at how a chain ends. A chain left on
       a synchronizer's first stage passes it and passes the netlist trace
       of the scan shift check, and only the sign-off's crossings check
       would fail, after layout.
     - low
     - Move ``samples_crossing`` into ``top_scan_chains.tcl`` and report a
       chain whose last register samples a crossing or a raw reset.
     - chain 1 restitched to end on ``u_regs.lane_mask[2]``, a flagged
       first stage: no finding
   * - DR-19
     - Chain 8 gains two long links, because the top's ``ring_clk``
       registers all lie in the north strip while ``u_lane5`` and
       ``scan_out[8]`` are at the south. On the new run the tail stands
       871 um from the port. With 10 ns on ``ring_clk`` in both modes this
       costs buffers, not timing.
     - low
     - None needed, and the cost should be noted in the specification.
     - the new run's clock-tree database

Several parts were found sound:

- All nine chains hold 586 or 587 top registers on ``clk`` (80 on
  ``ring_clk`` for chain 8), and the checker finds nothing on either
  database. It reported a ``ring_clk`` register swapped into chain 3 and a
  lane skipped on chain 4.
- ``scan_in[k]`` still reaches ``u_lane0`` and every lane still feeds the
  next after port buffering and placement repair. Only ``scan_out`` is
  rewired, which matches ``[[inserted]]``.
- ``port_load`` found the port buffer on all nine outputs of the trial, and
  repair buffers on the new run. In the trial no buffer on that path drove
  another load.
- The order file matched the netlist, and two registers swapped in the
  netlist gave three findings in the trace. The order file is one file for
  two stages, so a clock tree rerun on an older placement stops on
  FLW-1007. That failure is safe because the run stops.
- No lockup latch is needed. On ``clk`` the lane's last register and the
  top's first are both rising-edge ``SDFH``. The lanes' registers sit about
  50 ps ahead of the top's mean, which lies within the top's own spread, and
  the link is timed in both modes. On ``ring_clk`` the lane launches at least
  0.5 ns after the top's registers capture. That is safe for hold and costs
  setup out of 10 ns.

The review did not run the scan shift simulation, sign-off, routing or
timing on the new order, and did not examine the ``scan_en`` tree, which
this change leaves as it was.

Since the review, DR-18 has an own check. ``scripts/scan_ends.tcl`` traces
each ``scan_out`` port of the final database to its last register and fails
where that register samples a crossing or a raw reset, by the same rule as the
tree stage. It passes on runs 016 and 017 and fails on the chain 1 case above.
For DR-19, ``make top-chain-links`` reports every scan link with its
buffers, wire length and driver-to-sink distance, and fails where a link
leaves the chain file. On the lane's clock tree database of the
clean-checkout ``make signoff`` at commit 1b1c2e6 it lists 8,130
links with 477 buffers and inverters, the longest 168.4 um. On the top's
final database of run 023 (the same layout as run 021) it lists 4,838 links
with 2,605 buffers and inverters. Chain 8 has 87 links with 54 buffers and
inverters and 2,467.6 um of routed wire, and its two long links (1,045.8 and
870.1 um) carry 23 of those buffers. The specification's section on clock
gates and scan now notes that cost. The report does not check the order of
the lanes at the top, and takes a net's half-perimeter where the net has no
wires.
