=====================================================================
Run 026: the top rebuilt from its clock tree with the trunk model
=====================================================================

``make signoff`` ran at commit 6e601be, which holds the top tree's trunk
model (b8d9883) and returns the lane to the inputs of run 019 (record 025).
It ran on a copy of run 023's build folder, from 05:16 to 07:11 (6,908 s).
The stages hash their inputs' content, so:

- the lane's stages were all up to date, and its final database and GDS are
  run 019's bytes (``beda1979``, ``b5f90140``);
- the lane's views were written again, since the lane's constraints had a
  newer date after the revert, and came out byte for byte as before, so the
  top's inputs stayed the same;
- the top ran again from its clock-tree stage, whose digest holds
  ``top_cts_post.tcl``.

The build folder was not empty, so this is not a run from a clean checkout.

The lane
--------

With the release bars and 3 jobs, beside the top's flow: SIGNOFF PASS, 29
checks, the figures of run 019 (setup +3.6 ps, hold +23.5 ps at SS and +7.8 ps
at FF, IR drop 0.44%, power 71.18 mW). The lane's own checks passed.

The top
-------

::

    [INFO FLW-0810] common clock arrival 577 ps (latest tap 473, latest lane on the bare branch 577); lane insertion 350 ps, so lane clk pins aimed at 227 ps (bare 119 to 227)
    [INFO FLW-0824] clock_tap_east: 4385 registers, median 578 ps (473 before), 4 delay buffers
    [INFO FLW-1017] 378 port registers of clk, worst +29.0 ps from the mean at slow (g_input[2].u_skid.m_valid$_SDFFE_PP0P_)
    [INFO FLW-1026] 0 lane branch buffers moved to another Vt flavour for clock arrival
    [INFO FLW-1025] lanes' mean clk arrival from the level's mean at slow: u_lane0 -6.8 ps, u_lane1 -0.1 ps, u_lane2 -0.5 ps, u_lane3 -1.7 ps, u_lane4 -1.2 ps, u_lane5 -7.5 ps
    [INFO FLW-1025] lanes' mean clk arrival from the level's mean at fast: u_lane0 +8.4 ps, u_lane1 +3.8 ps, u_lane2 -3.0 ps, u_lane3 -4.4 ps, u_lane4 +3.1 ps, u_lane5 +7.6 ps
    [INFO FLW-0961] worst setup slack 28.3 ps, worst hold slack 2.9 ps
    [INFO FLW-0962] no violation at either corner, the routed database is kept as it is

The tree stage took 2 min 18 s, global routing 4 min 51 s and detailed
routing 36 min 32 s on 12 threads. The ECO changed nothing, so the routed
database is the router's. The final database and GDS (MD5 ``0c664288``,
``ab574fe7``) are the bytes of run 025's trial on 6 threads.

The top's sign-off, with the release bars: SIGNOFF PASS, 30 checks, levels
included. The record check compared with run 021's figures and found each
within its bounds.

.. list-table:: The top's sign-off figures
   :header-rows: 1

   * - figure
     - run 021 (release 1.0)
     - run 026
   * - setup at SS
     - +9.5 ps
     - +20.1 ps
   * - hold at SS
     - +28.5 ps
     - +6.4 ps (``u_lane1/m_color_tdata[50]`` to ``g_output[1].u_pack.first_data[50]``)
   * - hold at FF
     - +6.7 ps (a scan link in the top)
     - +2.9 ps (``u_lane1/m_color_tdata[49]`` to ``g_output[1].u_pack.first_data[49]``)
   * - port skew at SS
     - 37.5 ps
     - 29.0 ps
   * - clock slew at TT
     - 54.6 ps
     - 56.9 ps (at most 60)
   * - data slew at SS
     - 317.6 ps
     - 318.2 ps (at most 320)
   * - IR drop VDD, VSS
     - 1.41%, 2.49%
     - 1.41%, 2.49%
   * - power
     - 430.1 mW
     - 430.1 mW
   * - cell area
     - 3,283.9 um2
     - 3,266.7 um2
   * - hold buffers (tree, global route, ECO)
     - 2,687, 338, 9
     - 2,752, 288, 0
   * - lane branch buffers moved by the ECO
     - 16
     - 0

The lanes now land within 7.5 ps of the top's mean at SS and 8.4 ps at FF by
the tree alone. Setup gained 10.6 ps. Hold lost margin: the worst hold paths
are now the lanes' ``m_color_tdata`` outputs into the top's packing
registers, at +6.4 ps (SS) and +2.9 ps (FF). They pass, but with less margin
than run 021's.

The own checks
--------------

``checks-top`` failed on flat timing; every other check passed:

::

    flat_timing: func  SS: setup WNS     14.0 ps, TNS        0.0 ps, worst hold     8.6 ps; through lane outputs setup 75.4 hold 8.6, lane inputs setup 101.1 hold 33.2 ps
    flat_timing: func  FF: setup WNS    201.5 ps, TNS        0.0 ps, worst hold    -0.3 ps; through lane outputs setup 444.0 hold 3.4, lane inputs setup 331.9 hold -0.3 ps
    flat_timing: shift FF: setup WNS    874.9 ps, TNS        0.0 ps, worst hold    -0.3 ps; through lane outputs setup 5572.5 hold 26.4, lane inputs setup 9572.7 hold -0.3 ps
    flat_timing: FAIL: d2c_top flat: func FF: worst hold -0.3 ps; shift FF: worst hold -0.3 ps (21 min)
    clock_skew: PASS: d2c_top flat: clk lanes within 8.0 ps of the top's mean, limit 30 ps; every ring_clk hop within its window, least margin 12.9 ps on FF u_lane3 -> u_lane4
    scan_shift: PASS: d2c_top: 9 chains, 53501 registers, longest 6581, 512 bits or more through each, 289 s
    vt_share: 20682 cells (LVT 7456, RVT 11676, SLVT 1550), SLVT 7.5%

The failing path, at FF in flat timing with both levels' parasitics:

::

    233.5  g_output[3].u_pack.s_tready$_SDFF_PP0_/CLK
    270.8  g_output[3].u_pack.s_tready$_SDFF_PP0_/QN, then _13117_ (INVx1) and u_lane3/input17 (BUFx3)
    323.6  u_lane3/_88744_/Y (NOR2x2), then two hold buffers and _88746_ (OA21x2)
    366.4  u_lane3/u_color_skid.m_valid$_SDFFE_PP0P_/D, arrival
    366.7  required: capture clock 353.8, uncertainty 8.0, hold 4.9
    -0.3   slack

The top's ``s_tready`` register is clocked 108 ps before the top's mean of
341.7 ps at FF, and the lane's skid register 12 ps after it. In run 023 the
same path read +10.9 ps, with ``u_lane3`` about 14 ps early at FF after the
ECO's trim. With the trunk model the lanes came out on time, and the
lane-to-top and top-to-lane hold margins moved with them: the views' sign-off
read the top's worst hold at +2.9 ps on a lane output, while flat timing read
-0.3 ps on this lane input.

The same path through the views, read afterwards in OpenROAD with sign-off's
FF corner, func SDC and parasitics of this run (``report_checks -path_delay
min -to u_lane3/m_color_tready``), has +10.0 ps: the data reaches the pin at
293.5 ps, the lane's ``clk`` pin at 130.5 ps, and the lane's fast view gives
the pin a hold time of 145.0 ps. Flat timing implies 155.3 ps for that pin:
the skid register's clock 223.3 ps after the lane's ``clk`` pin, its hold of
4.9 ps, less the 72.9 ps from the pin to its D input. The view is therefore
10.3 ps optimistic on this input at FF.

The lane alone, timed as the views are written (run 019's database with its
``6_final.spef``, the FF corner, the func SDC without driving cells, ideal
edges at the ports), explains it. Its own hold check from ``m_color_tready``
to ``u_color_skid.m_valid`` needs the data to stay 159.1 ps after the ``clk``
pin (capture clock 221.8 ps, hold 4.9 ps, data 67.6 ps), but the view writes
145.0 ps. With the SDC's derates set to 1 the same check needs exactly
145.0 ps (clock 211.3 ps, data 71.2 ps). ``write_timing_model`` thus writes
the lane's arcs without the 5% early and late derates, and the top derates
only its own cells and wires, so the lanes' inner clock and data paths carry
no on-chip variation at the top. Flat timing keeps them: with the derates and
the flat run's slews at the lane's pins (36.9 ps on ``m_color_tready``,
12.3 ps on ``clk``), the lane alone needs 156.5 ps, within 1.2 ps of what
flat timing implies.

Outcome
-------

The top's flow change is taken back out (commit ae3afee), so the flow again
builds the layouts of release 1.0 (runs 019 and 021, rebuilt in run 023).
``runs/signoff.csv`` keeps run 021's figures: a ``--record`` run of this top
was started and stopped before it wrote anything. The fix that the tree
script needs is now known: the trunk model puts the lanes on time, and the
``m_color_tready`` path between the top's ``u_pack`` and the lanes' output
skids must gain hold margin before the lanes can be put there, by an earlier
capture or a later launch (specification, Lane port hold budget). The launch
register hangs, ungated, on ``clkbuf_3_1_0_clock_tap_east_net_regs``, one of
the east tap's early leaves. The tree's port-register step delays the top's
early port registers on their own clock pins; the registers that launch into
the lanes' pins or capture from them are not counted as port registers, and
counting them would be the next change to try.
