==============================
Terrazzo-D2C integration notes
==============================

``d2c_top`` is a hard block of 216.81 x 882.90 um on ASAP7. It holds six
copies of the lane ``d2c_lane`` in one column and its own logic in the strips
around them, with signals on M1 to M7 and its supply on an M8 and M9 mesh.
The chip sees the depth inputs on the west edge, the merged color output on
the east edge, the register ring and the test controls on the north edge and
the scan outputs on the south edge. These notes give what the chip needs to
place, time, power and test the block. Behaviour, formats and registers are
in the specification and the interface document.

Figures name their run. Both levels' databases are run 030's, built from
an empty build folder and signed off with the release bars: the lane's ECO
stage ran last at commit a9224db (the same bytes as at bcf9b2c) and the top's
at commit a7975da. The hand-off is built from run 030. Release 1.1 (run 029)
had the lane of run 019 and the top of run 027. Figures of
runs 015 to 020 describe earlier top databases and are named as such. Figures that rest on the SRAM's typical-only view or on the lanes'
timing views (their abstract at the top) are marked as estimates.

Pins
====

Pin positions are those of run 015, in the die's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 32 10 24 34

   * - pins
     - edge
     - layer and place (um)
     - interface
   * - ``s_depth_tdata[95:0]``, ``s_depth_tuser[5:0]``, ``s_depth_tlast[5:0]``, ``s_depth_tvalid[5:0]``, ``s_depth_tready[5:0]``
     - west
     - M4, y 76.3 to 808.7, each lane's group level with that lane's own pins
     - depth stream of lane ``k`` in bits ``[16k+15:16k]`` and bit ``k``
   * - ``clk``, ``rst_n``
     - west
     - M4, y 437.5 and 437.2, at the channel between ``u_lane2`` and ``u_lane3``
     - core clock and reset
   * - ``m_color_tdata[127:0]``, ``m_color_tid[2:0]``, ``m_color_tuser``, ``m_color_tlast``, ``m_color_tvalid``, ``m_color_tready``
     - east
     - M4, y 405.4 to 418.3
     - merged color stream
   * - ``ring_clk``, ``ring_rst_n``
     - north
     - M5, x 40.6 and 37.5, above the lanes' own pins
     - ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``
     - north
     - M5, x 194.5 to 198.4
     - register ring from and back to the master
   * - ``scan_en``, ``test_mode``
     - north
     - M5, x 194.4 and 194.3
     - test controls
   * - ``scan_in[8:0]``
     - north
     - M5, x 4.7 to 196.5
     - chain inputs
   * - ``scan_out[8:0]``
     - south
     - M5, x 23.7 to 166.7
     - chain outputs
   * - ``VDD``, ``VSS``
     - top face
     - M9, 25 straps each
     - supply

Timing budgets
--------------

The budgets are the external delays of ``flow/constraints/d2c_top.func.sdc``
and ``d2c_top.shift.sdc``, which the sign-off configuration repeats. Each
delay is the part of the period that the chip's own logic may take outside
the pin. Minimum delays are 0 throughout, so hold at the pins is checked as if
the chip's flops launched and captured exactly at the reference edge.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - pins
     - clock
     - ``func``, max (ns)
     - ``shift``, max (ns)
   * - ``s_depth_*`` (in and ``_tready`` out)
     - ``clk``
     - 0.40 of 1.0
     - 3.0 of 10.0
   * - ``m_color_*`` (out and ``_tready`` in)
     - ``clk``
     - 0.55 of 1.0
     - 3.0 of 10.0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 of 10.0
     - 3.0 of 10.0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 0.30 of 1.0
     - 3.0 of 10.0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 3.0 of 10.0
     - 3.0 of 10.0
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1.0 to the first synchronizer stages, no hold check
     - held at 1

The constraints assume the following at every pin and in every mode:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - driver of every input
     - ``BUFx2_ASAP7_75t_R``, pin ``Y``
   * - load on every output
     - 10 fF
   * - clock uncertainty
     - 30 ps setup, 8 ps hold, both clocks
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAM's cells
   * - reference of the external delays
     - the clock arrival at the top's register nearest the clock's mean register arrival

