====================================================
Run 014: the top on the lane's final views
====================================================

The top was run again from synthesis on the views written from run 012's
final database, one corner a session, with four changes taken from run 013's
sign-off. The lane itself was not run again.

Clock arrival across the levels
-------------------------------

Run 013 aimed each lane's ``clk`` pin at the best slack that the lane's
Liberty arcs predicted over its pins. On the final views that left the lanes'
registers 63 to 89 ps after the top's at the slow corner (flat timing), and
hold into the lanes' ``s_depth_tvalid`` and ``m_color_tready`` pins missed by
28.2 ps at FF.

``views.tcl`` now writes, beside each Liberty view, the mean clock arrival at
the lane's registers from its ``clk`` pin at that corner (350.5 ps at SS,
264.4 ps at TT and 215.0 ps at FF on run 012's final database). The top's tree
aims at one arrival for its own registers and the lanes' registers: the later
of the latest tap's median and the latest lane's registers on the bare branch.
Every tap is padded to it, and every lane's pin is padded to that arrival less
the lane's insertion.

::

    common clock arrival 656 ps (latest tap 514, latest lane on the bare branch 656);
      lane insertion 350 ps, so lane clk pins aimed at 305 ps (bare 144 to 305)
    clk: 4695 registers, arrival 536 to 708 ps, median 645 ps, mean 643 ps
    u_lane3 clk arrival 306 ps after 6 delay buffers, registers at about 656 ps

The far lanes (0 and 5) set the arrival, so the top's registers are clocked
about 140 ps later than in run 013. The first attempt left the builder's clone
of the east tap (``clone_1_clock_tap_east``, which drives the register
block's gates in the north strip) off the padding. Those gates were then
clocked 270 ps early, and the gating check of ``u_regs.u_beats_gate`` missed
by 72 ps after global route. A clone of a tap is now balanced as a tap.

Port registers
--------------

Run 013 had 19 of 378 port registers more than 50 ps from the top's mean
arrival at SS, the worst 113 ps early below the east tap's shallow branches.
Each port register of ``clk`` (found through logic from the ``s_depth_`` and
``m_color_`` ports) that the tree leaves more than 25 ps early now gets a
delay chain on its own clock pin:

::

    371 port registers of clk, mean register arrival 642 ps; 22 early ones on 9 clock nets
      delayed by 13 buffers, 66 more than 25 ps late; now at most 29 ps from the mean of 643 ps

Ring spine, slew and wells
--------------------------

- The ring spine's wire from one channel to the next runs round the lane
  through the west strip, and the next spine buffer saw 377 ps of slew at SS
  after global route. A repeater now stands in the west strip at each lane's
  middle.
- Global route repairs with 20% slew and capacitance margin (run 013 left 42
  pins over the 320 ps limit after detailed routing).
- The placement blockages under the strips' supply stacks are removed before
  filler placement (``top_fill_pre.tcl``), so the rows' wells reach their taps.

Through global route
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps, SS)
     - hold (ps, FF)
     - buffers added
     - cells (no taps)
   * - clock tree and repair
     - -294.7 (``rst_n`` to a gate enable)
     - +13.7
     - 3,683 hold
     - 19,945
   * - global route and repair
     - -40.5 (the same path)
     - +15.0
     - 456 slew, 235 hold
     - 20,631

Global route had no overflow (8.9% of the capacity used). The one setup miss
runs from ``rst_n`` through the reset bypass to the enable of
``u_regs.u_beats_gate``. The flow's constraints leave ``test_mode`` free, and
no sign-off mode times this path: ``func`` holds the bypass off and ``shift``
holds ``rst_n`` high. One slew miss was left (``place3506/A``, 374 ps), on a
wire from the south strip round lane 5 into the channel above it.

Detailed route and ECO
----------------------

Detailed routing took 1 h 25 min on 12 threads and ended with no violation
(7,138 after the first round, 949 after the second, 562 after the third).
After fill the placement blockages were gone (98 removed) and the rows were
filled.

With extracted parasitics the ECO stage read -56.7 ps of setup (the
``rst_n`` path above) and -11.2 ps of hold. It put in 3 hold buffers, which
took 11 nets to the router. The router worked for about an hour and then
stopped on DRT-1231 (``g_output[2].u_pack.first_data[38]/D`` has no access
point), on a pin that the ECO had not touched. The top was again finished
from the router's database with the stock finishing stage (fill, final
report, GDS merged with the lane's run 012 GDS), called in a scratch work
folder outside the make targets, and its results copied into the top's
results folder. ``make top-final`` therefore still stops at the ECO.

Sign-off
--------

