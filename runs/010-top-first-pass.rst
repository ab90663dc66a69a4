=========================================
Run 010: the top's first pass past placement
=========================================

The top was run from synthesis (commit 7688484) with the lane's views written
from the lane's clock-tree database of run 008, one corner a session. Those
views carry the lane's internal clock latency and an abstract whose
obstructions already cover M1 to M6, so the top can be routed before the lane
is finished. Their latency is an estimate: a block's latency after routing
differs from its clock-tree figure by some tens of ps, so the top's clock
balance and hold must be judged again on the lane's final views.

The top's own flops are swapped for scan flops and stitched into nine chains
that end on the first lane's scan inputs (4,775 scan flops: 8 chains of 586 or
587 on ``clk`` and 80 on ``ring_clk``). Before the tree the six lane clock
pins come off the net. After it, ``top_cts_post.tcl`` builds their branch (a
trunk from the ``clk`` pin north and south, a BUFx24 beside each lane pin and
delay buffers where a lane is early), aimed at the arrival that gives the best
worst slack over the lanes' Liberty arcs. It then stitches the chains again by
clock arrival and runs the repair.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps, SS func)
     - TNS (ps)
     - hold (ps, FF)
     - cells
     - SLVT
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 14,470
     - 9.3%
   * - global placement
     - not read
     - not read
     - not read
     - 14,962
     - 6.2%
   * - clock tree and repair
     - -31.2
     - -116.9
     - +14.1
     - 21,918
     - 5.7%
   * - global route and repair
     - +1.5
     - 0.0
     - -124.7 (TNS -2,319.8)
     - n/a
     - n/a

The lane pins arrive at 258 to 387 ps, against an aim of 272 ps. Lanes 0 and 5,
at the ends of the column, cannot be reached earlier on the trunk. After the
tree the lanes' outputs into the top's flops were the worst hold paths (-70 ps
at lane 2), and lane 5's outputs the worst setup path (-205 ps). Repair put
5,644 hold buffers in.

Global route left no overflow (M3 18.7% used, M5 11.5%, the rest under 8%).
With its parasitics the branches that cross the lane column arrive about
350 ps later than the tree builder estimated, because it assumes straight wires
and M4 to M6 are blocked over the lanes. That is the -124.7 ps of hold left
after the route's repair, on scan inputs and clock-gate enables of
``g_output[5]`` in the east strip. The repair had taken it from -196 ps over
1,090 rounds and then stopped.

Not run here: the top's own chains were not shifted on this database, and the
lane pins' arrival was not read after global route.

Detailed routing
----------------

Detailed routing then ran for 2 h 20 min on 8 threads and was stopped in its
seventh round, with no routed database written:

.. list-table::
   :header-rows: 1

   * - round
     - violations after it
     - time
   * - 0
     - 9,355 (1,635 M2 end-of-line keep-out, 1,301 M3 short)
     - 35 min
   * - 1
     - 1,685
     - 48 min
   * - 2
     - 1,418
     - 23 min
   * - 3
     - 135
     - 15 min
   * - 4
     - 42
     - 5 min
   * - 5 and 6
     - 31
     - 2 min each
   * - 7
     - stopped after 12 min
     - n/a

All 31 that stayed are on M3 and each touches VDD or VSS (19 shorts, 12
spacing): 24 lie within 20 um of the die's east edge (x 197 to 209 um) and 7 at
its west edge (x 2 to 3 um), where the strips' pins and the supply's via stacks
from the rails up to M7 share the same M3 tracks. The stacks need room kept
from the pin columns, or a different cut pitch, before the next attempt. The
top therefore has no GDS, no whole sign-off run and no flat timing in this
pass.
