First sign-off run
==================

The whole sign-off, ``signoff run signoff/vsr.toml -j 4``, ran once on the
routed design of commit a3f5e25 (the flow of run ``route_f`` with the SRAM
clock nets renamed), with the synthesized netlist, the routed DEF and the
merged GDS. Both modes were timed at the SS, TT and FF corners on parasitics
that the run extracted itself. It took 54 minutes.

Results
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  structure    7 of 7 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 142 s
   PASS  grid         7 of 7 items passed, 145 s
   FAIL  crossings    6 of 8 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  bench        13 of 13 items passed, 523 s
   PASS  equiv        6 of 6 items passed, 774 s
   PASS  parasitics   3 of 3 items passed, 862 s
   FAIL  electrical   12 of 13 items passed, 863 s
   FAIL  slack        33 of 37 items passed, 866 s
   PASS  corners      11 of 11 items passed, 866 s
   PASS  macros       7 of 7 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1197 s
   PASS  rtl          7 of 7 items passed, 1324 s
   PASS  constrained  19 of 19 items passed, 1628 s
   PASS  exceptions   3 of 3 items passed, 1628 s
   PASS  clocks       13 of 13 items passed, 1628 s
   PASS  sdc          21 of 21 items passed, 1628 s
   FAIL  ir           0 of 2 items passed, 1633 s
   PASS  routing      6 of 6 items passed, 2335 s
   PASS  gatesim      18 of 18 items passed, 2602 s
   FAIL  drc          3 of 4 items passed, 3131 s
   PASS  mutants      2 of 2 items passed, 3228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vsr (not signed off): 23 passed; failed: crossings, ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS / TT / FF
     - 0.0026 / 0.1081 / 0.1606
     - 0.0426 / 0.0199 / 0.0085
   * - shift
     - SS / TT / FF
     - 2.9572 / 2.9696 / 2.9779
     - -0.0696 / -0.0551 / -0.0469

Misses and their causes
-----------------------

Crossings. The synchronized register reset that crosses into the core is
the flop ``rst_reg`` in the top, while the configuration still named
``u_reg_reset_sync.rst``. The entry now names ``rst_reg`` (commit efea04c),
and ``signoff run --only crossings`` on the same layout then passed 8 of 8.

Hold in ``shift``. Three scan links miss hold (nine at FF), the worst by
69.6 ps at SS:

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk_core)
   Endpoint: u_regs.reg_rdata[12]$_SDFF_PP0_
     0.2895 v input external delay
     0.2936 v u_regs.reg_rdata[12]$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_R)
     0.2456 ^ u_clock_mux.u_select/Y (AO22x2_ASAP7_75t_SL)
     0.3409 ^ u_regs.u_rdata_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)

In ``shift`` the register domain is clocked from ``clk_core`` through the
test clock mux, about 60 ps later than the core registers. The flow repairs
hold only with the functional constraints, where that mux passes
``clk_reg``, so the chain heads in the register domain got no hold buffer.
The fix is a hold repair with the ``shift`` constraints, as an ECO stage on
the routed database.

Port buffers. 21 input ports (``m_res_ready``, ``reg_addr[5:2]`` and 16
more) drive logic with no buffer between. Placement repair buffered the other
ports but not these. The fix is to buffer every port ahead of placement.

IR drop. 3.74% on VDD and 4.42% on VSS against 3%, at the M4 supply pins of
``u_mbank_10`` and ``u_mbank_00``, with the block fed at the 40 um grid of
points on its M9 straps. The drop concentrates in the connection from the
straps down to the macro pins, which needs more vias over the macro row.

DRC. The deck ran on 98 of the die's 486 windows and found one marker that
stock blocks do not have, V0.M1.AUX.3 at (215.65, 66.02): the router put two
VIA12 and an M1 jog on a standard cell's input pin over the cell's own V0.
The other 78,930 markers lie in 21 rules that stock blocks break too, which
the check does not judge. The fix belongs to the routing stage.

Record. The run had no row in ``runs/signoff.csv`` to compare with, so the
check could not run. A second run on the same layout,
``--record --only size,placement,slack,clocks,power,ir``, then wrote
``runs/signoff.csv``. Its figures equal the whole run's (setup +2.597 ps,
hold -69.6 ps, 108.9 mW, 66,830 synthesized cells), and it read the slack and
drop misses as open under their pending rows.

Other figures: power 109 mW on the workload at the typical corner (71 mW in
the SRAMs), clock latency 313 ps and skew 46 ps as sign-off measures them,
port skew 24 ps, 81,069 timed endpoints.

Not checked, or estimated: the SRAM has only a typical timing view, so its
paths and its power are estimates; activity for power comes from a run
without cell delays; the SRAM has no layout in the kit and stands in the GDS
as a black box with its LEF pins; the Vt recovery was not run.
