================================
Run 018: the top's fifth pass
================================

The top was built again from synthesis on the lane's views of run 016, with
three changes for run 017's misses (flow commit 674e7f5). Its routed result
met timing and every electrical limit at sign-off, and failed equivalence:
the scan regrouping had moved functional loads along with a scan link.

Changes
-------

- Port buffering and the design repair after global placement see
  ``test_mode`` free (``top_test_mode.tcl``). The resizer skips a net held
  constant, and run 017 left the port's net unbuffered across the die. The
  port now has an input buffer (145 input buffers, one more than before), and
  its net is repaired with the others. Every later stage holds it at 0 again.
- The tree moves each clone of a clock tap to the median of its loads
  (FLW-1013). In run 017 ``clone_1_clock_tap_east`` stood 45 um from the
  register block's 13 loads, which got 66 ps of slew at TT at sign-off.
- The top's ECO may reroute again, so that its hold buffers go in.

Clock tree and global route
---------------------------

::

    [INFO FLW-1013] clone_1_clock_tap_east moved from (199.4, 838.1) to the median of its
      14 loads at (198.8, 860.6) um
    [INFO FLW-0810] common clock arrival 577 ps (latest tap 458, latest lane on the bare
      branch 577); lane insertion 350 ps, so lane clk pins aimed at 227 ps
    [INFO FLW-0830] 371 port registers of clk ... now at most 43 ps from the mean of 643 ps

Hold repair after the tree added 3,994 buffers. Global route had no overflow
(8.87% of resources), setup +0.1 ps after repair and hold +15.0 ps.

Why the global route's hold figure was not enough
-------------------------------------------------

Run 017's worst hold path (``u_lane1``'s ``m_color_tdata[24]`` into
``g_output[1].u_pack.first_data[24]``) read +15.7 ps at FF on the global
route's estimate and -1.6 ps on the extraction. The estimate prices the lane
branch's lone wires among neighbours, so it put ``u_lane1``'s clock pin 39.5
ps late. It put the packer's gated leaf 24.3 ps late as well, and the
difference is what hold lost. Over run 017's endpoints within 60 ps of a
hold miss, the change from estimate to extraction spreads from -29.5 to
+36.1 ps at FF (median -0.2 ps). A repair margin that covered that spread
would reach some 7,500 endpoints (7,456 read under 35 ps on the estimate),
so the last few misses are left to the ECO, which times the extraction.

Detailed route and ECO
----------------------

The route ended with 0 violations in 1 h 06 min on 12 threads. The ECO read
the extraction, made its edits and rerouted 29 nets:

::

    [INFO FLW-0961] worst setup slack -38.1 ps, worst hold slack 0.0 ps
    [INFO FLW-0946] 3 pins over their slew limit at the slow corner, worst
      u_regs.u_beats_gate.u_icg/ENA (485.97 against 320.00)
    [INFO FLW-0964] 1 cells moved to SLVT for setup
    [INFO FLW-0948] 2 cells sized up and 1 buffers inserted for slew and capacitance ...
    [INFO FLW-0966] 13 hold buffers inserted
    [INFO FLW-0963] 29 nets rerouted
    [INFO FLW-0960] 136 nets that keep their wires are routed without their non-default rule
    [INFO FLW-0958] ECO detailed route: 25.6 minutes, 0 violations, 0 reroutes after DRT-1231
    [INFO FLW-0961] worst setup slack 10.8 ps, worst hold slack 6.1 ps

This is the first ECO reroute on the top. Its first iteration left 201
markers, and the following iterations cleared them.
The setup miss before the ECO was a clock gate's enable in the register
block, whose long wire gave it 486 ps of slew and a 118 ps setup time. The
flow's extraction put every clock pin at 42 ps of slew or less at TT.

Sign-off
--------

A whole ``signoff run --record`` was started and stopped after seven
minutes, once equivalence had failed. By then slack (30 of 30 items),
electrical (13 of 13) and clocks (16 of 16, with the TT clock slew) had
passed, as had lock, size, structure, design, parasitics, corners,
crossings, placement, grid, bench, constrained, exceptions and sdc. The
deck checks, IR, power, gate-level simulation, RTL, mutants, coverage and
levels were not reached.

::

    FAIL  equiv  5 of 6 items passed, 288 s
      fail registers: 29 of 4775 registers' next states differ from the synthesised netlist:
      u_merge_high.u_skid.m_data[97], u_merge_high.u_skid.spare_data[97], u_ring.core_reset_drop, ...

.. list-table:: Top sign-off items of runs 017 and 018
   :header-rows: 1

   * - item
     - run 017
     - run 018
   * - setup, SS
     - +22.8 ps
     - passed (figure not recorded, the run was stopped)
   * - hold, SS and FF
     - -1.7 and -1.6 ps
     - passed
   * - slew, ``test_mode`` net
     - 4.05 ns (at most 0.32)
     - passed
   * - clock pin slew, TT
     - 66.1 ps (at most 60)
     - passed
   * - equivalence
     - passed
     - 29 registers differ

Cause of the equivalence failure
--------------------------------

The tree stage regroups each chain and moves the way to ``scan_out`` from
the old tail to the new one. It found that way by walking back from the port
through buffers to the register, and moved the first buffer's input. On
chain 8 that buffer (``place3432``) also fed the reset bypass (``_21781_``),
since placement repair had buffered the old tail,
``u_ring_reset_sync.u_sync.stage[1]``, for its logic and its scan link
together. Moved to the new tail, ``u_ring.g_word[0].word[2]``, it gave the
ring node's reset to a data register. Chain 7 had the same shape, through
``place3353`` into ``_15115_``. The walk now stops at the first net with
another load, so only the private part of the way moves (commit 46d1ea9).
Run 017 had no such shared buffer on a moved tail; we did not look at why.

Not done
--------

- The figures of the deck checks, IR and power for this layout.
- The project's own checks (flat timing, clock arrival, scan shift) were
  not run on this layout.
