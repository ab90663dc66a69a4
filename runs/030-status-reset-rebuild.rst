==========================================================================
Run 030: both levels rebuilt for the STATUS copy cleared in a core reset
==========================================================================

The ring node now clears its STATUS copy while it sees its core in reset
(commit 7cc84ea). Before, the core half of the status handshake sat in reset
with ``rst_n``, so no copy was taken, and every STATUS read during a core
reset answered the copy from before it: ``busy``, ``commit_pending`` and the
drop count of each lane, and ``beats`` at the top's node 0. The benches gained
a test of it at both levels (commit 64d2173), which fails on the old ring node:

::

    fail run/test=core_reset+status_in_reset: BENCH FAIL (7 errors), after: ERROR STATUS 2.20 us into the core reset: core fields [20:0] 0603ba (dropped_footprints 954, grid_rejected 0, commit_pending 1, busy 1, row_length_error 0, sof_error 0), expected the reset value 0
    fail run/test=status_in_reset: BENCH FAIL (28 errors), after: ERROR STATUS 2.20 us into the core reset: node 0 beats 1920, expected the reset value 0

The ring node serves every lane and the top's node 0, so both levels were
built again from synthesis, on a new machine with an empty build folder. The
lane's netlist has 52,997 cells (53,133 before).

The lane's rails beside its SRAMs
---------------------------------

The first lane build, at commit 7cc84ea, met timing after its ECO (setup
+5.5 ps, hold +6.5 ps) but failed its record sign-off run on static IR drop:

::

    FAIL  ir           0 of 2 items passed, 705 s
            fail drop/VDD: 0.53543 % (at most 0.5), 3.75 mV at clkbuf_leaf_0_clk_regs (20.142, 46.17)
            fail drop/VSS: 0.70043 % (at most 0.5), 4.9 mV at clkbuf_leaf_48_clk (133.056, 24.84)

Both points are BUFx12 tree buffers on rails that no strap feeds nearby. The
VSS rail at y = 24.84 um runs along the bottom edge of the halos of the
abutting SRAMs of banks 1 and 2, where the core grid places no M2 to M5 via:
its nearest vias stand at x = 114.78 um and beyond x = 151 um, so the rail
carried the buffer's current 18 um along M1 and M2. The drop along it rose
from 1.4 mV at x = 110 um to 4.9 mV at the buffer. The VDD point is a row end
beside the ray grid's SRAM, 3.0 um from the via at x = 23.17 um, with the
roots of two other trees beside it. Run 019's placement had happened to keep
such buffers off these rails.

The ECO now moves every tree buffer whose centre lies more than half a strap
pitch (2.7 um) from the nearest via on either of its rails to the nearest
site centred on a VDD and VSS via pair, an even number of rows away, before
its legalization and reroute (commit bcf9b2c, lane only). On the routed lane
that moved 19 BUFx12, eight of them from the row ends east of the ray grid's
SRAM and ``clkbuf_leaf_48_clk`` two rows down. The lane was rebuilt from its
ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (release 1.1)
     - commit 7cc84ea
     - run 030 (bcf9b2c)
   * - setup at SS (ps)
     - +3.6
     - +5.5 (ECO)
     - +14.1
   * - hold (ps)
     - +7.8
     - +6.5
     - +6.5
   * - VDD drop
     - 0.38%
     - 0.54%
     - 0.38%
   * - VSS drop
     - 0.44%
     - 0.70%
     - 0.38%
   * - power (mW)
     - 71.18
     - not read
     - 71.32
   * - wire length (um)
     - 316,277
     - not read
     - 311,620

The lane's ``--record`` run read SIGNOFF PASS with 28 checks passed and wrote
the lane's row of ``signoff.csv``, and its release run with ``--release``
read SIGNOFF PASS with 29. ``checks-lane`` passed.

The top's clock slew
--------------------

