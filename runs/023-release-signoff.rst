====================================================================
Run 023: ``make signoff`` from an empty build folder, release bars
====================================================================

The machine that held run 022's build folder was replaced again, so run 022's
top never finished. ``make signoff`` was started on an empty build folder at
commit 34840ea, at 21:08, with the lane on 8 threads and the top on 12. The
commit before it (20c305b) changed no flow input. Commit 34840ea gives both
levels' sign-off runs in ``make signoff`` the release bars (``--release``),
so the release verdict comes from this run itself and needs no second
sign-off run.

This machine is faster than run 022's. The lane's flow took 1 h 30 min here
against 2 h 52 min there, with the same thread counts and the same bytes.

The lane
--------

The lane's flow ran from synthesis to GDS from 21:08 to 22:38. Detailed
routing ended with no violation. The final database and GDS are the same
bytes as those of runs 019 and 022:

.. list-table::
   :header-rows: 1

   * - file
     - run 019 (MD5)
     - run 023 (MD5)
   * - ``6_final.odb``
     - ``beda1979``
     - ``beda1979``
   * - ``6_final.gds``
     - ``b5f90140``
     - ``b5f90140``

The lane's sign-off, with the release bars and 3 jobs beside the top's flow,
took 26 minutes:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS d2c_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 019: setup +3.6 ps and hold +23.5 ps at SS,
hold +7.8 ps at FF, IR drop 0.44%, power 71.18 mW. The lane's own checks then
passed (``checks: PASS: d2c_lane``).

The top
-------

The top's flow ran on the lane's final views from 22:38 to 23:38, detailed
routing and the ECO's route both ending with no violation. Its final database
and GDS are the same bytes as run 021's:

.. list-table::
   :header-rows: 1

   * - file
     - run 021 (MD5)
     - run 023 (MD5)
   * - ``6_final.odb``
     - ``cc0c072e``
     - ``cc0c072e``
   * - ``6_final.gds``
     - ``59393e30``
     - ``59393e30``

The ECO made the same moves as run 021's: 16 lane branch buffers to RVT,
9 hold buffers, 20 nets rerouted, with its detailed route taking 9.9 minutes
here against 26.6 there.

::

    [INFO FLW-1026] 16 lane branch buffers moved to another Vt flavour for clock arrival
    [INFO FLW-0966] 9 hold buffers inserted
    [INFO FLW-0963] 20 nets rerouted
    [INFO FLW-0958] ECO detailed route: 9.9 minutes, 0 violations, 0 reroutes after DRT-1231
    [INFO FLW-0961] worst setup slack 18.2 ps, worst hold slack 6.7 ps

The top's sign-off, with the release bars and the default jobs, started once
the lane's checks and the top's flow were done and took 25 minutes:

::

    slack setup/func/SS pass 0.009506 ns, m_color_tready to u_merge_out.u_skid.u_main_gate.u_icg/ENA
    slack hold/func/SS pass 0.028504 ns, u_lane4/m_color_tdata[43] to g_output[4].u_fifo.g_entry[3].entry[107]$_DFF_P_/D
    slack hold/func/FF pass 0.00674 ns, u_merge_high.u_skid.m_data[30]$_DFF_P_/QN to g_output[4].u_fifo.g_entry[3].entry[30]$_DFF_P_/SI
    electrical slew/func/SS pass 0 pins over; worst wire2965/A 0.3176 ns (at most 0.32)
    clocks port_skew/func/SS/clk pass 0.037547 ns (at most 0.05), g_input[0].u_skid.spare_valid$_SDFF_PP0_/CLK
    clocks slew/func/TT pass 54.575 ps (at most 60), u_regs.u_handshake.status_acknowledge$_SDFFE_PP0P_/CLK
    ir drop/VDD pass 1.4073 % (at most 2.5); drop/VSS pass 2.4907 % (at most 2.5), 17.4 mV at u_lane5
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS d2c_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals run 021's, as the same bytes must give: power 430.1 mW,
83.5% of the core with the lanes, no router or DRC violation. Three margins
are thin and stay so: the data slew at SS (``wire2965/A``, 2.4 ps under the
limit), the VSS drop (0.09 points under 2.5%) and hold at FF (+6.7 ps, a scan
link inside the top).

