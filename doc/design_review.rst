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
