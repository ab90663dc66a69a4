=====================================================
RTL change after freeze: sideband bits leave reset at 0
=====================================================

The RTL was frozen at commit 9b3e134. The four-state reset simulation
(``scripts/four_state.py``) on the synthesized netlists of that RTL failed at
both levels:

::

    four_state_tb: m_color_tuser unknown in 320 of 320 cycles
    four_state: FAIL: d2c_lane: 5 control outputs over 320 clk cycles after release, 640 unknown samples; m_color_tlast is x at clk cycle 1 after release
    four_state_tb: m_color_tid[2] unknown in 320 of 320 cycles
    four_state: FAIL: d2c_top: 13 control outputs over 320 clk cycles after release, 1600 unknown samples; m_color_tlast is x at clk cycle 1 after release

``m_color_tuser`` and ``m_color_tlast`` ride in the color skid's data
register, which had no reset, and the top's output merge register carries
``m_color_tid`` as well. AXI4-Stream lets a receiver ignore them while
``tvalid`` is low, but the check counts them as control outputs and an
integrator's simulation would see X on them after reset.

The skid takes a ``RESET_WIDTH`` parameter, the number of upper bits of its
data word that reset clears, and its main clock gate's enable now includes the
reset, as every other gate's does. The lane's color skid clears 2 bits
(``tlast``, ``tuser``) and the top's output merge 5 (``tid``, ``tlast``,
``tuser``). The payload keeps no reset. The interface document states the
reset values.

.. list-table::
   :header-rows: 1

   * - check, on the synthesized netlists
     - before (9b3e134)
     - after
   * - four-state, lane
     - FAIL, 640 unknown samples
     - PASS, 0 unknown samples
   * - four-state, top
     - FAIL, 1600 unknown samples
     - PASS, 0 unknown samples
   * - lane bench
     - 12 of 12
     - 12 of 12
   * - top bench
     - 12 of 12
     - 12 of 12
   * - lane mutants, coverage
     - 30 and 19, 100% and 100%
     - 30 and 19, 100% and 100%
   * - top mutants, coverage
     - 26 and 19, 99.8% and 98.4%
     - 26 and 19, 99.8% and 98.5%
   * - lane synthesized cells
     - 53,133
     - 53,133

The lane of run 009 and the top of run 010 were built from the frozen RTL
before this change, so the four-state check still fails on their netlists.
The next run from synthesis takes the change.
