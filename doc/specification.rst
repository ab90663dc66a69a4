===========================
Terrazzo-D2C specification
===========================

Terrazzo-D2C warps six depth streams into the frames of their color cameras.
Each camera pair has one lane, hardened once as the partition ``d2c_lane`` and
placed six times (``u_lane0`` to ``u_lane5``) in the top ``d2c_top``. A lane
turns each depth pixel into a 3-D point, projects it into the color image,
splats a 2x2 footprint into a strip of color rows with a z-test, and streams
finished rows out. The top registers the six inputs, merges the six outputs
onto one 128-bit AXI4-Stream and drives the register ring through the lanes.

The kit is ASAP7 at 1.0 GHz. The only memory is ``fakeram_256x64``, nine per
lane and 54 in all. The 256x128 macro has been withdrawn and must not appear in
any netlist.

Ports and registers are listed in the interface document. This document fixes
the behaviour, the number formats, the schedule and the floorplan.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - name
   * - levels
     - ``d2c_lane`` (partition), ``d2c_top``
   * - clocks
     - ``clk`` (core, 1.0 GHz), ``ring_clk`` (100 MHz, asynchronous to ``clk``).
       SDC clock names equal the port names in every mode.
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), active low, asynchronous at the pins
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - wrappers
     - ``d2c_sram_256x64``, ``d2c_clock_gate``, ``d2c_sync``
   * - sizing parameter
     - ``STRIP_ROWS``, even, 8 to 12

Image and stream
================

Both cameras are 640 x 480. Depth arrives one pixel per AXI4-Stream transfer:
``s_depth_tdata[15:0]`` is the depth in millimetres, ``s_depth_tuser`` marks the
first pixel of a frame and ``s_depth_tlast`` the last pixel of each 640-pixel
row. Depth 0 means no measurement.

The frame height ``H`` is a lane register (2 to 480, default 480). The width is
fixed at 640. The color frame that a lane sends has the same height ``H``.

Input rules
-----------

- The lane accepts at most one transfer in any two consecutive ``clk`` cycles.
- A frame starts with the first pixel with TUSER that the lane accepts while
  enabled. The lane counts columns (0 to 639) and rows (0 to ``H`` - 1) itself,
  and the frame ends after column 639 of row ``H`` - 1.
- Outside a frame every pixel without TUSER is accepted and discarded. While
  the lane is disabled, pixels with TUSER are discarded too, so a disabled
  camera never backs up its source. Pixels outside a frame set neither
  ``sof_error`` nor ``row_length_error``.
- Outside a frame a pixel is accepted within four ``clk`` cycles of being
  presented. The exception is a pixel with TUSER that waits for the previous
  frame's flush (see Frame end and flush).
- Inside a frame, TUSER on a later pixel sets ``sof_error`` and the pixel is
  taken as an ordinary pixel. TLAST anywhere but column 639, or missing at
  column 639, sets ``row_length_error``. Neither changes the counters.
- While the lane is enabled, a pixel with TUSER is held (``s_depth_tready``
  low) until the previous frame's flush is down to one row. At the top, the
  lane's two-entry input skid still takes that pixel at the pins, and the
  top's ``s_depth_tready`` falls only once the skid is full.
- Every accepted pixel of a frame takes one footprint slot in the splat unit,
  also a pixel that makes no footprint.

Output
------

Each lane sends its color frame row by row, ``H`` rows of 160 beats. A beat
carries four pixels of 16 bits, column ``4b`` in ``m_color_tdata[15:0]`` up to
column ``4b+3`` in ``[63:48]``. TUSER is set on the first beat of row 0 and
TLAST on beat 159 of every row. An empty pixel is sent as 0.

Lane data path
==============

The pipeline runs west to east: ingress, ray, scale, project, splat with the
strip memory and valid bitmap, retire. Ingress, ray, scale and project form one
pipeline of fixed latency with no stall. Ingress issues a pixel into it only
when the splat unit has a credit for it, so the splat unit's input FIFO never
overflows and backpressure reaches ``s_depth_tready``.

Number formats
--------------

All shifts of signed values are arithmetic, so a right shift rounds toward
minus infinity. ``clamp(x, lo, hi)`` limits ``x`` to the closed range.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - quantity
     - format
     - meaning
   * - ray component ``rx``, ``ry``, ``rz``
     - s2.18 (21 bits)
     - value = n / 2^18, undistorted and pre-rotated ray
   * - depth ``d``
     - u16
     - millimetres
   * - ``tx``, ``ty``, ``tz``
     - s16
     - translation in 1/16 mm
   * - point ``X``, ``Y``, ``Z``
     - s24
     - 1/16 mm
   * - ``y1``
     - u17
     - reciprocal of the mantissa of Z, Q1.16
   * - ``xn``, ``yn``
     - s18
     - normalized image coordinates, value = n / 2^16
   * - ``k1``, ``k2``, ``p1``, ``p2``
     - s16
     - Q1.14, value = n / 2^14
   * - ``xd``, ``yd``
     - s20
     - distorted coordinates, value = n / 2^16
   * - ``fx``, ``fy``, ``cx``, ``cy``
     - u16
     - pixels, Q12.4
   * - ``u``, ``v``
     - s21
     - color pixel position, Q.4
   * - ``VOFF``
     - s8
     - whole rows
   * - ``RETIRE_LAG``
     - u4
     - whole rows
   * - ``zc``
     - u16
     - stored depth in millimetres, 0 to 65534

Ray grid and interpolation
--------------------------

The grid holds 17 x 13 rays at 40-pixel spacing, at depth pixels
``(40i, 40j)`` for ``i`` = 0 to 16 and ``j`` = 0 to 12. Ray ``(i, j)`` is grid
word ``17j + i`` of the lane's grid macro, with ``rx`` in bits [20:0], ``ry``
in [41:21] and ``rz`` in [62:42]. Bit 63 is ignored.

For depth pixel ``(u, v)``: ``i = u / 40``, ``fu = u mod 40``, ``j = v / 40``,
``fv = v mod 40``. The weights are Q0.10:

- ``wu = floor(fu * 128 / 5)``, ``wv = floor(fv * 128 / 5)``

Each component is interpolated from ``a = r(i, j)``, ``b = r(i+1, j)``,
``c = r(i, j+1)`` and ``e = r(i+1, j+1)``:

- ``top = a + (((b - a) * wu) >> 10)``
- ``bottom = c + (((e - c) * wu) >> 10)``
- ``r = top + (((bottom - top) * wv) >> 10)``

The grid macro is read only for new grid columns and rows. The ray unit holds
the four rays of the current cell and fetches the next column ahead, so the
macro is idle most cycles. At the start of a row the ray unit may hold ingress
for a few cycles while it loads the new cell row.

Scale
-----

- ``X = ((rx * d) >> 14) + tx``, likewise ``Y`` with ``ry``, ``ty`` and ``Z``
  with ``rz``, ``tz``. The products are exact; the sums are 24-bit signed.

A point with ``Z <= 0`` is behind the color camera and makes no footprint.

Reciprocal
----------

For ``Z > 0``, let ``n`` be the position of its leading one (0 to 22):

- ``M = (Z << (23 - n)) >> 8`` (16 bits, from 2^15 to 2^16 - 1)
- ``k = (M >> 9) & 63``
- ``y0 = floor(2^23 / (129 + 2k))`` (a 64-entry table)
- ``p = (M * y0) >> 15``
- ``y1 = (y0 * (2^17 - p)) >> 16``

``y1`` approximates ``2^16 / m`` for ``Z = m * 2^n``, one Newton step from the
table seed.

Projection
----------

- ``xn = clamp((X * y1) >> n, -2^17, 2^17 - 1)``, likewise ``yn`` from ``Y``
- ``x2 = (xn * xn) >> 16``, ``y2 = (yn * yn) >> 16``, ``xy = (xn * yn) >> 16``
- ``r2 = x2 + y2``, ``r4 = (r2 * r2) >> 16``
- ``radial = 2^16 + ((k1 * r2) >> 14) + ((k2 * r4) >> 14)``
- ``xd = clamp(((xn * radial) >> 16) + ((p1 * xy) >> 13) + ((p2 * (r2 + 2 * x2)) >> 14), -2^19, 2^19 - 1)``
- ``yd = clamp(((yn * radial) >> 16) + ((p1 * (r2 + 2 * y2)) >> 14) + ((p2 * xy) >> 13), -2^19, 2^19 - 1)``
- ``u = ((fx * xd) >> 16) + cx``, ``v = ((fy * yd) >> 16) + cy``

