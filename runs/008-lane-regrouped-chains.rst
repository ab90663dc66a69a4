=====================================================
Run 008: lane scan chains regrouped by clock leaf
=====================================================

The lane was run again from synthesis on the RTL with two changes (commit
9b3e134): the color skid's spare register now loads on every accepted word,
which takes ``m_color_tready`` off its clock-gate enable (the -13.2 ps endpoint
of run 007), and a write to a shadowed register withdraws a pending commit.
The flow (commit 5bf331c) adds one step after the clock tree.

Run 007 left 9,323 hold buffers, 3,928 of them on scan inputs. The chains had
been stitched by location before the tree, so neighbours in a chain often
hung from leaves far apart in arrival. ``cts_post.tcl`` now keeps each chain's
registers and its last register, and orders the rest by clock leaf, leaves in
falling order of arrival, so that every scan input is clocked no later than
the register feeding it. Each clk chain spans 139 to 182 leaves.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps, SS func)
     - TNS (ps)
     - hold (ps, FF)
     - hold buffers
     - cells
     - SLVT
   * - run 007, clock tree and repair
     - -13.2
     - -13.7
     - +14.6
     - 9,323
     - 62,234
     - 7.9%
   * - run 008, global placement
     - not read
     - not read
     - not read
     - 0
     - 51,076
     - 8.2%
   * - run 008, clock tree and repair
     - 0.0
     - 0.0
     - +14.9
     - 4,169
     - 57,187
     - 8.0%
   * - run 008, global route and repair
     - +0.4
     - 0.0
     - +15.0
     - 321 more
     - n/a
     - n/a

Before repair after the tree, setup stood at -70.3 ps on 124 endpoints (TNS
-2,169.5 ps, mostly the ray unit's 26-bit differences and the splat compare);
repair met them by resizing and two buffers. Placed utilization is 55.7% in
the 188.78 x 136.08 um outline (1.39:1), and the SRAM clock pins hang 41 to
78 ps from the median arrival of their input registers (the grid SRAM 258 ps,
with its input registers early in the tree).

Global routing left no overflow (M2 37.7% used, M3 33.6%, M4 to M6 under 12%)
and 419,524 um of wire. Its repair brought 160 setup endpoints from -56.3 ps
(the ring node's clock-gate and scan enables) to +0.4 ps and added 321 hold
buffers. Pin access took 585 s of the stage's 1,441 s.
