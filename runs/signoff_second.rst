Second sign-off run
===================

The second whole run, ``signoff run signoff/vsr.toml -j 4``, judged the
layout of commit 7fecf5e: the netlist with the pair mark on ``s_vol_tuser``,
the flow with port buffers, routing from M2 and the new power grid, and the
closing ECO stage (flow run ``flow_g``). It took 73 minutes and ended with
SIGNOFF FAIL, 27 checks passing.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2647 s
           fail drop/VDD: 3.2934 % (at most 3), 23.1 mV at u_mbank_10.u_ram (82.63, 130.704)
           fail drop/VSS: 4.186 % (at most 3), 29.3 mV at u_mbank_00.u_ram (11.546, 130.704)
   FAIL  record       7 of 10 items passed, 0 s
           fail listed: 9 figures are not in runs/signoff.csv (--record writes them): ...
   SIGNOFF FAIL vsr (not signed off): 27 passed; failed: record; open: ir

The record check failed because the figures in ``runs/signoff.csv`` were those
of the first run. The RTL change moved ``synth_cells`` (66,830 to 70,121) and
the closing ECO moved ``hold_slack_ns`` (−69.6 to +12.6 ps), and nine
figures were new. A run with ``--only size,bench,slack,exceptions,constrained,goals
--record`` on the same layout renewed them. The static drop is listed as open
with its cause (specification section Power grid and IR drop). Every other
miss of the first run is closed.

.. list-table::
   :header-rows: 1

   * - Item
     - First run (a3f5e25)
     - Second run (7fecf5e)
   * - Setup ``func`` SS / TT / FF (ps)
     - +2.6 / +108.1 / +160.6
     - +3.2 / +98.8 / +113.4
   * - Hold ``func`` SS / TT / FF (ps)
     - +42.6 / +19.9 / +8.5
     - +45.6 / +26.3 / +19.1
   * - Hold ``shift`` SS / TT / FF (ps)
     - −69.6 / −55.1 / −46.9
     - +42.8 / +24.0 / +12.6
   * - Input ports without a buffer
     - 21
     - 0
   * - Static drop VDD / VSS
     - 3.74% / 4.42%
     - 3.29% / 4.19%
   * - DRC markers outside the stock rules
     - 1 in 98 of 486 windows
     - 0 in 101 of 504 windows
   * - Stock-rule DRC markers, not judged
     - 78,930
     - 163,858
   * - Clock latency and skew at SS
     - 313 ps, 46 ps
     - 313 ps, 41 ps
   * - Placed cells, utilization
     - 91,471, 67.8%
     - 92,191, 67.3%
   * - Power on the workload (TT), leakage
     - 109.0 mW, 1.83 mW
     - 109.5 mW, 1.80 mW
   * - Bench runs, coverage, mutants
     - 9 runs, 99.6% lines, 29 of 30
     - 11 runs, 99.8% lines, 29 of 30

The worst setup path in ``func`` at SS runs from ``scan_in[1]`` through the
port buffer and four hold buffers to ``rst_reg`` (SI), under the 714 ps bound
of the crossings (``runs/excerpts/signoff_second_setup_func_SS.rpt``). The
hold buffers were added for ``shift``, where the same link is 60 ps short of
its clock, so the chain heads in the register domain leave little room in
either mode. Taking the register-domain run off the chain heads in the
stitch would give both modes margin, and has not been done.

The drop is higher than on the ``close_c`` layout (3.20% and 3.88%), which
had the old netlist and an outline 2 um narrower, so that its feed points
stood elsewhere. The difference was not traced further. VSS has 24 feed
points against 28 for VDD, and its worst point is the west macro
``u_mbank_00``. The DRC deck ran on a fifth of the windows,
as in the first run, and the SRAM is a black box in DRC and LVS. Figures
that involve the SRAM rest on its typical-only view and are estimates.