Every intermediate is wide enough to hold its exact value. The multipliers are
shared two to one, so the project unit takes one pixel every two cycles.

Footprint
---------

The footprint is the 2x2 block of color pixels around ``(u, v)``:

- ``cu = (u - 8) >> 4``, ``cv = ((v - 8) >> 4) + VOFF``
- pixels ``(cu, cv)``, ``(cu+1, cv)``, ``(cu, cv+1)``, ``(cu+1, cv+1)``
- stored depth ``zc = min(Z >> 4, 65534)``

A footprint is dropped whole, and counted in ``dropped_footprints``, when
``Z <= 0``, when it is not inside the image (``0 <= cu <= 638`` and
``0 <= cv <= H - 2``), or when either of its rows is outside the window. A
depth-0 pixel makes no footprint and is not counted.

``VOFF`` moves the footprints and not the window, which the depth row alone
sets. A footprint with ``cv = d + VOFF`` stays inside the window for
``-RETIRE_LAG <= VOFF <= STRIP_ROWS - 3 - RETIRE_LAG``, so larger offsets drop
most footprints. Every row 0 to ``H - 1`` is still retired and sent, whatever
the offset.

Strip memory
============

The strip holds ``STRIP_ROWS`` color rows of 640 pixels in four banks,
selected by row parity and column parity, so a 2x2 footprint touches each
bank exactly once. ``STRIP_ROWS`` is even so that parity banking holds, and
the RTL stops elaboration on any other value.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - rule
   * - bank of pixel ``(c, q)``
     - ``2 * (slot(q) & 1) + (c & 1)``, banks 0 to 3
   * - strip slot
     - ``slot(q) = g(q) mod STRIP_ROWS``, ``g`` the row's number counted across frames
   * - word address in the bank
     - ``80 * (slot(q) >> 1) + (c >> 3)``, at most ``40 * STRIP_ROWS - 1`` (319 at 8 rows)
   * - pixel in the word
     - ``(c >> 1) & 3``, in bits ``[16p+15:16p]``
   * - macro
     - address bit 8 selects the upper macro of the bank (words 256 and up)

