====
Runs
====

One row a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) in func, with 5% derates and 30 ps of setup uncertainty, the
fakeram's typical view derated by 10%, placement parasitics and ideal clocks
unless the stage says otherwise. Cells leave out taps and fill. Figures that
rest on the lane's abstract or on the typical-only SRAM view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - util.
     - SLVT
     - record
   * - 001
     - faf12a2
     - lane, 12 rows
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,313
     - 62,523
     - n/a
     - 10.8%
     - 001-lane-first-synthesis
   * - 002
     - a069967
     - lane
     - detailed placement
     - -94.8
     - -281.6
     - not read
     - not run
     - not run
     - n/a
     - 52,330 synth.
     - n/a
     - 11.0% synth.
     - 002-lane-placement
   * - 003
     - cd6a970
     - lane
     - clock tree
     - -84.2
     - -283.5
     - met by 10,718 buffers
     - not run
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
     - 002-lane-placement
   * - 004
     - 6653d1a
     - lane
     - detailed placement
     - +16.1
     - 0.0
     - +13.3
     - not run
     - not run
     - 13,914
     - 50,990
     - 55.7%
     - 8.7%
     - 002-lane-placement
   * - 005
     - 6653d1a
     - top
     - global placement
     - -65.4
     - -65.4
     - +8.6
     - not run
     - not run
     - 2,255 own
     - 14,711 own
     - 6.3% own
     - 7.5%
     - 005-top-placement
   * - 006
     - c7fb2e8
     - top
     - global placement
     - +133.9
     - 0.0
     - +8.7
     - not run
     - not run
     - n/a
     - 14,630 own
     - n/a
     - 7.5%
     - 005-top-placement

   * - 007
     - 37f0d20
     - lane
     - clock tree and repair
     - -13.2
     - -13.7
     - +14.6 (FF)
     - not run
     - not run
     - n/a
     - 62,234
     - n/a
     - 7.9%
     - 007-lane-clock-tree
   * - 008
     - 5bf331c
     - lane
     - global route and repair
     - +0.4
     - 0.0
     - +15.0 (FF)
     - 0
     - not run
     - n/a
     - 57,187 after the tree
     - 55.7% placed
     - 8.0%
     - 008-lane-regrouped-chains
   * - 009
     - 9b3e134 RTL, 5bf331c flow
     - lane
     - detailed route, fill, GDS (ECO failed)
     - -2.2 (extracted)
     - -2.2
     - -3.6 (FF, extracted)
     - 0
     - 4
     - n/a
     - 61,588 with taps
     - 58.5%
     - 8.0% after the tree
     - 009-lane-routed
   * - 010
     - 7688484
     - top
     - global route and repair; detailed route stopped at 31 violations
     - +1.5
     - 0.0
     - -124.7 (FF)
     - 0
     - 31 (router, stopped)
     - n/a
     - 21,918 own after the tree
     - n/a
     - 5.7%
     - 010-top-first-pass
   * - 012
     - e38d59c RTL, 5e3779a flow
     - lane
     - sign-off run (ECO, fill, GDS)
     - +3.6 (sign-off)
     - 0.0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - n/a
     - 61,160 with taps
     - 58.4%
     - 7.1%
     - 012-lane-second-pass
   * - 013
     - d2a762c
     - top
     - sign-off run (fill, GDS; no ECO)
     - met (sign-off)
     - 0.0
     - -28.2 (FF, sign-off)
     - 0
     - 0
     - n/a
     - 34,251 with taps
     - 83.5% with the lanes
     - 7.4% at global route
     - 013-top-second-pass
   * - 014
     - 940eb13
     - top
     - sign-off run (fill, GDS; ECO stopped on DRT-1231)
     - +2.6 (sign-off)
     - 0.0
     - +0.2 (SS, sign-off)
     - 0
     - 0 (392 of 1,958 windows)
     - n/a
     - 34,097 with taps
     - 83.5% with the lanes
     - 7.5%
     - 014-top-third-pass
   * - 015
     - 0e01eb9
     - top
     - sign-off run (ECO by Vt only, fill, GDS and hand-off under make)
     - +2.6 (sign-off)
     - 0.0
     - +0.2 (SS, sign-off)
     - 0
     - 0 (392 of 1,958 windows)
     - n/a
     - 34,097 with taps
     - 83.5% with the lanes
     - 7.5%
     - 015-top-eco-stage
   * - 016
     - 04836eb
     - lane
     - views with earliest arcs, GDS with cleared dates, sign-off run
     - +3.6 (sign-off)
     - 0.0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 8,159.5 cells
     - 53,133 synthesized
     - 58.4%
     - 7.1%
     - 016-lane-views-and-gds
   * - 017
     - bdfa777
     - top
     - sign-off run (new scan order, lane aim on lone-wire RC, earliest-arc views)
     - +22.8 (sign-off)
     - 0.0
     - -1.7 (SS, sign-off)
     - 0
     - see record
     - n/a
     - 34,745 with taps
     - 83.5% with the lanes
     - 7.3%
     - 017-top-fourth-pass
   * - 018
     - 674e7f5
     - top
     - sign-off run, stopped when equivalence failed (29 registers, scan regrouping)
     - +10.8 (ECO)
     - 0.0
     - +6.1 (ECO, FF)
     - 0
     - 0 (router), deck not run
     - n/a
     - not read
     - not read
     - not read
     - 018-top-fifth-pass
   * - 019
     - 1cb2f67
     - lane
     - sign-off run, SIGNOFF PASS (28 checks)
     - +3.6 (sign-off)
     - 0.0
     - +7.8 (sign-off)
     - 0
     - 0
     - 25,690 die
     - 61,160 with the tree and repair
     - 58.4%
     - 7.1%
     - 019-lane-port-skew
   * - 020
     - 1cb2f67
     - top
     - sign-off run, SIGNOFF PASS (29 checks)
     - +8.5 (sign-off)
     - 0.0
     - +3.1 (sign-off)
     - 0
     - 0
     - 191,420 die
     - 34,504 with taps
     - 83.5% with the lanes
     - 7.4%
     - 020-top-sixth-pass
   * - 021
     - eb0e634
     - top
     - ECO and finishing again on run 020's route; sign-off run, SIGNOFF PASS (29 checks)
     - +9.5 (sign-off)
     - 0.0
     - +6.7 (sign-off)
     - 0
     - 0
     - 191,420 die
     - 34,426 with taps
     - 83.5% with the lanes
     - 7.4%
     - 021-top-lane-clock-trim
   * - 022
     - 1b1c2e6
     - lane and top
     - ``make signoff`` from an empty build folder; the lane SIGNOFF PASS (29 checks), the same GDS as run 019; the top stopped in its ECO
     - +3.6 lane (sign-off)
     - 0.0
     - +7.8 lane (sign-off)
     - 0
     - 0
     - 25,690 lane die
     - as run 019
     - as run 019
     - 7.1% lane
     - 022-clean-checkout-signoff
   * - 023
     - 34840ea
     - lane and top
     - ``make signoff`` from an empty build folder with the release bars; SIGNOFF PASS on the lane (29 checks) and the top (30), the same GDS as runs 019 and 021; release 1.0
     - +3.6 lane, +9.5 top (sign-off)
     - 0.0
     - +7.8 lane, +6.7 top (sign-off)
     - 0
     - 0
     - as runs 019 and 021
     - as runs 019 and 021
     - as runs 019 and 021
     - 7.1% lane, 7.4% top
     - 023-release-signoff
   * - 024
     - 0138c4c with uncommitted edits
     - lane
     - global routing, scratch build: the hold budget in the lane's constraints, ``test_mode`` held at 0 in its flow SDC
     - -3.9
     - -3.9
     - -5.8 (1 endpoint)
     - 0
     - not run
     - 25,690 die
     - 62,518
     - n/a
     - not read
     - 024-lane-hold-budget-study
   * - 025
     - a3d30c0; trial at 33762f0 with b8d9883's edit
     - lane; top trial
     - lane: ``make lane-final`` from an empty build folder with the hold budget, then a whole sign-off run: SIGNOFF FAIL (IR drop 0.71%, setup -1.0 ps); top: the trunk model from the tree stage to sign-off's timing, power and IR on run 023's placement
     - -1.0 lane (sign-off); +20.1 top trial (partial sign-off)
     - -1.0 lane
     - +9.5 lane, +2.9 top trial (sign-off)
     - 0
     - 0
     - 25,690 lane die
     - 62,522 lane
     - 58.8% lane
     - not read
     - 025-lane-hold-budget-build
   * - 026
     - 6e601be
     - lane and top
     - ``make signoff`` on a copy of run 023's build folder, the top rebuilt from its tree with the trunk model: SIGNOFF PASS on the lane (29) and the top (30) with the release bars; flat timing failed (hold -0.3 ps at FF); reverted
     - +3.6 lane, +20.1 top (sign-off)
     - 0.0
     - +7.8 lane, +2.9 top (sign-off); -0.3 flat
     - 0
     - 0
     - as runs 019 and 021
     - as run 019; top 34,154
     - 83.5% top with the lanes
     - 7.1% lane, 7.5% top
     - 026-top-trunk-model-signoff
   * - 027
     - 6de07e8
     - top
     - the top from synthesis to sign-off in a worktree on a copy of run 023's build folder, with the trunk model and the lane-pin registers held at the mean: SIGNOFF PASS (29 checks; lock N/A outside the project's folder), every own check passed
     - +22.3 (sign-off); +14.0 flat
     - 0.0
     - +4.5 at FF (sign-off); +5.2 flat
     - 0
     - 0
     - as run 021
     - 34,170 with the lanes
     - 83.5% with the lanes
     - 7.5%
     - 027-top-lane-pin-registers
   * - 028
     - ad87a8f
     - lane
     - ``make lane-final`` from an empty build folder with the hold budget (``m_color_tready`` -10 ps) and the tree buffers off the SRAMs' row ends, then a whole sign-off run: SIGNOFF FAIL (setup -5.4 ps on one SRAM read path, wire length outside the record); IR drop 0.42%; reverted
     - -5.4 (sign-off)
     - -5.4
     - +9.4 at FF (sign-off)
     - 0
     - 0
     - 25,690 die
     - 58,802 placed
     - 58.8%
     - not read
     - 028-lane-hold-budget-second-build
   * - 029
     - 6de07e8
     - lane and top
     - ``make signoff`` from an empty build folder in a fresh clone: SIGNOFF PASS with the release bars on the lane (29) and the top (30), every own check passed, the bytes of runs 019 and 027 (release 1.1)
     - +3.6 lane, +22.3 top (sign-off)
     - 0.0
     - +7.8 lane, +4.5 top at FF (sign-off); +5.2 flat
     - 0
     - 0
     - as runs 019 and 027
     - as runs 019 and 027
     - 83.5% top with the lanes
     - 7.1% lane, 7.5% top
     - 029-release-signoff
   * - 030
     - 7cc84ea to a7975da
     - lane and top
     - both levels from an empty build folder for the STATUS copy's reset; the lane's IR drop (0.70%) and the top's clock slew at TT (67.5 ps) mended by ECO steps; lane SIGNOFF PASS (29, release bars); top SIGNOFF PASS (30, release bars) after its record was renewed from run 021's figures
     - +14.1 lane, +14.9 top (sign-off)
     - 0.0
     - +6.5 lane, +4.2 top at FF (sign-off); +4.2 flat
     - 0
     - 0
     - 25,690 lane die
     - 52,997 lane synth., 14,704 top synth.
     - 58.3% lane, 83.5% top with the lanes
     - 8.1% lane, 9.2% top
     - 030-status-reset-rebuild