The top, built from synthesis on the new lane's views, met timing after its
ECO (setup +21.3 ps, hold +6.0 ps by the ECO's estimate) but its record
sign-off run failed the clock slew limit at TT:

::

    FAIL  clocks       14 of 16 items passed, 155 s
            fail slew/func/TT: 67.51 ps (at most 60), g_output[2].u_fifo.read_pointer[1]$_SDFFE_PP0P_/CLK; 12 of 4775 pins over

The twelve registers hang on two BUFx12 leaves of the east strip's tree,
``clkbuf_3_1_0`` and ``clkbuf_3_5_0`` of ``clock_tap_east_net_regs``. Their
registers lie 50 to 110 um from the buffers, whose own outputs switch in 15
to 21 ps at TT, so the slew comes from the wire. No limit of the flow states
sign-off's clock slew, so neither the tree nor the ECO saw it. A first ECO
step (commit a9224db) moved such leaves to SLVT and to larger cells; a
trial at TT on the failed database showed BUFx24 in SLVT still leaving
63.1 to 64.1 ps, so it was stopped before its route. The step of commit
a7975da instead moves the registers over 60 ps at SS behind a new BUFx12 in
SLVT at their centroid, ahead of the hold repair:

::

    [INFO FLW-1040] 4 registers of clknet_3_1_0_clock_tap_east_net_regs behind eco_clock_0 at 199.5, 474.9 um, worst slew 73.5 ps before
    [INFO FLW-1040] 10 registers of clknet_3_5_0_clock_tap_east_net_regs behind eco_clock_1 at 198.5, 659.0 um, worst slew 70.9 ps before

The ECO's last report read no register clock pin over 60 ps at SS, setup
+21.3 ps and hold +4.2 ps. The lane was not built again at a7975da: its ECO
runs the new step with the setting at 0, and at a9224db, whose ECO already
differed from bcf9b2c's in the same way, it gave the same bytes (odb
``90893e69``, gds ``784907fc``).

The top's release run at a7975da passed every check of the design, clock
slew included, and failed only the record check, since ``signoff.csv`` still
held run 021's top figures:

::

    PASS  clocks       16 of 16 items passed, 159 s
    PASS  ir           2 of 2 items passed, 586 s
    PASS  drc          3 of 3 items passed, 2007 s
    FAIL  record       15 of 17 items passed, 0 s
            fail synth_cells: 14704, recorded as 14335 (within 287)
            fail wire_length_um: 2.6592e+05, recorded as 2.5388e+05 (within 5.08e+03)
    SIGNOFF FAIL d2c_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``checks-top`` passed beside it. A ``--record`` run limited to the checks
that give the figures renewed the top's row, and the top's release run was
started again.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - run 027 (release 1.1)
     - run 030
   * - setup at SS (ps)
     - +22.3
     - +14.9
   * - hold at SS / FF (ps)
     - +8.5 / +4.5
     - +17.7 / +4.2
   * - flat timing: setup, hold SS / FF (ps)
     - +14.0, +10.6 / +5.2
     - +15.2, +19.2 / +4.2
   * - lanes from the top's mean, SS / FF (ps)
     - 3.9 / 9.7
     - 5.5 / 13.0
   * - least ring hop margin (ps)
     - 12.9
     - 18.4
   * - port skew (ps, at most 50)
     - 31.4
     - 46.2
   * - clock slew at TT (ps, at most 60)
     - 52.8
     - 55.6
   * - data slew at SS (ps, at most 320)
     - 310.3
     - 319.2
   * - IR drop VDD / VSS
     - 1.41% / 2.49%
     - 1.41% / 2.4956%
   * - power (mW)
     - 430.1
     - 431.0
   * - SLVT share
     - 7.5%
     - 9.2%

Not done in this run: the lane's ECO was not run again at a7975da, and the
run took longer than a plain ``make signoff`` because of the two ECO rounds,
so its stages are not timed here.

The second release run of the top, at commit f614bc8, whose flow is
a7975da's, compared with the renewed figures:

::

    PASS  drc          3 of 3 items passed, 1848 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS d2c_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of run 030 are signed off with the release bars.

``make handoff`` then ran in the same clone at commit 6da2885:

::

    handoff_manifest: PASS: 28 files, 10 estimates, commit 6da2885da153bf0065a43b6479b6a965c61d27a0, written to build/handoff/MANIFEST.csv