Rows are numbered across frames for the slot (``g`` of row 0 of a frame is
``g`` of the previous frame's row 0 plus its ``H``), so the first rows of a
frame never share a slot with the last rows of the frame before.

Each word has a valid bit in a flop bitmap of ``STRIP_ROWS`` x 160 bits. A word
whose bit is clear reads as four empty pixels (``16'hFFFF``). A splat write
sets the bit. The retire unit clears all 160 bits of a row in the cycle after
the row's last read.

Bank schedule
-------------

The schedule is a frame of 17 cycles, numbered ``s`` = 0 to 16:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - use
   * - ``s = 2k``, ``k`` = 0 to 7
     - read slot ``k``: footprint ``k`` reads its four words, one in each bank
   * - ``s = 2k + 3``, ``k`` = 0 to 6
     - footprint ``k`` writes its four merged words
   * - ``s = 1``
     - footprint 7 of the previous frame writes its words
   * - ``s = 16``
     - retire slot: one word from each of the two banks of the retiring row's parity

Footprint ``k`` writes three cycles after its read, and footprint 7 four
cycles after, across the retire slot. A read slot that has no footprint may be
used by the retire unit. Slots are taken by footprints in arrival order, one
accepted pixel a slot, so a row always takes at least 80 frames (1,360
cycles).

The whole frame holds, between ``s = 16`` and the next ``s = 0``, when a retire
slot is due and the output buffer has no room for its two beats. Footprint 7's
write still lands four cycles after its read. A retire slot is never skipped.

Z-test loop
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - t
     - address and read enable reach the four banks
   * - t+1
     - macro access, 2:1 macro select, pixel select, valid gate, forward mux, 16-bit compare, result registered
   * - t+2
     - merged word registered as write data
   * - t+3
     - write of the merged word, valid bit set (t+4 for footprint 7)

The merged word keeps, in each of its four pixels, the minimum of the stored
depth and the footprint's ``zc`` where the footprint covers that pixel. A
footprint covers one pixel of each word it touches.

The next footprint often hits the same word. A read at ``t`` does not see a
write that lands at ``t+1`` or later, so when a footprint's address in a bank
equals the pending write's address in that bank, its data and valid bit are
taken from the write-data register. Exactly one write per bank can be pending
at a read, so one forward register a bank is enough. ``ztest_loop_cycles`` is
the largest number of cycles from a footprint's read to its write and must be
at most 4.

The macro's ``rd_out`` is valid only in the cycle after a read, and is
registered or consumed in that cycle.

Window and retire
=================

``RETIRE_LAG`` is the disparity bound in rows. Values above ``STRIP_ROWS`` - 2
act as ``STRIP_ROWS`` - 2.

- A footprint from depth row ``d`` may write color rows ``d - RETIRE_LAG`` to
  ``d - RETIRE_LAG + STRIP_ROWS - 2`` of its frame. Both of its rows must lie
  in that window.
- The footprints of depth row ``d`` are tested only after the retire of color
  row ``g(d) - RETIRE_LAG - 2`` (counted across frames) has finished, which
  frees the slot of the window's last row.
- Color row ``c`` starts to retire once the last footprint of depth row
  ``c + RETIRE_LAG`` has been tested, or at the end of the frame.
- Rows retire one at a time, in order, 80 words each. Each retire read gives
  eight pixels (columns ``8w`` to ``8w + 7``) and two beats.

Because a row can be written only by depth rows up to ``c + RETIRE_LAG``, its
content does not depend on the timing of the retire.

Hole fill
---------

An empty pixel whose left and right neighbours on the same row are both valid
(before fill) is sent as the larger of the two neighbours' depths. Columns 0
and 639 are never filled. Any other empty pixel is sent as 0.

Frame end and flush
-------------------

After the last pixel of a frame, the rows from ``H - 1 - RETIRE_LAG`` to
``H - 1`` are still open. The lane flushes them: the retire unit then uses the
retire slot and every read slot that no footprint needs, as far as the output
buffer has room. Behind the lane's port lie a two-entry skid, a port
register and an output buffer of four retire reads (eight beats), so up to 11
beats of earlier rows can still wait for the port when a pixel with TUSER of
the next frame is accepted. Such a pixel is accepted once the retire of row
``H - 1`` has started, and at the latest within four ``clk`` cycles of that
row's first beat.

The source must leave a vertical blanking of at least
``VBLANK_MIN = 512 * (RETIRE_LAG + 1)`` ``clk`` cycles from the handshake of a
frame's last pixel to the first pixel of the next frame, with the
``RETIRE_LAG`` of the frame that ends, taken as it acts (at most
``STRIP_ROWS`` - 2). With that blanking, ``m_color_tready`` high at the
top's output and all six lanes flushing at once, ``s_depth_tready`` is high
within 16 cycles of the next frame's first pixel being presented. The bound
holds because a flushed row costs each lane 160 beats, and the top's output
carries two lane beats a cycle, so six lanes flush one row in 480 cycles. A
lane alone with ``m_color_tready`` high meets the same bound.

Row time
--------

With every input valid inside a frame and ``m_color_tready`` high, the row time
is the number of ``clk`` cycles between the last-pixel handshakes of two
consecutive rows of one frame. It is set by the bank schedule, 80 frames of 17
cycles (1,360 cycles), plus at most one frame of wait for the window rule,
and must not exceed 1,440. The gap between frames is checked against
``VBLANK_MIN`` instead.

Register ring
=============

The ring is a daisy chain on ``ring_clk``: ``ring_in_valid`` and
``ring_in_data[15:0]`` in, the same ``ring_out_`` pair out, registered once per
node and never stalled. The top's node (node 0) is first, then ``u_lane0`` to
``u_lane5``, and the last lane's output returns to the top's ``ring_out_``
pins. A lane is node ``lane_id + 1``.

Frames
------

A frame is five words: a header and four data words, least significant first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - header bits
     - field
   * - [15:13]
     - node (0 = top, 1 to 6 = lanes 0 to 5)
   * - [12]
     - 1 = write, 0 = read
   * - [11]
     - ack, 0 from the master, set by the node that takes the frame
   * - [10]
     - 1 = grid word, 0 = register
   * - [9:0]
     - register number ([2:0]) or grid word ([7:0]); other bits are 0

- A node takes a word as a header only after a cycle with valid low. Its
  previous-valid flop resets to 1, so a frame already under way when the node
  leaves reset is ignored whole.
- A frame whose valid falls before its fifth word lands no write (see the
  interface document, Where requests meet). Words after the fifth, before the
  next idle cycle, are ignored. The master leaves at least one idle cycle
  between frames.
- Every node passes every word on one cycle later. The addressed node sets the
  ack bit of a frame it takes, and for a read replaces the four data words
  with the register's value.
- Only the STATUS registers are readable. Reads of other registers and of grid
  words return 0 with ack set.

Writes and the handshake
------------------------

A write to a lane crosses to ``clk`` by a four-phase request and acknowledge.
The ring side loads a holding register (no reset, so it never changes under a
request), raises the request, and waits for the acknowledge to rise and fall.
The request passes through ``d2c_sync``. The core takes the address and data
when it sees the request, acknowledges, and drops the acknowledge after the
request falls. The handshake takes at most 10 ``ring_clk`` cycles.

- The master must leave at least 10 ``ring_clk`` cycles between the fifth words
  of two writes to one node. A write that arrives while the handshake is busy
  is dropped, its ack stays clear, and ``write_overrun`` is set.
- While the node sees its core in reset, writes are dropped with ack clear and
  ``core_reset_drop`` is set. Ring traffic to other nodes goes on.
- The node sees the core's reset and its end up to four ``ring_clk`` cycles
  late. A write whose fifth word reaches the node before it sees the reset
  has no effect after the reset, and ``core_reset_drop`` stays clear. A write
  whose header came before and whose fifth word comes after is dropped with
  its ack already set, and ``core_reset_drop`` is set. Reads are answered
  during a core reset.
- A grid write is taken only while the lane is disabled and idle (``enable``
  = 0 and ``busy`` = 0). Otherwise it is dropped and ``grid_rejected`` is set.
  Its ack is set, because the ring side cannot see the core's state in time.

Shadows and commit
------------------

``WINDOW``, ``INTRINSICS``, ``DISTORTION`` and ``TRANSLATION`` have shadow
registers, which the data path uses. A write to ``COMMIT`` sets
``commit_pending``. A write to any of the four shadowed registers clears it.
At the start of a frame (when its first pixel is accepted) the shadows load
from the written registers if ``commit_pending`` is set, and the load clears
it. A frame therefore never starts on a half-written set: once software
begins to write a new set, the active set stays in use until the new set has
been written and committed.
``FRAME_HEIGHT`` is sampled at the start of each frame. A write inside a
frame acts from the next frame, also when the new height is below the current
row, so the frame under way ends at the height it started with.

``CONTROL`` acts at once, but ``enable`` is looked at only when a pixel with
TUSER would start a frame. A frame under way when ``enable`` is cleared
therefore finishes and flushes, and a grid write is taken once ``busy`` has
fallen. A frame ends only after its ``H`` rows of pixels have been accepted.
A lane whose source stops inside a frame stays busy, and rejects grid writes,
until the source completes the frame or ``rst_n`` resets it, which at the top
resets every lane. The next frame then uses only rays of the grid as written,
none held from before the write.

Status
------

The core refreshes a copy of its status in the ring domain continuously by a
second four-phase handshake, and a STATUS read returns that copy together with
the ring side's own flags. While the node sees its core in reset, it holds the
copy at the core's reset values and takes no word from the core. A write to
STATUS clears its counters and flags.

Reset of one domain alone
=========================

Each level synchronizes its own raw resets with ``d2c_sync``. Each reset
passes two synchronizer stages, and the ports behind it are quiet by the third
edge of their clock after the pin falls. Flops use synchronous reset behind
the synchronizer, since no ASAP7 scan flop has an asynchronous reset. In test
mode (``test_mode`` = 1) the raw pin drives the reset directly. Every clock
gate's enable includes the synchronized reset, so registers behind a gate take
their reset.

- ``rst_n`` alone stops the lane's data path and returns every core register to
  its default (so the lane comes out disabled). ``s_depth_tready`` and
  ``m_color_tvalid`` are low while the core is in reset. A row that was being
  sent is cut. The ring node drops and flags writes for that lane, and ring
  traffic to other nodes goes on. ``rst_n`` must stay low for at least five
  ``ring_clk`` periods (50 ns) with both clocks running.
- ``ring_rst_n`` alone clears the link registers, the ring side's flags and any
  half-done handshake. The ring side then waits for the core's acknowledge to
  fall before it starts another request. The core keeps its registers and goes
  on with the loaded coefficients. A request cut by reset either completes with
  the complete holding register or not at all.
- At the top, ``rst_n`` also resets every lane, since the lanes take the same
  pin.

No port accepts a transfer while the logic behind it is in reset.

Top
===

- West: per lane, a two-entry skid register between the pins and the lane.
- East: per lane, packing of two 64-bit lane beats into one 128-bit beat
  (80 beats a row, the first lane beat in bits [63:0]), a four-entry FIFO, a
  round-robin arbiter by beat and an output register. TUSER of a packed beat
  is the first lane beat's, TLAST the second's. ``m_color_tid[2:0]`` carries
  the lane.
- The merge is a two-level tree: lanes 0 to 2 and lanes 3 to 5, then the two
  groups. Each arbiter starts at its first input after reset. Every ready path
  is registered at each level by a skid buffer, so no combinational ready
  crosses the east strip.
- Beats of one lane stay in order. The order between lanes is not specified.
- A lane whose bit in ``lane_mask`` is clear has its beats accepted and
  discarded at the packer.
- The top's ring node is node 0 (merge settings and status), ahead of
  ``u_lane0``.

Steady load on the output is 6 x 80 beats per 1,360 cycles, 0.35 beats a
cycle. A flush on all lanes at once backpressures the lanes, which the
vertical blanking covers.

Unit boundaries
===============

Units are modules with the ``d2c_`` prefix, one a file. The lane's units and
the signals between them:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``d2c_ingress``
     - input register, rate limit, frame and row counters, frame start gate, credit use
   * - ``d2c_ray``
     - grid macro (instance ``u_grid``), cell tracking, bilinear interpolation
   * - ``d2c_scale``
     - ray times depth plus translation
   * - ``d2c_project``
     - reciprocal, distortion, intrinsics, footprint position
   * - ``d2c_splat``
     - input FIFO and credits, bank schedule, window, addresses, z-test, forwarding, merge
   * - ``d2c_strip``
     - eight strip macros (instance ``u_strip``), bank and macro muxes
   * - ``d2c_valid_bitmap``
     - ``STRIP_ROWS`` x 160 valid bits, set, row clear and read muxes
   * - ``d2c_retire``
     - retire sequencing, hole fill, output buffer, ``m_color_`` port
   * - ``d2c_ring_node``
     - ring link, frame parsing, read answer, ring side of both handshakes
   * - ``d2c_lane_regs``
     - core side of the handshakes, registers, shadows, status

The pipeline record that travels from ingress to the splat unit carries a
valid bit, first-of-frame, last-of-row and last-of-frame flags, the depth row
``d`` (9 bits), the depth column (10 bits, used by the ray unit), the depth and
an empty flag (depth 0). The project unit replaces the geometry with ``cu``,
``cv`` (VOFF added), ``zc`` and a behind flag (``Z <= 0``).

Clock gates and scan
====================

Every register group that has an enable is clocked through ``d2c_clock_gate``,
whose test enable is ``scan_en``. Each level has nine scan chains, eight on
``clk`` and one on ``ring_clk``, never mixed. At the top, chain ``k`` runs
from ``scan_in[k]`` through lanes 0 to 5 in turn and then through the top's
own segment ``k`` to ``scan_out[k]``. The lane's RTL declares the scan ports,
ties ``scan_out`` low and leaves ``scan_in`` unread. The top's RTL joins
``scan_in`` to ``u_lane0``, each lane to the next and ``u_lane5`` to
``scan_out``, and the stitching keeps every one of these links except the
last, which moves behind the top's segment. The flop swap and the stitching
are done on the placed database.

Chain 8's long links
--------------------

The top's stitching orders each segment by location. Chain 8's segment holds
the 80 ``ring_clk`` registers of the ring node, which all lie in the north
strip, while ``u_lane5`` and ``scan_out[8]`` are at the south. The chain
therefore runs north from the last lane to the ring node and back south to
its port. The cost is buffers and wire, not timing, since chain 8 shifts on
``ring_clk`` at 10 ns in both modes and the top's sign-off passes in shift.
On the top's final database (scan link report, run 023, the same layout as
run 021):

.. list-table:: Scan links of the top's final database
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - chain and link
     - links
     - buffers and inverters
     - routed wire (um)
     - longest (um)
   * - chain 8, all
     - 87
     - 54
     - 2,467.6
     - 1,045.8
   * - chain 8, ``u_lane5/scan_out[8]`` to the segment's first register
     - 1
     - 13
     - 1,045.8
     - 1,045.8
   * - chain 8, the segment's last register to ``scan_out[8]``
     - 1
     - 10
     - 870.1
     - 870.1
   * - chains 0 to 7, each
     - 593 or 594
     - 288 to 353
     - 6,085.9 to 9,339.5
     - 286.8 to 425.6

The two long links carry 23 of chain 8's 54 buffers and inverters and
1,915.9 um of its 2,467.6 um of wire. The 2,605 buffers and inverters on all
4,838 scan links of the top include those that also drive logic, so they are
not all a cost of scan. A ``scan_out[8]`` on the north edge, or chain 8's
segment ahead of ``u_lane0``, would save most of the two links. Neither is
planned, because the chain order is fixed above and the scan pins by the
floorplan.

Gate and macro enables
----------------------

Clock gating and the macros' enables are required, and each may be active
only while the logic behind it has work. A clock gate's enable is high only in
a cycle in which its register group takes a new value, and during the
synchronized reset of its domain where the group needs its reset. A macro's
``ce`` is high only for the accesses listed below. A unit that holds no valid
pixel record, footprint, beat or ring write therefore has no gated clock edge
and no macro access, apart from the status copies and the ingress input
register, which the table names.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - gated group or macro
     - may be enabled
   * - pipeline stages of the ray, scale, reciprocal and project units, and the two stages of each multiplier
     - in the cycle in which a valid pixel record enters the stage (for a stage shared two to one, either half)
   * - ingress input register
     - while ``s_depth_tready`` is high, since the port also takes pixels outside a frame
   * - ingress counters, frame start register and record
     - when a pixel is issued into the pipeline
   * - ray cell, band and column registers
     - when a grid read that they capture returns, when a pixel ends its cell or its row, and on a grid write
   * - splat FIFO entries, head and next registers, and the read, compare and merge registers of each bank
     - when a pixel enters that entry, or a footprint is read, tested or merged in that bank
   * - valid bitmap group
     - when a splat write sets a bit of the group or a retire clears its row
   * - retire buffers and port register
     - when a retire read's data arrives and when a beat moves toward the port
   * - lane registers
     - on a ring write to that register, the shadows at a frame start with ``commit_pending`` set, and
       ``dropped_footprints`` on a dropped footprint or a STATUS write
   * - status copies of the status handshake, core side and ring side, in the lanes and the top
     - on every round of that handshake, which runs all the time, also while the level is idle
   * - ring holding register
     - the address as the header of a write that the node takes passes, data word ``w`` as word ``w + 1`` of
       that frame passes
   * - top skids, packer first beat, FIFO entries and merge skids
     - when a word is accepted into that register or moves into it
   * - top beat counter
     - on an output handshake and on a STATUS write
   * - grid macro
     - for each grid write, for six reads after every release of the core reset, every grid write and every
       row's last pixel, and for two reads each time a pixel ends its 40-column cell (none once the next
       column lies beyond grid column 16)
   * - strip macro
     - for a footprint's read and write of a word in it, and for a retire read of a word in it

