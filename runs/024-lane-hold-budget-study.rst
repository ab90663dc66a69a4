=============================================================
Run 024: the lane's hold budget in its constraints, a study
=============================================================

The specification derives a hold budget at the lane's ``clk`` ports (section
Clock arrival and hold budgets), but the lane's constraints still give those
ports ``-min 0``. We put the four budget lines into the lane's func SDC, and
took ``test_mode`` out of the flow SDC's free ports so that it keeps the func
value of 0, as the top's flow SDC does. The lane then ran from synthesis to
global routing in a scratch build folder, on 8 threads, at commit 0138c4c
with these edits uncommitted. Nothing of this run is in the release, and the
edits are not committed.

::

    set_input_delay {*}$core_clock -min -20 [get_ports {s_depth_tdata[*] s_depth_tuser s_depth_tlast s_depth_tvalid}]
    set_input_delay {*}$core_clock -min -50 [get_ports m_color_tready]
    set_output_delay {*}$core_clock -min -82 [get_ports {m_color_tdata[*] m_color_tuser m_color_tlast m_color_tvalid}]
    set_output_delay {*}$core_clock -min -52 [get_ports s_depth_tready]

SRAM clock leaves
-----------------

The first attempt stopped in the clock tree stage:

::

    [ERROR FLW-0936] no ungated register without an SRAM on its leaf within 30 um of the clock pin of
      u_strip.g_bank\[3\].g_half\[1\].u_sram.u_macro

The SDC change moved the placement, and every free leaf near that SRAM's clock
pin was already taken by another SRAM. The second attempt let the search
widen to 60 um when no leaf lies within 30 um. That SRAM then took a leaf
50 ps from its input registers' median arrival, as its neighbours do (44 to
79 ps). The fallback is part of the edits above. A rebuild with the budget
needs it, or another way to hand out the leaves.

Results at global routing
-------------------------

The flow's own figures after its repair, both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - run 023, present constraints
     - run 024, with the budget
   * - hold buffers after the tree
     - 3,770
     - 4,843
   * - hold buffers at global routing
     - 252
     - 518
   * - cells
     - 61,160
     - 62,518
   * - cell area
     - 8,274.9 um2
     - 8,366.5 um2
   * - worst setup slack
     - -10.8 ps (3 endpoints)
     - -3.9 ps (1 endpoint)
   * - worst hold slack
     - +15.0 ps
     - -5.8 ps (1 endpoint)

The budget costs about 1,340 hold buffers and 1.1% of cell area. The one hold
miss is ``u_color_skid.s_ready$_SDFF_PP0_/D``, behind the ``m_color_tready``
input. The repair stopped on it with RSZ-0064 after 100 rounds without
change. The path was not read, so why the repair could not delay it is not
known. Setup at global routing is usually made good by detailed routing, as
in run 023.

Not done
--------

- The run did not go on to detailed routing, sign-off or the top. The top
  would need a rebuild on the new lane views.
- The ``m_color_tready`` path is not mended. One way is a delay cell ahead of
  the register, placed by the ECO as it places hold buffers.
