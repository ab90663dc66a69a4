==========================================
Run 021: the lanes' clock arrival, trimmed
==========================================

The top's ECO and finishing stages ran again on run 020's routed database
(flow commit eb0e634), with two changes to the ECO. The lane's ECO ran
again too, since the script is shared, and wrote the same bytes as run 019.

Why the lanes came out early
----------------------------

Run 020's own clock arrival check read the lanes' mean ``clk`` register
arrival 27.6 to 35.0 ps ahead of the top's mean at SS (at most 30). The
figures below are the latest arrivals at the slow corner, read on run 020's
tree-stage database with the tree's two wire models and on its final
database with the flow's extraction (``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - point
     - lone-wire estimate
     - usual estimate
     - extracted
   * - lanes' ``clk`` pins
     - 222.4 to 229.9 ps
     - 255.0 to 303.3 ps
     - 219.0 to 226.4 ps
   * - ``clock_tap_east`` output
     - 329.8 ps
     - 381.8 ps
     - 352.3 ps
   * - tree below ``clock_tap_east``, to the mean of its 4,385 registers
     - 220.4 ps
     - 259.4 ps
     - 256.1 ps
   * - top's registers, mean of 4,695
     - 552.3 ps
     - 642.8 ps
     - 608.4 ps

The tree aims the lanes' pins and the taps with every wire above the taps
timed as a lone wire, and the builder's tree below each tap with the usual
estimate. The lanes' pins landed within 5 ps of the aim, and the tree below
the east tap within 4 ps of the usual estimate, but the east tap itself came
22.5 ps later than its aim, and the top's registers with it: the east tap's
median was aimed at 588 ps and came to 605.8 ps.

The extraction shows why. The lanes' branch runs alone along the west edge,
while the top's trunk runs among signal wires:

.. list-table::
   :header-rows: 1

   * - net
     - capacitance
     - of which coupling
     - length from its resistance at M5's 20.2 ohm/um
   * - ``lane_clock_root_net`` and the five lane trunk nets
     - 10.3 to 11.3 fF
     - 0.2 to 1.0 fF
     - 146 to 151 um
   * - ``clock_trunk_root_net``
     - 20.6 fF
     - 7.1 fF
     - 198 um
   * - ``net4337``, the east tap's feed behind placement's buffer ``wire4347``
     - 28.1 fF
     - 10.6 fF
     - 122 um
   * - ``clock_spine_west_3_net``, ``clock_spine_west_4_net``
     - 14.1, 13.1 fF
     - 4.5, 2.5 fF
     - 153, 160 um

The lone-wire model (0.072 fF/um) fits the lanes' branch and not the
trunk. Why run 017 read every lane within 17.0 ps was not measured; its
database is gone.

Changes
-------

- **Lane clock arrival in the ECO (FLW-1019 to 1026).** On the extracted
  database, a lane's mean register arrival is its ``clk`` pin's arrival plus
  the lane's insertion delay from its views, against the mean of the top's
  own registers, both the latest arrival at each corner. A lane more than
  10 ps from the mean at SS gets one buffer of its branch moved to the next
  slower Vt flavour, nearest the lane first; a buffer that feeds other lanes
  moves only if each of them is more than 10 ps early too. The flavours
  share one layout, so no wire changes.
- **Port register search.** The ECO now takes only the ports that the
  level's SDC gives a delay against ``clk``. Run 020 took every input and
  moved the clock driver of ``u_core_reset_sync.u_sync.stage[0]``, which
  ``rst_n`` reaches through a ``set_max_delay`` bound only. On the lane the
  search now finds 107 instances (106 registers, the number that sign-off's
  port skew counts, and one clock gate) rather than 221, makes the same one
  move, and the lane's ``5_route.odb``, ``6_final.odb`` and GDS are byte for
  byte those of run 019, so the lane's sign-off stands. FLW-1017 printed
  the number of instances, not registers, in this run.

The step was first run on a copy of run 020's final database with its SPEF
(16 buffers moved, lanes from -31.5 to -38.8 ps to -2.9 to -7.6 ps at SS).

The ECO
-------