A lane that accepts ``P`` pixels, sees ``R`` releases of its core reset and
``G`` grid writes therefore reads its grid macro at most
``6 * (R + G + floor(P / 640)) + 2 * floor(P / 40)`` times and writes it at
most ``G`` times.

Memory plan
===========

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - use
     - macros a lane
     - organization
   * - strip
     - 8
     - four banks of two ``fakeram_256x64``, 320 of 512 words used at 8 rows
   * - ray grid
     - 1
     - 221 of 256 words, one 63-bit ray a word
   * - lane total
     - 9
     - 54 in the top

The memory list is generated from the installed kit without the withdrawn
shape, and ``d2c_sram_256x64`` uses only a listed shape.

Memory plan as built
====================

Each lane holds nine ``fakeram_256x64``: the ray grid and the eight macros of
the strip, two to a bank. The top holds no macro of its own, so the die holds
54. We counted them in the final netlists: the lane's (run 012) instantiates
``fakeram_256x64`` nine times, and the top's (run 015) instantiates
``d2c_lane`` six times (``u_lane0`` to ``u_lane5``) and no memory. The ninth
macro of a lane is the grid, ``u_ray.u_grid.u_macro``.

Macros of a lane
----------------

A strip bank holds the pixels of one slot parity and one column parity (bank
``2 * (slot & 1) + (c & 1)``). Bit 8 of the bank's word address selects the
upper macro, and bits 7 to 0 are the macro's address. At ``STRIP_ROWS`` = 8 a
bank uses words 0 to 319, so the lower macro is full and the upper macro uses
its addresses 0 to 63. The grid uses words 0 to 220, one ray a word
(``17j + i``).

Positions are the lower-left corner of each macro in the lane's coordinates,
read from the lane's routed database (run 012) with OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 40 26 12 12 10

   * - instance in the lane
     - function
     - bank words
     - x, y (um)
     - orient.
   * - ``u_ray.u_grid.u_macro``
     - ray grid
     - 0 to 220
     - 1.080, 25.920
     - MY
   * - ``u_strip.g_bank[0].g_half[0].u_sram.u_macro``
     - bank 0 (even slot, even column), lower
     - 0 to 255
     - 88.824, 25.920
     - MY
   * - ``u_strip.g_bank[0].g_half[1].u_sram.u_macro``
     - bank 0, upper
     - 256 to 319
     - 88.824, 69.120
     - MY
   * - ``u_strip.g_bank[1].g_half[0].u_sram.u_macro``
     - bank 1 (even slot, odd column), lower
     - 0 to 255
     - 117.544, 25.920
     - R0
   * - ``u_strip.g_bank[1].g_half[1].u_sram.u_macro``
     - bank 1, upper
     - 256 to 319
     - 117.544, 69.120
     - R0
   * - ``u_strip.g_bank[2].g_half[0].u_sram.u_macro``
     - bank 2 (odd slot, even column), lower
     - 0 to 255
     - 134.264, 25.920
     - MY
   * - ``u_strip.g_bank[2].g_half[1].u_sram.u_macro``
     - bank 2, upper
     - 256 to 319
     - 134.264, 69.120
     - MY
   * - ``u_strip.g_bank[3].g_half[0].u_sram.u_macro``
     - bank 3 (odd slot, odd column), lower
     - 0 to 255
     - 162.984, 25.920
     - R0
   * - ``u_strip.g_bank[3].g_half[1].u_sram.u_macro``
     - bank 3, upper
     - 256 to 319
     - 162.984, 69.120
     - R0

The two macros of a bank stand 1.2 um apart in one column. Columns 0 and 1
face each other across a 12.0 um channel (x 105.544 to 117.544), as do columns
2 and 3 (x 150.984 to 162.984), and columns 1 and 2 abut at x 134.264.

Macros of the die
-----------------

Every lane is placed R0, so a macro's position in the die is its lane's origin
plus its position in the lane.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - lane
     - origin in the die (um)
     - macros
   * - ``u_lane0``
     - 8.016, 734.592
     - 9
   * - ``u_lane1``
     - 8.016, 588.480
     - 9
   * - ``u_lane2``
     - 8.016, 442.368
     - 9
   * - ``u_lane3``
     - 8.016, 296.256
     - 9
   * - ``u_lane4``
     - 8.016, 150.144
     - 9
   * - ``u_lane5``
     - 8.016, 4.032
     - 9

The 54 instances, with positions in the lane:

