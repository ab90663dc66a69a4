======================
Terrazzo-D2C interface
======================

This document lists what is seen at the ports and registers of ``d2c_lane``
and ``d2c_top``. Behaviour and formats are in the specification.

Lane ports
==========

Every lane port except the clocks, the raw resets, ``scan_en`` and
``test_mode`` has a flop right behind it.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous, synchronized inside. It must be
       held low for at least five ``ring_clk`` periods (50 ns) while both
       clocks run.
   * - ``lane_id``
     - in
     - 3
     - west
     - static strap, 0 to 5; the lane is ring node ``lane_id + 1``
   * - ``s_depth_tdata``
     - in
     - 16
     - west
     - depth in mm, 0 = no measurement
   * - ``s_depth_tuser``
     - in
     - 1
     - west
     - first pixel of a frame
   * - ``s_depth_tlast``
     - in
     - 1
     - west
     - last pixel of a row
   * - ``s_depth_tvalid``
     - in
     - 1
     - west
     - AXI4-Stream valid
   * - ``s_depth_tready``
     - out
     - 1
     - west
     - AXI4-Stream ready, never high in two consecutive cycles
   * - ``m_color_tdata``
     - out
     - 64
     - east
     - four pixels, column ``4b`` in [15:0]
   * - ``m_color_tuser``
     - out
     - 1
     - east
     - first beat of a frame
   * - ``m_color_tlast``
     - out
     - 1
     - east
     - beat 159 of a row
   * - ``m_color_tvalid``
     - out
     - 1
     - east
     - AXI4-Stream valid
   * - ``m_color_tready``
     - in
     - 1
     - east
     - AXI4-Stream ready
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asynchronous, synchronized inside
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - north
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - south
     - ring words to the next node, one ``ring_clk`` cycle later
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - north
     - raw resets bypass the synchronizers
   * - ``scan_in``
     - in
     - 9
     - north
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - south
     - chain outputs

While the core is in reset, and after it until the first beat,
``m_color_tvalid``, ``m_color_tuser`` and ``m_color_tlast`` are 0.
``m_color_tdata`` is unknown until the first beat.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 48

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - west, centre
     - as at the lane
   * - ``s_depth_tdata``
     - in
     - 96
     - west, by lane
     - lane ``k`` in ``[16k+15:16k]``
   * - ``s_depth_tuser``, ``_tlast``, ``_tvalid``
     - in
     - 6 each
     - west, by lane
     - bit ``k`` for lane ``k``
   * - ``s_depth_tready``
     - out
     - 6
     - west, by lane
     - bit ``k`` for lane ``k``
   * - ``m_color_tdata``
     - out
     - 128
     - east
     - two lane beats, the first in [63:0]
   * - ``m_color_tid``
     - out
     - 3
     - east
     - lane of the beat
   * - ``m_color_tuser``, ``_tlast``, ``_tvalid``
     - out
     - 1 each
     - east
     - first beat of a lane's frame, last beat of a lane's row (beat 79), valid
   * - ``m_color_tready``
     - in
     - 1
     - east
     - AXI4-Stream ready
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - north
     - as at the lane
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - north
     - ring words from the ring master
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - north
     - ring words back to the master, after all seven nodes
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 9
     - north
     - as at the lane
   * - ``scan_out``
     - out
     - 9
     - south
     - chain ``k`` ends after lane 5

As at the lane, ``m_color_tvalid``, ``m_color_tid``, ``m_color_tuser`` and
``m_color_tlast`` are 0 from reset until the first beat.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - lane (``func``)
     - top (``func``)
   * - ``s_depth_*``
     - 0.60 ns outside, 0.40 ns inside
     - 0.40 ns input and output delay
   * - ``m_color_*``
     - 0.60 ns outside, 0.40 ns inside
     - 0.55 ns input and output delay
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns on ``ring_clk``
     - 4.5 ns on ``ring_clk``
   * - every port in ``shift``
     - 30% of the period
     - 30% of the period

Lane registers
==============