The last row matters most for the chip's clock tree. The delays count from
the edge as it reaches the top's registers, not from the ``clk`` pin, so the
chip's flops that talk to these pins must be clocked in step with the top's
mean register arrival (see Clocks). The SDCs take that reference through
``at_mean_arrival``, which they source from the sign-off tool's
``/opt/signoff/sdc.tcl``. A timer without that file can give ``-clock`` and the
clock's name instead of ``{*}$core_clock`` and ``{*}$ring_clock``, and add
the corner's mean register arrival (below) to each external delay.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - clock
     - ``func``
     - ``shift``
     - relation
   * - ``clk``
     - 1.0 ns
     - 10.0 ns
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - asynchronous to ``clk``

Between the two clocks only the wire into the far domain is bounded (1.0 ns,
clock latency left out) and hold is not checked. Ring writes reach ``clk``
through a four-phase handshake whose request passes ``d2c_sync``, and the
status copy returns the same way.

The clock arrival at the top's own registers, from the pin, at sign-off's
corners (``d2c_top_<corner>.clock`` of the hand-off, run 030):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - clock
     - registers
     - corner
     - mean (ps)
     - least (ps)
     - greatest (ps)
   * - ``clk``
     - 4,707
     - slow
     - 608.9
     - 34.1
     - 639.5
   * - ``clk``
     - 4,707
     - typical
     - 458.1
     - 26.0
     - 515.2
   * - ``clk``
     - 4,707
     - fast
     - 371.1
     - 21.4
     - 442.6
   * - ``ring_clk``
     - 92
     - slow
     - 325.1
     - 34.1
     - 635.9
   * - ``ring_clk``
     - 92
     - typical
     - 260.4
     - 26.0
     - 515.2
   * - ``ring_clk``
     - 92
     - fast
     - 224.0
     - 21.4
     - 442.6