.. list-table::
   :header-rows: 1
   :widths: 44 7 20 12 10 7

   * - instance
     - lane
     - function
     - words
     - x, y (um)
     - orient.
   * - ``u_lane0/u_ray.u_grid.u_macro``
     - 0
     - ray grid
     - 0 to 220
     - 1.080, 25.920
     - MY
   * - ``u_lane0/u_strip.g_bank[0].g_half[0].u_sram.u_macro``
     - 0
     - strip bank 0, lower half
     - 0 to 255
     - 88.824, 25.920
     - MY
   * - ``u_lane0/u_strip.g_bank[0].g_half[1].u_sram.u_macro``
     - 0
     - strip bank 0, upper half
     - 256 to 319
     - 88.824, 69.120
     - MY
   * - ``u_lane0/u_strip.g_bank[1].g_half[0].u_sram.u_macro``
     - 0
     - strip bank 1, lower half
     - 0 to 255
     - 117.544, 25.920
     - R0
   * - ``u_lane0/u_strip.g_bank[1].g_half[1].u_sram.u_macro``
     - 0
     - strip bank 1, upper half
     - 256 to 319
     - 117.544, 69.120
     - R0
   * - ``u_lane0/u_strip.g_bank[2].g_half[0].u_sram.u_macro``
     - 0
     - strip bank 2, lower half
     - 0 to 255
     - 134.264, 25.920
     - MY
   * - ``u_lane0/u_strip.g_bank[2].g_half[1].u_sram.u_macro``
     - 0
     - strip bank 2, upper half
     - 256 to 319
     - 134.264, 69.120
     - MY
   * - ``u_lane0/u_strip.g_bank[3].g_half[0].u_sram.u_macro``
     - 0
     - strip bank 3, lower half
     - 0 to 255
     - 162.984, 25.920
     - R0
   * - ``u_lane0/u_strip.g_bank[3].g_half[1].u_sram.u_macro``
     - 0
     - strip bank 3, upper half
     - 256 to 319
     - 162.984, 69.120
     - R0
   * - ``u_lane1/u_ray.u_grid.u_macro``
     - 1
     - ray grid
     - 0 to 220
     - 1.080, 25.920
     - MY
   * - ``u_lane1/u_strip.g_bank[0].g_half[0].u_sram.u_macro``
     - 1
     - strip bank 0, lower half
     - 0 to 255
     - 88.824, 25.920
     - MY
   * - ``u_lane1/u_strip.g_bank[0].g_half[1].u_sram.u_macro``
     - 1
     - strip bank 0, upper half
     - 256 to 319
     - 88.824, 69.120
     - MY
   * - ``u_lane1/u_strip.g_bank[1].g_half[0].u_sram.u_macro``
     - 1
     - strip bank 1, lower half
     - 0 to 255
     - 117.544, 25.920
     - R0
   * - ``u_lane1/u_strip.g_bank[1].g_half[1].u_sram.u_macro``
     - 1
     - strip bank 1, upper half
     - 256 to 319
     - 117.544, 69.120
     - R0
   * - ``u_lane1/u_strip.g_bank[2].g_half[0].u_sram.u_macro``
     - 1
     - strip bank 2, lower half
     - 0 to 255
     - 134.264, 25.920
     - MY
   * - ``u_lane1/u_strip.g_bank[2].g_half[1].u_sram.u_macro``
     - 1
     - strip bank 2, upper half
     - 256 to 319
     - 134.264, 69.120
     - MY
   * - ``u_lane1/u_strip.g_bank[3].g_half[0].u_sram.u_macro``
     - 1
     - strip bank 3, lower half
     - 0 to 255
     - 162.984, 25.920
     - R0
   * - ``u_lane1/u_strip.g_bank[3].g_half[1].u_sram.u_macro``
     - 1
     - strip bank 3, upper half
     - 256 to 319
     - 162.984, 69.120
     - R0
   * - ``u_lane2/u_ray.u_grid.u_macro``
     - 2
     - ray grid
     - 0 to 220
     - 1.080, 25.920
     - MY
   * - ``u_lane2/u_strip.g_bank[0].g_half[0].u_sram.u_macro``
     - 2
     - strip bank 0, lower half
     - 0 to 255
     - 88.824, 25.920
     - MY
   * - ``u_lane2/u_strip.g_bank[0].g_half[1].u_sram.u_macro``
     - 2
     - strip bank 0, upper half
     - 256 to 319
     - 88.824, 69.120
     - MY
   * - ``u_lane2/u_strip.g_bank[1].g_half[0].u_sram.u_macro``
     - 2
     - strip bank 1, lower half
     - 0 to 255
     - 117.544, 25.920
     - R0
   * - ``u_lane2/u_strip.g_bank[1].g_half[1].u_sram.u_macro``
     - 2
     - strip bank 1, upper half
     - 256 to 319
     - 117.544, 69.120
     - R0
   * - ``u_lane2/u_strip.g_bank[2].g_half[0].u_sram.u_macro``
     - 2
     - strip bank 2, lower half
     - 0 to 255
     - 134.264, 25.920
     - MY
   * - ``u_lane2/u_strip.g_bank[2].g_half[1].u_sram.u_macro``
     - 2
     - strip bank 2, upper half
     - 256 to 319
     - 134.264, 69.120
     - MY
   * - ``u_lane2/u_strip.g_bank[3].g_half[0].u_sram.u_macro``
     - 2
     - strip bank 3, lower half
     - 0 to 255
     - 162.984, 25.920
     - R0
   * - ``u_lane2/u_strip.g_bank[3].g_half[1].u_sram.u_macro``
     - 2
     - strip bank 3, upper half
     - 256 to 319
     - 162.984, 69.120
     - R0
   * - ``u_lane3/u_ray.u_grid.u_macro``
     - 3
     - ray grid
     - 0 to 220
     - 1.080, 25.920
     - MY
   * - ``u_lane3/u_strip.g_bank[0].g_half[0].u_sram.u_macro``
     - 3
     - strip bank 0, lower half
     - 0 to 255
     - 88.824, 25.920
     - MY
   * - ``u_lane3/u_strip.g_bank[0].g_half[1].u_sram.u_macro``
     - 3
     - strip bank 0, upper half
     - 256 to 319
     - 88.824, 69.120
     - MY
   * - ``u_lane3/u_strip.g_bank[1].g_half[0].u_sram.u_macro``
     - 3
     - strip bank 1, lower half
     - 0 to 255
     - 117.544, 25.920
     - R0
   * - ``u_lane3/u_strip.g_bank[1].g_half[1].u_sram.u_macro``
     - 3
     - strip bank 1, upper half
     - 256 to 319
     - 117.544, 69.120
     - R0
   * - ``u_lane3/u_strip.g_bank[2].g_half[0].u_sram.u_macro``
     - 3
     - strip bank 2, lower half
     - 0 to 255
     - 134.264, 25.920
     - MY
   * - ``u_lane3/u_strip.g_bank[2].g_half[1].u_sram.u_macro``
     - 3
     - strip bank 2, upper half
     - 256 to 319
     - 134.264, 69.120
     - MY
   * - ``u_lane3/u_strip.g_bank[3].g_half[0].u_sram.u_macro``
     - 3
     - strip bank 3, lower half
     - 0 to 255
     - 162.984, 25.920
     - R0
   * - ``u_lane3/u_strip.g_bank[3].g_half[1].u_sram.u_macro``
     - 3
     - strip bank 3, upper half
     - 256 to 319
     - 162.984, 69.120
     - R0
   * - ``u_lane4/u_ray.u_grid.u_macro``
     - 4
     - ray grid
     - 0 to 220
     - 1.080, 25.920
     - MY
   * - ``u_lane4/u_strip.g_bank[0].g_half[0].u_sram.u_macro``
     - 4
     - strip bank 0, lower half
     - 0 to 255
     - 88.824, 25.920
     - MY
   * - ``u_lane4/u_strip.g_bank[0].g_half[1].u_sram.u_macro``
     - 4
     - strip bank 0, upper half
     - 256 to 319
     - 88.824, 69.120
     - MY
   * - ``u_lane4/u_strip.g_bank[1].g_half[0].u_sram.u_macro``
     - 4
     - strip bank 1, lower half
     - 0 to 255
     - 117.544, 25.920
     - R0
   * - ``u_lane4/u_strip.g_bank[1].g_half[1].u_sram.u_macro``
     - 4
     - strip bank 1, upper half
     - 256 to 319
     - 117.544, 69.120
     - R0
   * - ``u_lane4/u_strip.g_bank[2].g_half[0].u_sram.u_macro``
     - 4
     - strip bank 2, lower half
     - 0 to 255
     - 134.264, 25.920
     - MY
   * - ``u_lane4/u_strip.g_bank[2].g_half[1].u_sram.u_macro``
     - 4
     - strip bank 2, upper half
     - 256 to 319
     - 134.264, 69.120
     - MY
   * - ``u_lane4/u_strip.g_bank[3].g_half[0].u_sram.u_macro``
     - 4
     - strip bank 3, lower half
     - 0 to 255
     - 162.984, 25.920
     - R0
   * - ``u_lane4/u_strip.g_bank[3].g_half[1].u_sram.u_macro``
     - 4
     - strip bank 3, upper half
     - 256 to 319
     - 162.984, 69.120
     - R0
   * - ``u_lane5/u_ray.u_grid.u_macro``
     - 5
     - ray grid
     - 0 to 220
     - 1.080, 25.920
     - MY
   * - ``u_lane5/u_strip.g_bank[0].g_half[0].u_sram.u_macro``
     - 5
     - strip bank 0, lower half
     - 0 to 255
     - 88.824, 25.920
     - MY
   * - ``u_lane5/u_strip.g_bank[0].g_half[1].u_sram.u_macro``
     - 5
     - strip bank 0, upper half
     - 256 to 319
     - 88.824, 69.120
     - MY
   * - ``u_lane5/u_strip.g_bank[1].g_half[0].u_sram.u_macro``
     - 5
     - strip bank 1, lower half
     - 0 to 255
     - 117.544, 25.920
     - R0
   * - ``u_lane5/u_strip.g_bank[1].g_half[1].u_sram.u_macro``
     - 5
     - strip bank 1, upper half
     - 256 to 319
     - 117.544, 69.120
     - R0
   * - ``u_lane5/u_strip.g_bank[2].g_half[0].u_sram.u_macro``
     - 5
     - strip bank 2, lower half
     - 0 to 255
     - 134.264, 25.920
     - MY
   * - ``u_lane5/u_strip.g_bank[2].g_half[1].u_sram.u_macro``
     - 5
     - strip bank 2, upper half
     - 256 to 319
     - 134.264, 69.120
     - MY
   * - ``u_lane5/u_strip.g_bank[3].g_half[0].u_sram.u_macro``
     - 5
     - strip bank 3, lower half
     - 0 to 255
     - 162.984, 25.920
     - R0
   * - ``u_lane5/u_strip.g_bank[3].g_half[1].u_sram.u_macro``
     - 5
     - strip bank 3, upper half
     - 256 to 319
     - 162.984, 69.120
     - R0

