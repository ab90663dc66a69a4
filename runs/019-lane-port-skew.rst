====================================
Run 019: the lane's port skew by ECO
====================================

The lane's layout is run 012's, with one clock buffer moved to another Vt
flavour by the ECO stage (flow commit 1cb2f67). The lane's only sign-off
miss since run 012 was port skew.

Cause
-----

``u_ray.g_axis[1].step_carry[10]`` is the last register of scan chain 1, so
it drives ``scan_out[1]`` and counts as a port register. It sat 51.7 ps ahead
of the mean clock arrival of the lane's registers at SS (limit 50). The whole
gated branch ``u_ray.step_clk`` is early: its 183 registers arrive between
333.6 and 342.4 ps against a mean of 388.0 ps, because the tree builder put
two fewer delay buffers above that branch's clock gate than on the way to a
register near the mean. The branch was already 46.5 ps early on the tree stage's own
estimate, so routing added about 5 ps. Two things let it through:

- The lane's tree stage does no port-register balancing. Only the top's
  does.
- The lane's chain tails are picked at placement by position, before the
  tree, and nothing checks their clock arrival afterwards.

Fix
---

Run 016 tried a delay buffer on the register's clock pin in the ECO, which
needed a reroute that did not finish. This run moves a cell instead of
adding one. The ECO now finds every port register of ``clk`` more than
45 ps from the mean at the slow corner, and puts the buffer that drives its
clock pin in the next slower Vt flavour, or the next faster one for a late
register. The flavours share one layout apart from the implant, so no wire
changes. On the lane that moves the leaf buffer
``clkbuf_4_8_0_u_ray.step_clk`` (fanout 8) from LVT to RVT:

::

    [INFO FLW-1016] u_ray.g_axis[1].step_carry[10]$_DFF_P_: -51.7 ps from the mean,
      clock driver clkbuf_4_8_0_u_ray.step_clk moved from L to R
    [INFO FLW-1017] 221 port registers of clk, worst +44.4 ps from the mean at slow
      (u_project.y_delay_1[22]$_DFF_P_)
    [INFO FLW-0961] worst setup slack 3.6 ps, worst hold slack 7.8 ps

The flow counts 221 port registers where sign-off counts 106, since its
search takes every input and output port. The step acts only on registers
more than 45 ps out, so the larger set costs nothing here.

The move was first tried on a copy of the build, and a part of the sign-off
was run on that copy. The branch's eight registers on that leaf gain about
9.5 ps of setup and lose about 11.5 ps of hold at their D pins (worst hold
there 141.9 ps at SS), and the paths they launch lose about 12 ps of setup
(worst 125.8 ps). The lane's worst setup and hold are unchanged. The copy and
the build gave the same database and GDS (MD5 ``beda1979`` and
``b5f90140``).

.. list-table:: Lane port skew at SS (ps from the mean)
   :header-rows: 1

   * - register
     - run 016 (sign-off)
     - run 019 (on the sign-off's extraction, before the run)
   * - ``u_ray.g_axis[1].step_carry[10]``
     - -51.7
     - -41.7
   * - worst port register
     - -51.7
     - +44.4 (``u_project.y_delay_1[22]``)

Sign-off
--------

A whole ``signoff run --record`` at 4 jobs took 45 minutes:

::

    port_skew/func/SS/clk pass 0.044417 ns (at most 0.05), u_project.y_delay_1[22]$_DFF_P_/CLK
      at 0.4324, mean 0.388; 0 of 106 port registers over
    port_skew/func/TT/clk pass 0.031853 ns (at most 0.05), u_ray.g_axis[1].step_carry[10] ...
    slew/func/TT pass 46.104 ps (at most 60), u_project.row_offset[10]$_DFF_P_/CLK
    figures: ... power_mw=71.185 period_ns=1 setup_slack_ns=0.003579 hold_slack_ns=0.007826
    SIGNOFF PASS d2c_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane is signed off. Its pending row is gone, and every other figure is
run 016's: setup +3.6 ps, hold +7.8 ps, die 25,690 um2, and power 71.18 mW
against 71.19 mW.

After the top's run 020 had passed on this lane, ``signoff run --release``
at 4 jobs, into its own folder, applied the release bars to the same
database. Its record check compared the figures with ``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS d2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

- The tree stage still picks the lane's chain tails without looking at their
  clock arrival, and still leaves ``u_ray.step_clk`` about 50 ps early. The
  fix at that cause, choosing each tail within 25 ps of the mean and
  balancing port registers as the top's tree does, waits for a rebuild of
  the lane from its tree.
- The late side keeps 5.6 ps of margin (``u_project.y_delay_1[22]`` at
  +44.4 ps), which this step does not touch.