::

    [INFO FLW-1020] 123 inputs and 148 outputs have a budget against clk
    [INFO FLW-1017] 392 port registers of clk, worst -37.4 ps from the mean at slow (g_input[0].u_skid.spare_valid$_SDFF_PP0_)
    [INFO FLW-1018] 0 clock drivers moved to another Vt flavour for port skew
    [INFO FLW-1024] u_lane0: -38.6 ps from the mean at slow, branch buffer u_lane0_clock_driver moved from L to R
    ...
    [INFO FLW-1024] u_lane3: -14.3 ps from the mean at slow, branch buffer u_lane3_clock_delay_2 moved from L to R
    [INFO FLW-1025] lanes' mean clk arrival from the level's mean at slow: u_lane0 -7.3 ps, u_lane1 -2.7 ps,
      u_lane2 -6.4 ps, u_lane3 -5.8 ps, u_lane4 -4.1 ps, u_lane5 -5.5 ps
    [INFO FLW-1025] lanes' mean clk arrival from the level's mean at fast: u_lane0 +2.4 ps, u_lane1 -4.6 ps,
      u_lane2 -13.9 ps, u_lane3 -14.4 ps, u_lane4 -5.8 ps, u_lane5 +3.7 ps
    [INFO FLW-1026] 16 lane branch buffers moved to another Vt flavour for clock arrival
    [INFO FLW-0940] 3 drivers moved to SLVT for slew and capacitance
    [INFO FLW-0966] 9 hold buffers inserted
    [INFO FLW-0963] 20 nets rerouted
    [INFO FLW-0958] ECO detailed route: 26.6 minutes, 0 violations, 0 reroutes after DRT-1231
    [INFO FLW-0961] worst setup slack 18.2 ps, worst hold slack 6.7 ps

Every lane's driver, the end lanes' trunk buffers and the nearer delay
buffers moved from LVT to RVT, each 7.6 to 12.8 ps at SS. Run 020's ECO put
in 87 hold buffers and this one 9. Two things changed between them: the
reset synchronizer's leaf no longer moves, and the later lanes give the
paths from the lanes' outputs into the top more hold margin and those into
the lanes less. Which of the two saved the buffers was not measured.

Sign-off
--------

A whole ``signoff run --record`` at 8 jobs took 77 minutes:

