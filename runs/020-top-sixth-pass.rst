==============================
Run 020: the top's sixth pass
==============================

The top was built again from synthesis on the lane of run 019, with run
018's changes and the fix of its equivalence failure (flow commit 1cb2f67).

Changes since run 018
---------------------

- The scan regrouping moves only the private part of the way to each
  ``scan_out`` pin. In run 018 it moved a buffer that also fed the reset
  bypass and the merge, and 29 registers failed equivalence. On this run's
  tree chain 8's old tail, ``u_ring_reset_sync.u_sync.stage[1]``, keeps its
  buffer and its two logic loads, and only the scan path moves to the new
  tail.
- The ECO also looks for port registers more than 45 ps from the mean (run
  019).
- The lanes' views are run 019's.

Flow
----

The tree moved the register block's tap clone among its loads again, and
the regrouping kept each old tail's logic loads:

::

    [INFO FLW-1013] clone_1_clock_tap_east moved from (202.0, 835.1) to the median of its
      14 loads at (199.0, 861.4) um
    [INFO FLW-0830] 371 port registers of clk ... now at most 48 ps from the mean of 643 ps
    [INFO FLW-0814] scan chains run north and back south in runs of 32 by clock arrival,
      586, 587, 587, 587, 587, 587, 587, 587, 80 top registers, 123 buffers without a load removed

On the new tree, ``u_ring_reset_sync.u_sync.stage[1]`` still reaches
``u_ring.core_reset_drop`` and the rest of the ring node's reset, which run
018 had lost. Global route had no overflow (8.79% of resources), no setup
miss and hold +15.0 ps after 338 buffers. The route ended with 0
violations in 1 h 05 min on 12 threads.

::

    [INFO FLW-0961] worst setup slack 0.0 ps, worst hold slack -1.2 ps          (before the ECO)
    [INFO FLW-0946] 10 pins over their slew limit at the slow corner, worst
      g_output[4].u_fifo.g_entry[2].entry[74]$_DFF_P_/D (336.66 against 320.00)
    [INFO FLW-1016] u_core_reset_sync.u_sync.stage[0]$_DFF_P_: -123.4 ps from the mean,
      clock driver clkbuf_3_4_0_clock_tap_east_net_regs moved from L to R
    [INFO FLW-1017] 442 port registers of clk, worst -111.4 ps from the mean at slow
    [INFO FLW-0940] 3 drivers moved to SLVT for slew and capacitance
    [INFO FLW-0966] 87 hold buffers inserted
    [INFO FLW-0963] 126 nets rerouted
    [INFO FLW-0958] ECO detailed route: 26.4 minutes, 0 violations, 0 reroutes after DRT-1231
    [INFO FLW-0961] worst setup slack 18.2 ps, worst hold slack 3.1 ps

The ECO's port register search counts a register that a path from any input
reaches, so it took the reset synchronizer's first stage, which ``rst_n``
reaches through a ``set_max_delay`` bound and no input budget. Its clock sits
123 ps early on the top's register leaf, and the move to RVT brought it to
-111.4 ps only. The move also delays the leaf's other registers by about
12 ps. The ECO then put in 87 hold buffers where run 018's put in 13, and
how many of them the move caused was not measured. The search should take
only ports with a budget against a clock. That is not changed in this run.

Sign-off
--------

A whole ``signoff run --record`` at 8 jobs runs on the finished database.
Equivalence (6 of 6), RTL, gate-level simulation, slack (30 of 30),
electrical (13 of 13), clocks (16 of 16), routing, power, IR and coverage
have passed, with the rest of its checks still running.