Change from the withdrawn plan
------------------------------

The z-buffer was first planned on four ``fakeram_256x128`` a lane, one a
bank. That shape has been withdrawn, and each bank is now two
``fakeram_256x64`` deep, selected by address bit 8. The macro area does not
change, since two 256x64 macros cover exactly one 256x128.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - withdrawn plan
     - as built
   * - macros a lane (strip, grid)
     - 5 (4, 1)
     - 9 (8, 1)
   * - macros in the die
     - 30
     - 54
   * - strip macro area a lane
     - 4 x 16.72 x 84.0 = 5,617.9 um2
     - 8 x 16.72 x 42.0 = 5,617.9 um2
   * - height of a bank column
     - 84.0 um
     - 85.2 um (two macros 1.2 um apart)
   * - strip macro input pins (address, data, enables)
     - 4 x 138 = 552
     - 8 x 74 = 592
   * - strip read data bits
     - 512
     - 512, through a 2:1 macro select a bank

Z-test cycle
^^^^^^^^^^^^

The macro select lies in the cycle after the read, ahead of the forward mux
and the compare (the z-test loop table). Its select is registered (one flop a
bank), so only the data path pays. The worst routed path of the lane at
sign-off (run 012, func, SS) runs from the clock pin of
``u_strip.g_bank[1].g_half[0].u_sram.u_macro`` to
``u_splat.tested_closer[1]``:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - delay (ps)
     - arrival (ps)
   * - clock at the macro
     -
     - 467.7
   * - macro access to ``rd_out[0]``
     - 239.8
     - 707.5
   * - macro select (AND2x4, AO21x1)
     - 46.9
     - 754.4
   * - forward mux (OA22x2)
     - 26.7
     - 781.1
   * - pixel select and valid gate
     - 74.3
     - 855.4
   * - 16-bit compare to the register's D pin
     - 420.2
     - 1,275.6
   * - required (capture clock 1,328.8, 30.0 uncertainty, 19.6 setup)
     -
     - 1,279.2

The slack is +3.6 ps, which is the lane's worst setup slack. Without the
macro select the path would keep about 50 ps (an estimate from the path's
delays). On the same endpoints the slack
is +205.1 ps at TT and +308.0 ps at FF. The SRAM has a typical view only,
which the constraints derate by 10%, so the SS and FF figures of this path
are estimates.

Channels
^^^^^^^^

Each bank's address, enables and write data now drive two macros, so each
channel carries the pins of four macros. The 592 strip macro inputs are
driven by 417 cells, 338 of them the last buffer of a hold repair chain, and
576 cells read the 512 strip data outputs. The channels are where this lands
(run 012):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - channel
     - cells
     - cell area (um2, of 1,022.4)
     - hold repair cells
   * - columns 0 and 1
     - 3,830
     - 454.8 (44.5%)
     - 1,305
   * - columns 2 and 3
     - 3,526
     - 416.3 (40.7%)
     - 1,122

Taps and fill are left out of the counts. We have no placed strip on the
withdrawn shape to compare against, so the share of these cells that the
second macro adds is not measured.

Memory list and the withdrawn shape
-----------------------------------

The kit still installs ``fakeram_256x128`` (LEF and Liberty), so the list of
usable macros is generated from the kit with that shape removed, and the
lane's configuration names ``fakeram_256x64`` alone.

- ``scripts/memory_list.py`` reads every ``fakeram*.lef`` of the installed
  kit, checks each macro's depth and width against its pins and its name,
  drops ``fakeram_256x128`` and fails if ``fakeram_256x64`` is missing. It
  writes ``flow/memory_list.txt`` (name, words, bits, width, height), and
  ``--check`` compares the committed list with the kit. CI runs the check.
- ``d2c_sram_256x64`` is the only wrapper and instantiates only
  ``fakeram_256x64``, which is on the list.
- ``scripts/check_withdrawn.py`` reads netlists with comments, strings and
  attributes removed and fails on any instance or definition of
  ``fakeram_256x128``, on any ``fakeram`` that is not on the list, and on a
  count other than the one expected (``--expect fakeram_256x64=9`` for the
  lane, ``=0`` for the top's own netlist). An unreadable, empty or
  module-free file fails.

``make checks-lane`` and ``make checks-top`` run it on each level's
synthesized and final netlists. Their last reports, from run 023's
``make signoff`` (``build/checks/d2c_lane/withdrawn.rpt`` and
``build/checks/d2c_top/withdrawn.rpt``), read:

::

    build/flow/d2c_lane/results/asap7/d2c_lane/base/1_2_yosys.v: fakeram_256x64 9
    build/signoff/d2c_lane/layout/final.v: fakeram_256x64 9
    check_withdrawn: PASS: 2 netlists, no fakeram_256x128
    build/flow/d2c_top/results/asap7/d2c_top/base/1_2_yosys.v: no fakeram
    build/signoff/d2c_top/layout/final.v: no fakeram
    check_withdrawn: PASS: 2 netlists, no fakeram_256x128

No file of run 023's hand-off (GDS, LEF, Liberty, netlist, SPEF or
constraints, at either level) contains the string ``fakeram_256x128``, by a
byte search of all 28 files.

Size
====

The plan's estimate was about 33,000 cells a lane at ``STRIP_ROWS`` = 12, of
which about 5,000 were the valid bitmap and 2,000 the hold buffers on the
macros' inputs. The first mapped synthesis gave 62,500 cells at 12 rows, so
``STRIP_ROWS`` is set to 8, the value nearest the requirements' 28,000. At 8
rows the lane maps to about 52,300 cells, of which about 4,200 are buffers and
8,000 are flops, and this is the lane's planned size. The multipliers of the
project, ray and scale units make up most of the difference: the project unit
alone is about 20,700 cells. The top's own logic is about 9,700 cells before
mapping. The run records give the counts by unit.