The whole ``signoff run --record`` (12 jobs) passed placement, size,
structure, design, crossings, parasitics, corners, grid, macros, bench (12 of
12), constrained, exceptions, sdc, coverage, gatesim (16 of 16), power,
routing, IR, mutants and LVS. Setup and hold now pass at every corner in both
modes:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +2.6 / +134.8 / +202.8
     - +0.2 / +3.1 / +2.3
   * - shift
     - +241.9 / +370.9 / +448.6
     - +0.2 / +3.1 / +2.3

The static drop reads 1.41% on VDD and 2.49% on VSS against the 2.5% limit,
fed at the bumps' source points. LVS found no n-well without a tap. DRC
passed on the 392 of the die's 1,958 windows that the tool draws, in 72
minutes. The run ended in SIGNOFF FAIL with 22 checks passed. It failed:

::

    fail slew/func/SS: 6 pins over; worst _13206_/Y 0.4274 ns (at most 0.32), g_output[4].u_pack.first_data[57]$_DFF_P_/D 0.3316 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.050303 ns (at most 0.05), g_output[1].u_pack.first_data[34]$_DFF_P_/CLK at 0.6167, mean 0.5664; 1 of 378 port registers over
    fail macros: 9 of 342 macro inputs differ from the synthesised netlist: u_lane0/scan_in[0], ...

``_13206_`` is an INVx2 by the top's ring node that drives
``u_lane0/ring_in_data[5]`` some 190 um away. The port register is a late
one, and the tree delays only early port registers. The equivalence rows were
retried with signoff 1.6d: ``[[inserted]]`` still takes no macro pin. The
other failures were run 013's pending rows (hold, slew and port skew at TT
and FF, and the wells), under which nothing fails any more, and ``levels``,
since the lane's last report (run 012) still read FAIL for the stale rows it
had then. The lane was then signed off again, whole, with the current rows:
SIGNOFF OPEN, 27 checks passed, only its port skew row open.

Own checks
----------

Scan shift through all 9 chains of the whole hierarchy (53,501 registers) and
four-state passed, as did utilization (83.5% with the lanes as macros), the
SLVT share (7.5% of 20,625 cells) and the withdrawn shape. Flat timing and the
clock-arrival check failed:

::

    flat_timing: func  SS: setup WNS      0.8 ps, TNS        0.0 ps, worst hold   -37.0 ps
    flat_timing: shift SS: setup WNS    792.0 ps, TNS        0.0 ps, worst hold    23.9 ps
    flat_timing: func  FF: setup WNS    224.1 ps, TNS        0.0 ps, worst hold   -32.5 ps
    flat_timing: shift FF: setup WNS    890.8 ps, TNS        0.0 ps, worst hold   -20.9 ps
    clock_skew: SS clk        u_lane0    7986 registers,   456.3 to   556.7 ps, mean   511.2 ps,   -55.2 ps from the top's
    clock_skew: SS clk        u_lane5    7986 registers,   454.0 to   554.4 ps, mean   508.9 ps,   -57.5 ps from the top's

.. list-table::
   :header-rows: 1

   * - flat timing (ps)
     - run 013
     - run 014
   * - func SS setup
     - -40.1
     - +0.8
   * - func SS hold
     - -33.8
     - -37.0
   * - func FF hold
     - -44.7
     - -32.5
   * - shift SS hold
     - -57.0
     - +23.9
   * - shift FF hold
     - -50.3
     - -20.9

The lanes' registers now lead the top's, where in run 013 they trailed. After
routing the lanes' ``clk`` pins arrived at about 222 ps at SS, some 85 ps
before the tree's placement estimate, while the top's registers came about
37 ps before theirs. The far lanes, 0 and 5, have no delay chain, and their
long branches were estimated the most pessimistically. The worst flat hold
paths run from ``u_lane1``'s colour skid into ``g_output[1]``'s FIFO. The
lane's view gives the lane's registers 350.5 ps of insertion, and flat timing
358 ps (late), so the view's latency agrees. Sign-off, which reads the lane
by its Liberty view, still passes hold by 0.2 ps at SS. Why the two disagree
by some 37 ps on the lane-to-top paths was not found.

The ring clock fails the clock-arrival check at every lane but the first, by
design: the lanes' ``ring_clk`` pins hang on a spine that runs in the ring's
data direction, and the ring's paths are timed at 100 MHz.

Not done, and next
------------------

- The ECO stage's detailed route must survive DRT-1231 (destroy the named
  net's wires and route again) and repair slew. A version that does both was
  drafted and tried on run 013's database, but its route had not converged
  after 1 h 20 min on 3 threads, and it is not in the flow.
- The lane branch should be re-aimed on global-route parasitics, since the
  placement estimate misjudged it by about 50 ps against the top's tree.
- Late port registers are left as they are.
- The top's hand-off views were not written.