The project's own checks, each seen failing once on a bad input, are in
``checks.rst``. ``signoff.csv`` holds the main figures of the released
layouts, written by ``signoff run --record`` in run 030 for both levels.
Runs 025, 026 and 028 were not recorded there, since their changes were taken back out.

Run 030 built both levels again for the STATUS copy's reset (record 030).
Run 029, ``make signoff`` from an empty build folder at commit 6de07e8,
gave release 1.1's verdicts: with the release bars, SIGNOFF PASS with 29
checks on the lane and 30 on the top, on the same bytes as runs 019 and 027.
Run 023, ``make signoff`` from an empty build folder at commit 34840ea,
gave release 1.0's verdicts: with the release bars, SIGNOFF PASS with 29 checks
on the lane and 30 on the top, on the same bytes as runs 019 and 021, whose
figures ``signoff.csv`` holds and which the record check found within its
bounds. The lane's whole sign-off run of run 019 read SIGNOFF PASS with 28 checks
passed, and the top's of runs 020 and 021 SIGNOFF PASS with 29. With
``--release``, in folders of their own, the lane's run 019 read SIGNOFF PASS
with 29 checks and the top's run 021 with 30. The top's run 017
read SIGNOFF FAIL with 25 checks passed, and run 018's was stopped when
equivalence failed. The
lane's earlier run 016 read SIGNOFF OPEN (27 passed). Earlier runs:
the top's run 015 is in its record. The lane's run 012 was signed off again, whole, after the
lane's finishing stage had rewritten its GDS with the same layout (run 015):
SIGNOFF OPEN with 27 checks passed, the figures unchanged, and only the port
skew row open.
Its first whole sign-off run ended in SIGNOFF FAIL with 23 checks passed. Its
one miss of the design is port skew (51.7 ps against 50, one register), which
stands in ``signoff/pending``. The four other failures were run 009's pending
rows, under which nothing fails any more; they were removed.
