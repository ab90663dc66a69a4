================================
Run 009: the lane routed to GDS
================================

The lane of run 008 (frozen RTL 9b3e134, flow 5bf331c) was detailed-routed on
M2 to M6 and finished with fill and GDS.

Detailed routing took 3 h 47 min on 8 threads, with 22 GB at its peak. Most
of the time went to the first three rounds, and most of their violations were
end-of-line keep-outs on M2, where the cells' pins are reached:

.. list-table::
   :header-rows: 1

   * - round
     - violations after it
     - time
   * - 0
     - 19,655 (6,738 M2 end-of-line keep-out, 3,799 M2 recheck, 1,711 M2 short)
     - 45 min
   * - 1
     - 3,229
     - 62 min
   * - 2
     - 2,192 (1,083 M2 end-of-line keep-out)
     - 38 min
   * - 3
     - 110
     - 20 min
   * - 4 to 57
     - 8, then 4 in every round
     - about 60 min

The four that no round cleared are one per strip bank, the same in each:

::

    violation type: Metal Spacing
        srcs: inst:u_strip.g_bank\[0\].g_half\[0\].u_sram.u_macro net:u_strip.g_bank\[0\].g_half\[1\].u_sram.rdata\[0\]
        bbox = (105.5200, 67.9200) - (105.5440, 67.9680) on Layer M4

Each bank's two SRAMs are stacked with no gap (the lower one spans y 25.92 to
67.92 um, the upper one starts at 67.92 um), and the upper SRAM's ``rd_out[0]``
pin lies 48 nm above its own lower edge, so the wire that reaches it is too
close to the lower SRAM's M4 obstruction. The macro placement must leave a gap
between the two halves. That needs a new floorplan and was not run here.

The router ended with 322,109 um of wire. The flow's own extraction of the
routed database read -2.2 ps of setup at SS (one endpoint) and -3.6 ps of hold
at FF.

The scripted ECO stage (``flow/scripts/eco.tcl``) then failed in repair, on the
same net twice, first with the routed database's own global routes and then
with routes built again:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5548/Y' and net 'net5538' at grid (20235, 104025): found route to 1 pins, expected 38

The finishing stage was therefore run on the router's database directly
(``make -C $FLOW_HOME ... do-finish do-gds``), outside the make targets, so the
ECO's repair of the two small misses is still open and ``make lane-final`` still
stops at the ECO.

Sign-off and the project's own checks
-------------------------------------

The whole ``signoff run`` on this lane (``--record``, 6 jobs) ended in
SIGNOFF FAIL after 33 minutes: 22 checks passed, and gatesim, crossings,
routing, slack, clocks and electrical failed. The crossings had not been
listed. With ``[[crossing]]`` entries added to the configuration they passed
alone (``--only crossings``, 9 of 9). The rest stand in ``signoff/pending``:

::

    fail setup/func/SS: -0.002176 ns (at least 0), u_project.valid[14]$_SDFF_PP0_/QN to u_project.u_radial.partial_sum[13]$_DFF_P_/D; 1 of 17128 endpoints miss
    fail hold/func/FF: -0.003558 ns (at least 0), u_project.u_square.final_carry[11]$_DFF_P_/QN to u_splat.read_pointer[2]$_SDFFE_PP0P_/SI; 1 of 17055 endpoints miss
    fail port_skew/func/SS/clk: 0.057963 ns (at most 0.05), u_valid.g_bank[1].g_group[4].group_bits[5]$_SDFF_PP0_/CLK at 0.4843, mean 0.4264; 3 of 107 port registers over
    fail slew/func/TT: 134.78 ps (at most 60), u_valid.g_bank[2].read_bit$_DFF_P_/CLK; 2 of 8121 pins over
    fail slew/func/SS: 1 pins over; worst u_splat.tested_word[228]$_DFF_P_/SI 0.336 ns (at most 0.32)
    fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), after: ERROR ring frame of 1 words came out at ring cycle 1, but none was sent

The clock slew sits on a leaf that ``cts_post.tcl`` gave two SRAM clock pins
after the tree (banks 2 and 3 share ``clknet_leaf_36``), with no repair of
that net afterwards. Every gate-level run fails the same way: from a random or
all-ones start, ``ring_out_valid`` is high in the first ring cycle, before
the synchronized ring reset reaches its register.

Among the passes: IR drop 0.48 % (limit 0.5 %, 3.36 mV), the deck's DRC
(17,218 markers in rules that stock blocks break too, not judged), LVS,
equivalence, the RTL match, the bench on the RTL, coverage 100 % of lines and
branches, mutants 30 of 30 and 19 of 20, and power 71.4 mW in the bench's
workload, of which 52.5 mW is counted at the SRAMs.

The project's own checks on the final netlist and database
(``make checks-lane LANE_FINAL_NETLIST=.../6_final.v``):

::

    scan_shift: PASS: d2c_lane: 9 chains, 8121 registers, longest 999, 512 bits or more through each, 80 s
    four_state: FAIL: d2c_lane: 5 control outputs over 320 clk cycles after release, 640 unknown samples; m_color_tlast is x at clk cycle 1 after release
    utilization: PASS: d2c_lane: 58.5% (61588 cells 8308 um2, 9 macros 6320 um2, over a core of 24993 um2, 78777 fill cells left out), within 50 to 62%
    vt_share: 57647 cells (LVT 12500, RVT 40524, SLVT 4623), SLVT 8.0%
    check_withdrawn: PASS: 2 netlists, no fakeram_256x128

The four-state failure led to the RTL change of record 011.