Floorplan
=========

Lane
----

- Data flows west to east: ingress and ray at the west, project in the middle,
  splat, strip and retire in the east half.
- The grid macro stands at the west edge with its pins facing east toward the
  ray unit.
- The strip block is four macro columns of two macros each, one bank a column,
  the upper macro holding words 256 and up. Columns 0 and 1 face each other
  across a 12 um channel, as do columns 2 and 3, and columns 1 and 2 stand back
  to back. Columns 0 and 2 are mirrored (MY) and columns 1 and 3 are not (R0),
  so every macro's pins face a channel. Each channel holds its two banks'
  z-test and merge logic and the macro hold buffers.
- Macros obstruct M1 to M4. Signals cross them on M5 and M6.
- The outline is about 1.4:1 at 56% starting utilization. From the mapped
  size with scan flops (about 7,600 um2 of cells and 6,320 um2 of macros) the
  die is 188.78 x 136.08 um (1.39:1).

Top
---

The six lanes stand in one column, ``u_lane0`` at the north, all R0, with
10 um channels (12 um at most). A west strip of about 8 um holds the skid
registers, and an east strip of about 20 um holds the packing, FIFOs and
merge. The output pins sit at mid-height on the east edge. Every lane has the
same path from its input pins and to the merge, and the ring and scan chains
run north to south through the channels. ``ring_out`` returns up the east
strip. A north strip of about 12 um holds the top's ring node. With the lane's
outline the top's die is 216.81 x 882.90 um.

Clocks, power and layers
========================

- The lane's tree starts at its west-edge ``clk`` pin. SRAM clock pins hang on
  the register tree after the tree is built, not on a separate macro tree. The
  top's tree balances the six lane pins against the top's own flops, using the
  latency in the lane's Liberty view. After routing, the ECO moves buffers of a
  lane's clock branch to another Vt flavour until the lane's mean register
  arrival at SS is within 10 ps of the top's mean, which keeps every wire.
- Lane: signals on M1 to M6. The grid is M1 and M2 rails with M5 and M6 straps,
  the M6 straps are the block's pins, and a macro grid joins the macros' M4
  pins to M5.
- Top: signals on M1 to M7. M7 straps join the lanes' M6, and an M8 and M9 mesh
  is fed at source points along the M9 straps under each bump, with bumps at
  most 50 um apart on each rail.
- Static IR drop: 0.5% in the lane and 2.5% in the top, which add to the 3%
  limit. Each SRAM counts 3 mW.
- Vt: LVT and RVT are free, SLVT is at most 28% of cells at each level.

Clock arrival and hold budgets
==============================

Each level counts its port budgets from the mean clock arrival at its own
registers. For ``clk`` the top's tree, trimmed after routing by the ECO, holds
every lane's mean register arrival within 30 ps of the mean of the top's own
registers, at SS and at FF. The
setup side of the budgets keeps only the 30 ps setup uncertainty for that
difference. The hold side is derived below. ``ring_clk`` is not held to a mean.
Its target is a window on every hop of the ring.

Register ring clock
-------------------

``ring_clk`` reaches the lanes on a spine that runs north to south with the
ring's data, so every lane's ring clock arrives later than the one before it.
A later capture clock gains setup and loses hold one for one, so each hop can
take as much skew as its hold slack allows, and as much negative skew as its
setup slack allows.

We define the skew ``k`` of a hop as the capture node's arrival minus the
launch node's. A lane's arrival is the mean arrival at its ``ring_clk``
registers, which is its ``ring_clk`` pin plus the lane's own insertion delay,
the same in every lane. The top's node launches from its ``ring_out``
registers. The return hop ends on the top's ``ring_out`` pins, whose output
budget counts from the top's mean ``ring_clk`` arrival, so that mean is the
capture arrival there. With ``S`` and ``H`` the worst setup and hold slack of
the hop's 17 bits at 10 ns, the skew must stay within

::

    k0 - S <= k <= k0 + H

where ``k0`` is the skew of the layout on which ``S`` and ``H`` were timed.
The hop's setup and hold come from the top's sign-off timing, and ``k0``
from the flat register arrivals that the clock arrival check reads.

.. list-table:: Ring hops of the signed-off top (ps)
   :header-rows: 1
   :widths: 24 9 11 9 22 9 11 9 22

   * - hop
     - ``k0`` SS
     - setup SS
     - hold SS
     - window SS
     - ``k0`` FF
     - setup FF
     - hold FF
     - window FF
   * - node 0 to ``u_lane0``
     - -9.0
     - 9392.8
     - 153.3
     - -9401.9 to 144.2
     - -16.9
     - 9616.4
     - 101.2
     - -9633.4 to 84.3
   * - ``u_lane0`` to ``u_lane1``
     - 94.7
     - 9475.3
     - 123.4
     - -9380.6 to 218.2
     - 65.9
     - 9722.6
     - 46.7
     - -9656.7 to 112.7
   * - ``u_lane1`` to ``u_lane2``
     - 96.7
     - 9478.6
     - 120.1
     - -9382.0 to 216.7
     - 69.1
     - 9725.4
     - 43.5
     - -9656.3 to 112.5
   * - ``u_lane2`` to ``u_lane3``
     - 127.5
     - 9482.0
     - 102.2
     - -9354.5 to 229.7
     - 91.5
     - 9739.1
     - 28.1
     - -9647.6 to 119.6
   * - ``u_lane3`` to ``u_lane4``
     - 113.4
     - 9492.4
     - 104.9
     - -9379.0 to 218.4
     - 81.4
     - 9736.5
     - 31.2
     - -9655.2 to 112.6
   * - ``u_lane4`` to ``u_lane5``
     - 124.9
     - 9506.2
     - 74.4
     - -9381.4 to 199.2
     - 92.9
     - 9749.4
     - 16.1
     - -9656.6 to 109.0
   * - ``u_lane5`` to the top
     - -520.6
     - 3084.3
     - 1822.8
     - -3605.0 to 1302.2
     - -369.1
     - 3805.7
     - 1230.2
     - -4174.9 to 861.0

The five hops between lanes share one target, the tightest of their windows,
and every bound is rounded toward the middle to 10 ps. The target is:

