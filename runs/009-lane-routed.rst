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