Registers are 64 bits wide and addressed by the header's register number.
Only STATUS is readable. Defaults hold after ``rst_n``. Bits outside the
listed fields are ignored on write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 22 14 38

   * - number
     - name
     - bits
     - default
     - meaning
   * - 0
     - CONTROL
     - [0] ``enable``
     - 0
     - acts at once; a disabled lane starts no frame
   * - 1
     - FRAME_HEIGHT
     - [8:0] ``H``
     - 480
     - sampled at each start of frame; values outside 2 to 480 act as 480
   * - 2
     - WINDOW
     - [3:0] ``RETIRE_LAG``, [15:8] ``VOFF``
     - 2, 0
     - shadowed
   * - 3
     - COMMIT
     - none
     - none
     - a write sets ``commit_pending``
   * - 4
     - INTRINSICS
     - [15:0] ``fx``, [31:16] ``fy``, [47:32] ``cx``, [63:48] ``cy``
     - 0
     - shadowed
   * - 5
     - DISTORTION
     - [15:0] ``k1``, [31:16] ``k2``, [47:32] ``p1``, [63:48] ``p2``
     - 0
     - shadowed
   * - 6
     - TRANSLATION
     - [15:0] ``tx``, [31:16] ``ty``, [47:32] ``tz``
     - 0
     - shadowed
   * - 7
     - STATUS
     - see below
     - 0
     - read: status; write: clear
   * - grid 0 to 255
     - GRID
     - [62:0] ray
     - none
     - word ``17j + i``; written only while disabled and idle

Shadows load at the start of a frame only with ``commit_pending`` set, and
reset to the same defaults as the registers.

Lane STATUS
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - bits
     - field
     - meaning
   * - [15:0]
     - ``dropped_footprints``
     - footprints dropped for Z <= 0, outside the image or outside the window; saturates
   * - [16]
     - ``grid_rejected``
     - a grid write came while enabled or busy
   * - [17]
     - ``commit_pending``
     - a commit waits for the next start of frame (not cleared by a write)
   * - [18]
     - ``busy``
     - a frame has started and its last row has not finished its retire (not cleared by a write)
   * - [19]
     - ``row_length_error``
     - TLAST came off column 639 or was missing there
   * - [20]
     - ``sof_error``
     - TUSER came inside a frame
   * - [32]
     - ``write_overrun``
     - a write came while the handshake was busy (ring side)
   * - [33]
     - ``core_reset_drop``
     - a write came while the core was in reset (ring side)

Core fields are a copy refreshed continuously by a handshake, and a read
returns a copy at most 2 us old. During a core reset, within that age, they
read as their reset values. A write to STATUS clears the ring side's flags at
once and the core's counters and flags when the write reaches the core.

Top registers
=============

The top's ring node is node 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 22 14 38

   * - number
     - name
     - bits
     - default
     - meaning
   * - 0
     - MERGE_CONTROL
     - [5:0] ``lane_mask``
     - 6'h3F
     - a lane whose bit is clear has its beats discarded at the packer
   * - 1
     - STATUS
     - [31:0] ``beats``, [32] ``write_overrun``, [33] ``core_reset_drop``
     - 0
     - ``beats`` counts output handshakes and wraps; write: clear

Other register numbers take writes without effect and read as 0. Bits
outside the listed fields are handled as in the lane registers. Grid frames
to node 0 are taken without effect.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - consecutive footprints on one word
     - the later footprint sees the earlier one's merged word through the forward register; both depths count
   * - footprint on a row that is retiring, or on a slot not yet freed
     - the row is outside the window, so the footprint is dropped and counted
   * - retire read and footprint in one schedule frame
     - never the same bank in the same cycle; the retire uses the retire slot and read slots without a footprint
   * - last read of a row and the next footprint on the row's slot
     - the valid bits are cleared in the cycle after the last read, before any footprint can test that slot
   * - ring write to the grid while enabled or busy
     - dropped, ``grid_rejected`` set, ack set
   * - ring write to a coefficient during a frame
     - lands in the written register; the data path uses it from the first start of frame after a COMMIT
   * - COMMIT and start of frame in the same cycle
     - the commit that the core has taken by the cycle before the first pixel's acceptance counts for that frame; a later one waits for the next frame. At the top, a frame starts when its lane takes the first pixel from the input skid, which can be as long as the previous frame's flush after the pin handshake. A COMMIT, ``enable`` or FRAME_HEIGHT that reaches the lane in between still counts for that frame
   * - two writes to one node closer than the handshake
     - the second is dropped, ack clear, ``write_overrun`` set
   * - write to a lane whose core is in reset
     - dropped and ``core_reset_drop`` set, with ack as given in the specification (Writes and the handshake); other nodes unaffected
   * - ring frame under way when a node leaves reset
     - ignored whole by that node, passed on unchanged
   * - truncated ring frame
     - discarded by every node, so no write lands. The addressed node still sets ack on the header and answers whichever data words of a read arrived
   * - several lanes valid at the merge
     - round robin by beat at each level; each lane's beats stay in order, the order between lanes is free
   * - TUSER pixel while enabled and the previous frame flushes
     - held until the retire of the previous frame's last row has started
   * - pixel with TUSER while disabled
     - accepted and discarded at once, also while the previous frame flushes