The lanes' clock pins load the top's tree through their Liberty views, so
these figures are estimates. The least and greatest figures of the top's
files are nearly the same for both clocks, which is not explained yet (the
lane's files differ by clock). The mean figures are per clock. The lanes'
registers are aimed at the top's mean by the tree, and the ECO can trim
them after routing by moving buffers of the lanes' branch to another Vt
flavour. In run 030 it moved none, and every lane's mean register arrival is
within 5.5 ps of the top's at SS and 13.0 ps at FF, by the flat check with
both levels' parasitics. The
lanes' ``ring_clk`` pins hang on a spine in the ring's direction, so the
lanes' ring registers trail the top's by up to 430 ps at SS. The ring's paths
are timed at 100 MHz and pass.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. The
top and each lane synchronize them with ``d2c_sync``, and every flop behind
uses a synchronous reset. With ``test_mode`` at 1 the raw pins drive the
resets directly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``rst_n``
     - Every lane's data path stops and its core registers return to their defaults, so every lane comes out disabled, with the default frame height and window and its coefficients at 0. The top's skids, packers, FIFOs and merge clear, and ``lane_mask`` returns to 6'h3F. ``s_depth_tready`` and ``m_color_tvalid`` are low while in reset, and a row being sent is cut. The ring nodes keep passing traffic. Writes to a node whose core is in reset are dropped and set ``core_reset_drop``, with ack as the specification gives under Writes and the handshake. ``rst_n`` must stay low for at least five ``ring_clk`` periods (50 ns) with both clocks running.
   * - ``ring_rst_n``
     - The ring links, the ring side's flags and any half-done handshake clear in every node. The cores keep their registers and go on with the loaded coefficients. A frame under way when a node leaves reset is ignored whole by that node and passed on. A write cut by the reset reaches the core whole or not at all.

Software must therefore load every lane again after ``rst_n``, and need not
after ``ring_rst_n``.

Power
=====

The top's grid runs M1 and M2 rails in its strips and channels and M7 straps
across the lanes, which join the lanes' M6 straps. An M8 and M9 mesh of
1.6 um straps at 8.64 um pitch lies over the whole die, and the M9 straps are
the supply pins. Each rail has a bump every 50 um in x and y, with the VSS
array 25 um off the VDD array in both, and a bump is a 16 um pad. Sign-off
feeds the mesh at four points 4 um apart on every M9 strap of the bump's rail
under each pad (``flow/d2c_top/power_sources.toml``, generated from the
floorplan):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - rail
     - bumps
     - M9 straps under a pad
     - source points
   * - VDD
     - 90
     - 1 or 2
     - 576
   * - VSS
     - 68
     - 1 or 2
     - 408

Static IR drop at sign-off, from a 0.70 V supply with the workload's power at
TT (lane positions in the lane's coordinates):

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 16 26

   * - level
     - drop
     - limit
     - run
     - worst at
   * - lane, VDD
     - 0.38% (2.66 mV)
     - 0.5%
     - 030
     - ``clkbuf_leaf_25_clk`` (107.2, 98.6)
   * - lane, VSS
     - 0.38% (2.63 mV)
     - 0.5%
     - 030
     - ``clkload3`` (116.0, 69.1)
   * - top, VDD
     - 1.41% (9.87 mV)
     - 2.5%
     - 030
     - ``u_lane1`` (102.4, 655.3)
   * - top, VSS
     - 2.50% (17.5 mV, 2.4956%)
     - 2.5%
     - 030
     - ``u_lane5`` (102.4, 70.4)

The two shares add to the 3% of the specification, and the two worst VSS
figures add to 2.87%. The top counts each lane
as one load at the lane's own power, so the top's figures are estimates.

Power at the workload (the lane bench's ``workload`` test, TT, ``func``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - power (mW)
     - of which SRAMs (mW)
     - run
   * - each lane, ``u_lane0`` to ``u_lane5``
     - 71.32
     - 52.47 (nine macros)
     - 030
   * - the top's own logic
     - 3.1
     - none
     - 030
   * - the block
     - 431.0
     - 314.8
     - 030, estimate

The top's sign-off counts every lane as one load at the lane run's
71.32 mW, so no figure differs by lane. Leakage was last read on run 012's
lane, 1.24 mW of 71.19 mW.

Test
====

Each level has nine scan chains, eight on ``clk`` and one (chain 8) on
``ring_clk``, and no chain mixes the clocks. Every clock gate takes
``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - pin
     - use
   * - ``scan_en``
     - 1 selects every register's scan input and opens every clock gate; 0 in ``func``
   * - ``test_mode``
     - 1 lets ``rst_n`` and ``ring_rst_n`` bypass their synchronizers; the tester holds both resets at 1 while it shifts
   * - ``clk``, ``ring_clk``
     - the shift clocks, both at 10 ns (100 MHz)
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain ``k``

Chain ``k`` runs from ``scan_in[k]`` through lanes 0 to 5 in turn and then
the top's own segment ``k`` to ``scan_out[k]``. This order replaced run 015's,
in which the top's segment came first, and runs 017 to 021 are built with
it. The lengths below are those of runs 017, 020 and 021, which are the same.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 22 24

   * - chains
     - clock
     - in each lane (registers)
     - top's segment
     - whole chain
   * - 0
     - ``clk``
     - 998
     - 586
     - 6,574
   * - 1, 2, 4, 5, 6
     - ``clk``
     - 998
     - 587
     - 6,575
   * - 3, 7
     - ``clk``
     - 999
     - 587
     - 6,581
   * - 8
     - ``ring_clk``
     - 135
     - 80
     - 890

The chains hold 53,501 registers in all, and the longest takes 65.8 us to
load at 100 MHz. A scan shift simulation passes at least 512 bits through
every chain of the final netlists (runs 017, 020 and 021).

Register ring
=============

The ring is a daisy chain on ``ring_clk``. The top's node is node 0, then
``u_lane0`` to ``u_lane5`` are nodes 1 to 6, and the last lane returns to the
top's ``ring_out_`` pins. Every node registers the words once and never
stalls, so a word leaves ``ring_out`` seven cycles after it enters.

A frame is a header and four data words, least significant first, with valid
high on all five. The master leaves at least one idle cycle between frames.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - header bits
     - field
   * - [15:13]
     - node (0 top, 1 to 6 lanes 0 to 5)
   * - [12]
     - 1 write, 0 read
   * - [11]
     - ack, sent 0, set by the node that takes the frame
   * - [10]
     - 1 grid word, 0 register
   * - [9:0]
     - register number ([2:0]) or grid word ([7:0]), other bits 0

A write to any node crosses to ``clk`` by a handshake of at most 10
``ring_clk`` cycles, so the master must leave 10 cycles between the fifth
words of two writes to one node. Writes to different nodes may follow each
other with only the idle cycle between. A read returns the frame with ack set
and the register's value in the data words. Only STATUS is readable.

Software loads a lane in this order:

1. Write CONTROL with ``enable`` = 0, then read STATUS until ``busy`` is 0.
   A frame under way must first be completed by its source and flushed (see
   the specification, Shadows and commit).
2. Write the grid words 0 to 220. A grid write while enabled or busy is
   dropped and sets ``grid_rejected``, with ack set.
3. Write FRAME_HEIGHT, WINDOW, INTRINSICS, DISTORTION and TRANSLATION, then
   COMMIT. A write to a shadowed register after COMMIT withdraws the commit.
4. Write CONTROL with ``enable`` = 1. The shadows load at the first pixel with
   TUSER, and ``commit_pending`` falls then.
5. Read STATUS and check that ``grid_rejected``, ``write_overrun`` and
   ``core_reset_drop`` are 0, then write STATUS to clear it.

New coefficients for a running lane need only step 3. They act from the next
frame that starts after the COMMIT reaches the core. The top's MERGE_CONTROL
(node 0) may be written at any time.

Hand-off
========

``make handoff`` writes each level's views under ``build/handoff`` from its
final database and its sign-off run, with ``MANIFEST.csv`` beside them. The
manifest gives every file's level, corner or mode, size, MD5, run and the
commit of the tree that made the hand-off (marked ``-dirty`` when the tree had
changes), and marks estimates. The hand-off fails on a missing view, and
also when the database, GDS or SDCs differ from the inputs of the level's
sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - file of each level
     - corners or modes
     - source
   * - ``.gds``, ``.v``
     - none
     - the final database's GDS (the lane's layout merged at the top) and netlist
   * - ``.lef``
     - none
     - abstract written from the final database
   * - ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - slow, typical, fast
     - timing model of one corner a session, from the ``func`` constraints
   * - ``_slow.clock`` and so on
     - slow, typical, fast
     - register clock arrival from each clock pin
   * - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
     - sign-off's extraction, for the slow, typical and fast Liberty
   * - ``.func.sdc``, ``.shift.sdc``
     - ``func``, ``shift``
     - the mode constraints

The top's Liberty and clock files rest on the lanes' views, and the lane's
slow and fast Liberty on the SRAM's typical view, so the manifest marks them
as estimates. The kit has one RC model, and sign-off's three SPEFs are one
extraction under three names. The Liberty views are timed on the flow's own
``6_final.spef``, which differs from sign-off's extraction and is not handed
off.

Known weaknesses and open items
===============================

Both levels of run 030 read SIGNOFF PASS with the release bars (record
030). The items below are open or are the limits of what was checked.

.. list-table::
   :header-rows: 1
   :widths: 62 16 22

   * - item
     - run
     - listed in
   * - The lane's tree leaves the gated branches of ``u_ray`` about 50 ps ahead of the mean and picks chain tails by position. The ECO moves the earliest port registers' leaf buffers to RVT (three in run 030, worst then -48.2 ps from the mean at SS by its estimate), and sign-off's port skew passes
     - 019, 030
     - run 030
   * - The ECO's trim of the lanes' branch aims at SS only and re-reads slew only in its last report. Since the tree puts the lanes on time by itself (run 030: within 5.5 ps at SS and 13.0 ps at FF), the trim moved no buffer in runs 027, 029 and 030
     - 021, 027
     - run 027
   * - The lane's hold budget at its ports is derived in the specification but is not in its constraints. A lane built with it (run 025) failed sign-off on setup (-1.0 ps, the ``m_color_tready`` path) and IR drop (0.71%, clock buffers stacked on the row ends beside the SRAM strip). A second build (run 028) fixed both, but missed setup by 5.4 ps on one SRAM read path into ``u_splat``
     - 016, 024, 025, 028
     - specification, Lane port hold budget; runs 025 and 028
   * - The lanes' Liberty views carry no on-chip variation in their input checks: ``write_timing_model`` writes them without the SDC's 5% derates, and the top's derates reach cell and wire delays only. At ``m_color_tready`` the fast view's hold time is 145.0 ps where the lane's own timing needs 159.1 ps. Flat timing, which the own checks run, is the figure to trust at the lane boundary (run 030: +4.2 ps hold at FF, lane inputs +27.5 ps)
     - 026, 027
     - run 026
   * - The lane's flow SDC still leaves ``test_mode`` free, so the lane's repair also times the reset bypass, which no sign-off mode times. Run 025 held it at 0 together with the hold budget, and that lane was taken back out
     - 016, 025
     - run 016
   * - An ECO reroute on a routed block sweeps the whole die, with the clock nets' non-default rules lifted from untouched nets while it routes. In run 030 it took 12.6 minutes for the top's 12 nets and 13.6 to 16.8 minutes for the lane's 34
     - 016, 018, 030
     - run 030
   * - The ECO's clock slew step reads the slow corner only, since the flow loads no typical one, and aims at 60 ps there. Sign-off's TT slew is judged only by sign-off. The port-register step's delay buffers are left out of it (67.6 ps at SS and 55.6 ps at TT behind one in run 030)
     - 030
     - run 030
   * - The lane's grid places no strap via on a rail along the edge of an SRAM halo or at a row end beside a macro. The ECO moves tree buffers off such rails (19 in run 030), but other cells there still draw along the rail
     - 030
     - run 030
   * - Surviving mutants: top control 108 (a multiplier's clock-gate enable forced on) and lane control 104 (ring holding register loading on a foreign frame), each equivalent at every pin; the idle-lane clock-gate check sees the first
     - a0b5e4f
     - run 016
   * - The idle clock-gate checks run with no ring traffic and with ``scan_en``, ``test_mode`` and the lane mask at their defaults, so idle STATUS reads and masked lanes are not tried
     - none
     - checks
   * - The benches ignore outputs until the resets have passed the synchronizers after power-up, so a fault in those first cycles is not seen
     - 012
     - run 012
   * - The top's benches never set ``test_mode``, so the top's reset bypass is covered only at the lane
     - none
     - these notes
   * - Chain 8's registers lie in the north strip, so its links to and from the south corner are long: 1,045.8 and 870.1 um of routed wire with 23 buffers and inverters between them
     - DR-19, 023
     - specification, Clock gates and scan
   * - The top's worst hold at FF is +4.2 ps at sign-off and in flat timing, on a scan link (``g_output[2].u_pack.first_valid`` into ``u_core_reset_sync.u_sync.stage[1]``)
     - 030
     - run 030
   * - Sign-off extracts one parasitic corner, so its SS and FF SPEFs are the same file
     - 015
     - hand-off manifest
   * - The mode SDCs need the sign-off tool's ``sdc.tcl`` (see Timing budgets)
     - none
     - these notes
   * - The top's VSS drop (2.4956%), its worst data slew at SS (319.2 ps against 320 ps) and its port skew (46.2 ps against 50 ps) are at the edge of their limits
     - 030
     - run 030
   * - Every SS and FF figure through an SRAM rests on its typical view with a 10% derate
     - all
     - runs table
   * - The ring hop windows come from run 015's ring timing and must be derived again if the ring's wiring or repair changes (runs 020 and 021 meet them with 16.7 ps to spare)
     - 015, 017
     - specification
   * - The locked planned sizes (56,000 cells a lane, 26,000 for the top) are twice the requirements' estimates; the lane's synthesis (53,133) lies near the locked figure
     - 012
     - specification, Size