::

    slack setup/func/SS pass 0.009506 ns, m_color_tready to u_merge_out.u_skid.u_main_gate.u_icg/ENA
    slack hold/func/SS pass 0.028504 ns, u_lane4/m_color_tdata[43] to g_output[4].u_fifo.g_entry[3].entry[107]$_DFF_P_/D
    slack hold/func/FF pass 0.00674 ns, u_merge_high.u_skid.m_data[30]$_DFF_P_/QN to g_output[4].u_fifo.g_entry[3].entry[30]$_DFF_P_/SI
    port_skew/func/SS/clk 0.037547 ns (at most 0.05), g_input[0].u_skid.spare_valid$_SDFF_PP0_/CLK
    slew/func/TT 54.575 ps (at most 60), u_regs.u_handshake.status_acknowledge$_SDFFE_PP0P_/CLK
    ir drop/VDD 1.4073 % (at most 2.5); ir drop/VSS 2.4907 % (at most 2.5)
    figures: ... power_mw=430.1 period_ns=1 setup_slack_ns=0.009506 hold_slack_ns=0.00674
    SIGNOFF PASS d2c_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` then wrote both levels' views, the lane's from run 019 and
the top's from this run:

::

    handoff_manifest: PASS: 28 files, 10 estimates, commit fb38cde14b3a6990a3de03f2f87c9ab881355667,
      written to build/handoff/MANIFEST.csv

``signoff run --release`` on the same database, in its own output folder
at 10 jobs (73 minutes), applies the release bars and compares the figures
with ``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS d2c_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst hold at SS moved from a lane output into the top (+3.1 ps in run
020) to +28.5 ps on the same kind of path; the worst hold is now inside the
top, a scan link at FF (+6.7 ps).

The project's own checks
------------------------

.. list-table:: Own checks on runs 020 and 021
   :header-rows: 1

   * - check
     - run 020
     - run 021
   * - flat timing, func SS setup
     - +14.0 ps
     - +11.3 ps
   * - flat timing, worst hold (SS, FF)
     - +5.4, +4.7 ps
     - +31.3, +6.7 ps
   * - lanes' clk from the top's mean, worst at SS
     - -35.0 ps (``u_lane0``, failed)
     - -5.1 ps (``u_lane0``)
   * - lanes' clk from the top's mean, worst at FF
     - -20.9 ps
     - -13.3 ps (``u_lane3``)
   * - ring hops, least margin
     - 16.7 ps (FF)
     - 16.7 ps (FF)
   * - scan shift
     - 9 chains, 53,501 registers, longest 6,581
     - 9 chains, 53,501 registers, longest 6,581
   * - scan chain ends, four-state, withdrawn shape
     - pass
     - pass
   * - utilization, SLVT
     - 83.5%, 7.4%
     - 83.5%, 7.4%

::

    clock_skew: PASS: d2c_top flat: clk lanes within 13.3 ps of the top's mean, limit 30 ps; every ring_clk hop
      within its window, least margin 16.7 ps on FF u_lane2 -> u_lane3
    flat_timing: PASS: d2c_top flat: 4 sessions, no negative slack (27 min)

The first ``make checks-top`` of this run started beside the sign-off run,
which empties its folder first, and its scan shift check failed on the
missing ``layout/final.v`` of that folder. The scan shift check was run again
once the sign-off had written the netlist, and passed. A whole
``make checks-top`` was then run again after the sign-off.

At SS the lanes now sit 0.7 to 5.1 ps ahead of the top's mean, within the
10 ps that the ECO aims at. At FF lanes 2 and 3, whose branches gained the
most delay buffers in the tree, sit 12.8 and 13.3 ps ahead: an RVT buffer
adds less at FF than at SS, and the step aims at SS only.

Guards added after the run
--------------------------

A review of the change against sign-off's port registers and the
specification's clock plan found no fault that acts on this database, and
these gaps, which the ECO closes from flow commit 7016fba:

- The step did not fail when a lane stayed more than 30 ps off, at SS or
  at FF. It now stops (FLW-1027) after its swaps and again after the ECO's
  last extraction.
- A top whose database held no ``d2c_lane`` instance skipped the step
  without a word. It now stops (FLW-1028).
- Nothing checked that a branch buffer drives only branch buffers and lane
  pins. It now stops (FLW-1029) on any other load.
- A ``set_input_delay`` or ``set_output_delay`` line of the SDC in another
  form, for example wrapped on two lines, was passed over. It now stops
  (FLW-1030).
- FLW-1017 counted instances, clock gates included. It now counts
  registers: 378 on the top, sign-off's figure.

With flow commit 7016fba the lane's and the top's ECO and finishing stages
ran again under make and wrote the same bytes as run 021 (top
``6_final.odb``, GDS and netlist with equal MD5), so the sign-off and release
runs above stand for the committed flow.

The new stop was seen once on a bad input: with the lane's slow insertion
delay lowered by 100 ps in a copy of its views, the step on run 021's final
database moved the 9 buffers left in LVT and then stopped:

::

    [INFO FLW-1026] 9 lane branch buffers moved to another Vt flavour for clock arrival
    [ERROR FLW-1027] lanes more than 30 ps from the level's mean clk arrival: u_lane0 -86.4 ps at slow,
      u_lane1 -73.0 ps at slow, u_lane2 -68.5 ps at slow, ...

Not done
--------

- The tree still times the top's trunk as a lone wire. A model that fits
  the trunk, or a trunk routed alone like the lanes' branch, would put the
  aim right at the tree and leave the ECO nothing to trim; either needs a
  rebuild of the top from its tree.
- The trim aims at SS only. At FF the lanes whose branches hold the most
  delay buffers sit 13.3 ps ahead, since an RVT buffer adds less there.
- Swaps toward a faster flavour would move LVT buffers to SLVT, which counts
  against the SLVT share. None was needed here.
- After the swaps the ECO does not read slew again until its last report,
  which does not stop the stage. Sign-off's electrical check passed.
- The ECO's trim reads the lane's insertion delay from its views (latest
  arrival at each corner) and the flow's extraction before its hold
  buffers, not the flat check's joined parasitics. On this run the ECO's
  figures and the flat check's agree within 2.6 ps at SS and 1.1 ps at FF.