The top's own checks then passed (``checks: PASS: d2c_top``), with the
figures of run 021:

::

    flat_timing: func  SS: setup WNS     11.3 ps, TNS        0.0 ps, worst hold    31.3 ps
    flat_timing: func  FF: setup WNS    207.1 ps, TNS        0.0 ps, worst hold     6.7 ps
    flat_timing: PASS: d2c_top flat: 4 sessions, no negative slack (13 min)
    clock_skew: PASS: d2c_top flat: clk lanes within 13.3 ps of the top's mean, limit 30 ps; every ring_clk hop
      within its window, least margin 16.7 ps on FF u_lane2 -> u_lane3
    scan_shift: PASS: d2c_top: 9 chains, 53501 registers, longest 6581, 512 bits or more through each, 198 s
    scan_ends: PASS: d2c_top: all 9 chains end on a register that samples no crossing
    checks: PASS: d2c_top

``make signoff`` ended at 00:26, 3 h 18 min after it started, with every
level and check passing:

::

    signoff: d2c_lane: pass
    signoff: checks-lane: pass
    signoff: top-final: pass
    signoff: d2c_top: pass
    signoff: checks-top: pass

The scan links
--------------

``make top-chain-links`` on the top's final database:

::

    chain  clock     registers  links  buf+inv  length_um  longest_um
        0  clk             586    593      335     9339.5      286.83
        1  clk             587    594      323     8061.4      425.55
        ...
        7  clk             587    594      288     6085.9      321.81
        8  ring_clk         80     87       54     2467.6     1045.81
    chain_links: d2c_top: 4838 links, 2605 buffers and inverters on scan links, longest 1045.81 um

Chain 8's two long links, from ``u_lane5/scan_out[8]`` to the ring node in
the north strip (1,045.8 um, 13 buffers and inverters) and from the node back
to ``scan_out[8]`` at the south (870.1 um, 10), are noted in the
specification's section on clock gates and scan.

The hand-off
------------

The lane's views were written by ``make lane-handoff`` beside the top's
flow, once the lane's sign-off had written its parasitics, and the top's
Liberty, clock, LEF, GDS and netlist files beside the top's sign-off, each
from the level's final database. ``make handoff`` after ``make signoff``
found those up to date, copied the top's sign-off parasitics and the mode
constraints, and wrote the manifest:

::

    handoff_manifest: PASS: 28 files, 10 estimates, commit cb8ddaaddbf638395a41a524a5d7dbbc161cb862,
      written to build/handoff/MANIFEST.csv

The commit is that of the tree at the hand-off: cb8ddaa adds this run's
records and changes no flow input from 34840ea. The sizes of the top's GDS,
LEF, netlist, Liberty and SPEF files equal those of the hand-off built on the
earlier machine from run 021, and the lane's GDS that of run 019; the lane's
other sizes from that hand-off were lost with its machine and were not
compared.