.. list-table:: ``ring_clk`` hop target, capture minus launch arrival (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - hop
     - SS
     - FF
   * - node 0 to ``u_lane0``
     - -9400 to 140
     - -9630 to 80
   * - lane to the next lane
     - -9350 to 190
     - -9640 to 100
   * - ``u_lane5`` to the top's mean
     - -3600 to 1300
     - -4170 to 860

The signed-off top meets every window. Its least margin is 7.1 ps, on
``u_lane4`` to ``u_lane5`` at FF, and at SS it is 62.5 ps, on ``u_lane2`` to
``u_lane3``. Setup never binds, because the period is 10 ns.

- The hold ends between lanes include the hold buffers that the top's repair
  placed on the ring wires (20 to 39 on each hop). The target therefore holds
  for the ring's present wiring and repair, and it must be derived again when
  either changes.
- The flat arrivals lose the top's wire at each lane pin, and their skew
  between neighbouring lanes is 6 to 11 ps (SS) and 1 to 6 ps (FF) below the
  sign-off's pin-to-pin skew. Rounding to 10 ps covers that difference at the
  present skew, but not a spine that grows far beyond it.

Lane port hold budget
---------------------

The lane's hold budget at its ``clk`` ports is the earliest data that the top
can deliver or accept when the lane's mean arrival sits 30 ps from the top's
mean, on the side that hurts hold. The top's hold checks at these ports take
the top's own capture and launch registers, wires and hold buffers as they
are, with their derates, and 8 ps of hold uncertainty.

At a lane output the top captures in register ``R``. With the lane 30 ps
early, the lane's clock-to-output, counted from its mean arrival, must be at
least

::

    t_co,min = t_hold,R + u_hold + (t_R - t_top) + 30 ps - d_min

where ``t_R`` is the latest clock arrival at ``R``, ``u_hold`` the 8 ps hold
uncertainty, ``t_top`` the top's mean
arrival and ``d_min`` the top's earliest wire and buffer delay from the lane
pin to ``R``. At a lane input the top launches from register ``L``. With the
lane 30 ps late, the data can change as early as

::

    t_in,min = (t_L - t_top) + t_cq,L + d_min - 30 ps

after the lane's mean arrival, where ``t_L`` is the earliest clock arrival at
``L`` and ``d_min`` runs from ``L``'s output to the lane pin.

.. list-table:: Worst port paths of the signed-off top (ps)
   :header-rows: 1
   :widths: 22 8 22 12 12 12 12

   * - ports
     - corner
     - worst pin
     - clock at ``R`` or ``L`` from ``t_top``
     - ``t_hold,R``, or ``t_cq,L`` and ``d_min`` at an input
     - ``d_min`` at an output
     - result
   * - ``m_color_t*`` out
     - SS
     - ``u_lane1/m_color_tdata[47]``
     - +89.9
     - 3.5
     - 41.6
     - 89.9
   * - ``m_color_t*`` out
     - FF
     - ``u_lane1/m_color_tdata[47]``
     - +58.1
     - 4.5
     - 22.3
     - 78.3
   * - ``s_depth_tready`` out
     - SS
     - ``u_lane3``
     - +61.4
     - 3.6
     - 46.0
     - 57.0
   * - ``s_depth_tready`` out
     - FF
     - ``u_lane3``
     - +18.5
     - 4.0
     - 21.5
     - 39.0
   * - ``s_depth_*`` in
     - SS
     - ``u_lane0/s_depth_tdata[10]``
     - -41.4
     - 71.4
     -
     - 0.0
   * - ``s_depth_*`` in
     - FF
     - ``u_lane5/s_depth_tdata[2]``
     - -26.6
     - 39.0
     -
     - -17.6
   * - ``m_color_tready`` in
     - SS
     - ``u_lane3``
     - -129.3
     - 111.7
     -
     - -47.6
   * - ``m_color_tready`` in
     - FF
     - ``u_lane3``
     - -74.8
     - 63.2
     -
     - -41.5

The clock arrivals in this table are derated (late at ``R``, early at ``L``),
which is how the top's hold check sees them. Both corners are read with one
SDC, so each port group takes the more demanding corner. The budget is:

.. list-table:: Lane hold budget at the ``clk`` ports, from the lane's mean arrival
   :header-rows: 1
   :widths: 34 33 33

   * - ports
     - budget
     - SDC ``-min``
   * - ``m_color_tdata``, ``m_color_tuser``, ``m_color_tlast``, ``m_color_tvalid``
     - clock-to-output at least 90 ps
     - output delay -82 ps
   * - ``s_depth_tready``
     - clock-to-output at least 60 ps
     - output delay -52 ps
   * - ``s_depth_tdata``, ``s_depth_tuser``, ``s_depth_tlast``, ``s_depth_tvalid``
     - data may change 20 ps before the mean arrival
     - input delay -20 ps
   * - ``m_color_tready``
     - data may change 50 ps before the mean arrival
     - input delay -50 ps

The output delays leave out the 8 ps hold uncertainty, because the lane's own
hold check adds its clock's uncertainty to them. In the lane's constraints the
four lines replace the ``-min 0`` delays of the core interface:

::

    set_input_delay {*}$core_clock -min -20 [get_ports {s_depth_tdata[*] s_depth_tuser s_depth_tlast s_depth_tvalid}]
    set_input_delay {*}$core_clock -min -50 [get_ports m_color_tready]
    set_output_delay {*}$core_clock -min -82 [get_ports {m_color_tdata[*] m_color_tuser m_color_tlast m_color_tvalid}]
    set_output_delay {*}$core_clock -min -52 [get_ports s_depth_tready]

The signed-off lane does not yet meet this budget at FF. Its own hold slack
with the present ``-min 0`` delays, less the new budget, gives:

.. list-table:: Signed-off lane against the budget, worst slack (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - now SS
     - now FF
     - budget SS
     - budget FF
   * - ``m_color_tdata``
     - 84.4
     - 44.2
     - 2.4
     - -37.8
   * - ``m_color_tlast``, ``m_color_tuser``
     - 107.6
     - 55.4
     - 25.6
     - -26.6
   * - ``m_color_tvalid``
     - 195.4
     - 96.5
     - 113.4
     - 14.5
   * - ``s_depth_tready``
     - 194.6
     - 92.7
     - 142.6
     - 40.7
   * - ``s_depth_tdata``
     - 53.0
     - 20.4
     - 33.0
     - 0.4
   * - ``s_depth_tvalid``
     - 56.2
     - 15.0
     - 36.2
     - -5.0
   * - ``m_color_tready``
     - 53.4
     - 17.6
     - 3.4
     - -32.4

The top meets hold on these ports today because the lanes do not sit at the
far end of the 30 ps window and the top's repair was sized for where they
sit. The largest term is the late clock at the top's packing and FIFO
registers (``g_output[k].u_pack`` and ``u_fifo``), up to 90 ps after the top's
mean at SS with the derate. An earlier clock there would lower the output
budget by the same amount.

Run 025 built the lane with the four lines in its constraints and signed it
off. The lane failed: setup -1.0 ps at SS from ``m_color_tready`` into the
output skid, whose hold buffers for the -50 ps budget lie on the skid's ready
path, and IR drop 0.71% (VDD) and 0.68% (VSS) against 0.5%, at five clock
buffers that legalization stacked on the row ends beside the SRAM strip. The
lane's constraints therefore keep ``-min 0`` at these ports, and the boundary
holds by the top's repair, which its sign-off reads. Meeting the budget
needs the lane's tree to keep its buffers off those row ends, and the
``m_color_tready`` budget met off the ready path.

The same path binds when the lanes arrive on time. Run 026 rebuilt the top
with a tree that put every lane within 8.4 ps of the top's mean before any
trim. The top then read SIGNOFF PASS, but flat timing failed hold at FF by
0.3 ps from ``g_output[3].u_pack.s_tready``, clocked 108 ps before the top's
mean, into ``u_lane3``'s output skid, clocked 12 ps after it. In the
signed-off top (run 023) the ECO's trim leaves ``u_lane3`` about 14 ps early
at FF, and flat timing reads the same path at +10.9 ps. A ``m_color_tready``
launched nearer the top's mean, or skid registers nearer the lane's, would
free both sides.

Run 027 launches it nearer the top's mean. The top's tree now holds the
registers on the paths of the lanes' data pins within 25 ps of the mean, as
it holds the registers on the top's own port paths. ``s_tready`` of
``g_output[3].u_pack`` is clocked 57 ps later than in run 026 at FF, the
lanes sit within 9.7 ps of the top's mean by the tree alone, and flat timing
reads the worst lane-input hold at +26.0 ps at FF. The top read SIGNOFF PASS
with every own check passing.

``make top-port-budget`` gives the figures of the first table on any signed-off
top. On run 027 and on run 023 it reads:

.. list-table:: Worst figure over the six lanes, from the lane's mean arrival (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - run 023 SS
     - run 023 FF
     - run 027 SS
     - run 027 FF
   * - ``m_color_t*`` out, clock-to-output at least
     - 75.5
     - 63.5
     - 78.5
     - 65.4
   * - ``s_depth_tready`` out, clock-to-output at least
     - 39.4
     - 31.0
     - 49.5
     - 38.2
   * - ``s_depth_t*`` in, data may change at
     - -10.4
     - -32.5
     - +0.5
     - -24.7
   * - ``m_color_tready`` in, data may change at
     - -76.8
     - -64.0
     - +31.2
     - +0.6

The report takes the top's mean as sign-off's port-skew check does, the
middle of each register's earliest and latest clock arrival, and reads every
pin of each group. On run 023 its figures lie up to 18 ps (outputs) and
29 ps (inputs) from the first table, which was read by hand and is not
repeatable; the report's figures stand where the two differ. On run 027's
top the ``m_color_tready`` budget falls from 50 ps before the lane's mean to
none.

Run 028 built the lane again with the budget, ``m_color_tready`` at -10 ps
and the ``s_depth`` inputs at -30 ps, both on the demanding side of run
027's figures, and the outputs as in the budget table. The lane's tree
buffers were kept off the SRAMs' row ends, and IR drop fell to 0.42%. The
``m_color_tready`` paths no longer bound setup, but one SRAM read path into
``u_splat.tested_closer`` missed setup by 5.4 ps after the ECO, so the
lane's constraints keep ``-min 0`` at these ports.
