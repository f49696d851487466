match-25: the match partition signed off with power at line rate
================================================================

``make -k -j3 signoff`` from an empty build folder, with the flow of commit
f84f66b and the sign-off configuration of commit 50f36ab, whose ``[power]``
table takes the workload's lookups only (15,772 to 35,435.2 ns). No stage
input of the match partition differs from run match-24's.

The global route (overflow 86, 516,842 um, setup -1.26 ps, hold -8.60 ps)
and the router's count after each of its 30 rounds repeat match-24:

.. code-block:: text

   26991 9279 9047 2974 1559 1199 835 731 656 628 471 368 344 286 167 92
   81 81 37 34 34 16 16 16 16 17 17 16 16 16 16

Sign-off gives SIGNOFF OPEN, 26 checks passed, with routing, slack and
electrical open as listed in ``signoff/pending`` (figures as in match-24).
Power and IR at line rate:

.. code-block:: text

   PASS  power        3 of 3 items passed
         note: activity is counted from 15772 to 35435.2 ns of the run's 35523.2
   PASS  ir           2 of 2 items passed
         drop/VDD 0.45743 % (at most 1), 3.2 mV at clkbuf_2_3_0_clk_regs (47.142, 94.23)
         drop/VSS 0.87729 % (at most 1), 6.14 mV at clkbuf_1_1_0_clk_regs (47.142, 93.96)

.. list-table::
   :header-rows: 1

   * - Figure
     - match-24 (whole run)
     - match-25 (line rate)
   * - Power
     - 58.8 mW
     - 59.7 mW (55.9 mW of it in the SRAMs)
   * - Worst drop, VSS
     - 0.877%
     - 0.877%

The worst drop stands at a buffer of the register clock tree, whose load
does not change with the traffic, and most of the power is the SRAMs'
per-edge figure, so the drop does not move. The SRAM power comes from the
typical view, so both figures are estimates. The picture
``runs/acl_match_route.png`` is this run's final layout.