.. list-table:: Hand-off files of run 023 (``build/handoff/MANIFEST.csv``)
   :header-rows: 1

   * - file
     - view
     - corner or mode
     - bytes
     - MD5 (first 8)
     - estimate
   * - ``d2c_lane/d2c_lane.gds``
     - layout
     - none
     - 77,246,688
     - ``b5f90140``
     - no
   * - ``d2c_lane/d2c_lane.lef``
     - abstract
     - none
     - 26,864
     - ``c7b9b54e``
     - no
   * - ``d2c_lane/d2c_lane.v``
     - netlist
     - none
     - 7,122,625
     - ``9a85ed27``
     - no
   * - ``d2c_lane/d2c_lane_slow.lib``
     - liberty
     - slow
     - 231,736
     - ``3bf33f25``
     - yes
   * - ``d2c_lane/d2c_lane_slow.clock``
     - clock insertion
     - slow
     - 164
     - ``c019b8f7``
     - yes
   * - ``d2c_lane/d2c_lane_typical.lib``
     - liberty
     - typical
     - 231,236
     - ``7a6ad23b``
     - no
   * - ``d2c_lane/d2c_lane_typical.clock``
     - clock insertion
     - typical
     - 167
     - ``13bf6000``
     - no
   * - ``d2c_lane/d2c_lane_fast.lib``
     - liberty
     - fast
     - 231,019
     - ``d215af02``
     - yes
   * - ``d2c_lane/d2c_lane_fast.clock``
     - clock insertion
     - fast
     - 161
     - ``0081d225``
     - yes
   * - ``d2c_lane/d2c_lane_SS.spef``
     - parasitics
     - SS
     - 88,984,308
     - ``767fb0fa``
     - no
   * - ``d2c_lane/d2c_lane_TT.spef``
     - parasitics
     - TT
     - 88,984,308
     - ``767fb0fa``
     - no
   * - ``d2c_lane/d2c_lane_FF.spef``
     - parasitics
     - FF
     - 88,984,308
     - ``767fb0fa``
     - no
   * - ``d2c_lane/d2c_lane.func.sdc``
     - constraints
     - func
     - 4,163
     - ``c43173b6``
     - no
   * - ``d2c_lane/d2c_lane.shift.sdc``
     - constraints
     - shift
     - 3,318
     - ``9034e1f1``
     - no
   * - ``d2c_top/d2c_top.gds``
     - layout
     - none
     - 119,948,144
     - ``59393e30``
     - no
   * - ``d2c_top/d2c_top.lef``
     - abstract
     - none
     - 54,411
     - ``16696d7a``
     - no
   * - ``d2c_top/d2c_top.v``
     - netlist
     - none
     - 2,806,650
     - ``ec3a67c7``
     - no
   * - ``d2c_top/d2c_top_slow.lib``
     - liberty
     - slow
     - 440,818
     - ``79bd0118``
     - yes
   * - ``d2c_top/d2c_top_slow.clock``
     - clock insertion
     - slow
     - 161
     - ``29be0dc8``
     - yes
   * - ``d2c_top/d2c_top_typical.lib``
     - liberty
     - typical
     - 439,915
     - ``07f98e8f``
     - yes
   * - ``d2c_top/d2c_top_typical.clock``
     - clock insertion
     - typical
     - 164
     - ``240654aa``
     - yes
   * - ``d2c_top/d2c_top_fast.lib``
     - liberty
     - fast
     - 439,505
     - ``28c6eb40``
     - yes
   * - ``d2c_top/d2c_top_fast.clock``
     - clock insertion
     - fast
     - 161
     - ``5e4705b7``
     - yes
   * - ``d2c_top/d2c_top_SS.spef``
     - parasitics
     - SS
     - 36,781,930
     - ``344b89cc``
     - no
   * - ``d2c_top/d2c_top_TT.spef``
     - parasitics
     - TT
     - 36,781,930
     - ``344b89cc``
     - no
   * - ``d2c_top/d2c_top_FF.spef``
     - parasitics
     - FF
     - 36,781,930
     - ``344b89cc``
     - no
   * - ``d2c_top/d2c_top.func.sdc``
     - constraints
     - func
     - 4,103
     - ``96c1ff7d``
     - no
   * - ``d2c_top/d2c_top.shift.sdc``
     - constraints
     - shift
     - 3,032
     - ``f5b5afdd``
     - no

The estimates are the Liberty and clock files that rest on the SRAM's
typical-only view (the lane's slow and fast) or on the lanes' views (all of
the top's). The three SPEFs of each level are one extraction under three
names.

Not done in this run
--------------------

- Nothing in the flow changed, so the open items of run 021 stand: the top's
  tree still times its trunk as a lone wire, the lane's ``u_ray.step_clk``
  branch is early, the lane's chain tails are picked by position, the lane's
  hold budget is not in its constraints and the lane's flow SDC leaves
  ``test_mode`` free. Each needs a rebuild from the clock tree stage or
  earlier.

CI
--

A clean clone at 92d8cf6, run with ``.ci/run`` and an empty HOME on the
same machine after ``make signoff`` had ended, printed ``ci: 16 passed, 0
failed`` in 754 s. The top's function checks (750 s) were its longest step,
and the lane's placement took 458 s on 6 threads.
A second trial at e10882e, which adds the top's idle clock-gate check, gave
the same result in 754 s.
