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
reaches through a ``set_max_delay`` bound and no input budget. Sign-off's
port skew does not count it, since its clocks check passes with that
register more than 100 ps early. Its clock sits
123 ps early on the top's register leaf, and the move to RVT brought it to
-111.4 ps only. The move also delays the leaf's other registers by about
12 ps. The ECO then put in 87 hold buffers where run 018's put in 13, and
how many of them the move caused was not measured. The search should take
only ports with a budget against a clock. That is not changed in this run.

Sign-off
--------

A whole ``signoff run --record`` at 8 jobs took 87 minutes:

::

    slack setup/func/SS pass 0.008476 ns, m_color_tready to u_merge_out.u_skid.u_main_gate.u_icg/ENA
    slack hold/func/SS pass 0.003109 ns, u_lane4/m_color_tdata[13] to g_output[4].u_fifo.g_entry[3].entry[77]$_DFF_P_/D
    port_skew/func/SS/clk 0.037637 ns (at most 0.05), g_input[0].u_skid.spare_valid$_SDFF_PP0_/CLK
    slew/func/TT 54.575 ps (at most 60), u_regs.u_handshake.status_acknowledge$_SDFFE_PP0P_/CLK
    ir drop/VDD 1.4073 % (at most 2.5); ir drop/VSS 2.4907 % (at most 2.5)
    levels d2c_lane pass build/signoff/d2c_lane/report.json says PASS
    figures: ... power_mw=430.12 period_ns=1 setup_slack_ns=0.008476 hold_slack_ns=0.003109
    SIGNOFF PASS d2c_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off. ``make handoff`` then wrote both levels' views, the
lane's from run 019 and the top's from this run:

::

    handoff_manifest: PASS: 28 files, 10 estimates, commit d164a0ff94aea2563091ab6aa1ce4d462e9daa16,
      written to build/handoff/MANIFEST.csv

Equivalence passes again on all 4,775 registers, as do RTL and gate-level
simulation. Every run 017 miss is gone: the ``test_mode`` net meets its slew
limit, hold is met at SS and FF, and the register block's clock pins meet
60 ps at TT. The levels check reads the lane's run 019, which passed on the
same GDS.

The project's own checks
------------------------

.. list-table:: Own checks on runs 017 and 020
   :header-rows: 1

   * - check
     - run 017
     - run 020
   * - flat timing, func SS setup
     - +13.8 ps
     - +14.0 ps
   * - flat timing, worst hold (SS, FF)
     - +0.6, -1.1 ps (failed)
     - +5.4, +4.7 ps
   * - lanes' clk from the top's mean, worst at SS
     - within 17.0 ps
     - -35.0 ps (``u_lane0``, failed), -33.6 ps (``u_lane5``)
   * - ring hops, least margin
     - 13.9 ps
     - 16.7 ps (FF)
   * - scan shift
     - 9 chains, 53,501 registers
     - 9 chains, 53,501 registers, longest 6,581
   * - scan chain ends
     - not run
     - all 9 pass
   * - four-state, utilization, SLVT
     - pass, 83.5%, 7.3%
     - pass, 83.5%, 7.4%

The clock arrival check fails by 5 ps on the two lanes at the ends of the
lanes' branch. The tree stage aimed every lane's pin as in runs 017 and 018
(222 to 230 ps on the lone-wire estimate), and the branch carries no repair
buffer, so the difference from run 017 arose after the tree. Its cause was
not found. Flat timing, which times every crossing path with both levels'
parasitics, has no negative slack, and sign-off's port budgets pass. The
miss stands in ``signoff/pending``.

Not done
--------

- The ECO's port register search is wider than the port budgets, as above.
- The cause of the lanes' earlier clock arrival relative to the top's
  registers.
