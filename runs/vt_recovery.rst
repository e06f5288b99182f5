Vt recovery
===========

The closed database of run ``route_f`` (``build/vsr/route/vsr_top.odb``)
leaves 24.5% of its cells in SLVT and 16.1% in LVT. The recovery takes cells
with slack to their LVT and RVT twins on that routed database, with
``make vt-recovery`` (``flow/vt_recovery.tcl``), and writes the result to
``build/vsr_vt``. It was run three times on a copy of that database and once
on the database of the closing ECO stage, at four threads. Each run took 18
to 26 minutes.

Method
------

The twins of a cell share its footprint and every pin shape. Only the Vt
implant layers of the cell's layout differ, so no cell moves and no wire
changes. A new DEF and GDS are written, and the extraction of the closed
database stays valid.

Both modes are timed in one session at the SS, TT and FF corners, on
parasitics extracted from the routed database, with the sign-off
constraints of each mode. Cells on clock nets, registers included, keep
their flavour. SLVT cells are tried first, as LVT, in order of their slack,
and then every LVT cell as RVT. A swap stays where every pin
of the cell keeps 10 ps of setup slack in all six scenes and no hold slack
under 20 ps falls. The 10 ps cover the 2.7 ps by which this session reads
the worst setup path more pessimistically than sign-off. Afterwards, swapped
cells on a path that misses, or loading one of its nets, go back to their
first flavour. The stage fails when a scene ends below both zero and its
slack before, or with more slew or capacitance faults.

Results
-------

The result is that of the second run. Timing and leakage are those of
``signoff run --only frozen,slack,electrical,clocks,power,lvs`` on each
result, with ``drc`` run apart on the second. Leakage is at TT
on the workload run, as the sign-off power check gives it. The closed
design's slack comes from the same check run on it, its leakage from the
first whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design
     - Recovery
   * - RVT / LVT / SLVT
     - 59.4% / 16.1% / 24.5%
     - 73.7% / 17.0% / 9.3%
   * - Cells changed
     -
     - 21,044
   * - Leakage at TT, sign-off
     - 1.829 mW
     - 1.690 mW
   * - Leakage at TT without the SRAMs, flow report
     - 0.249 mW
     - 0.136 mW
   * - Setup func SS / TT / FF (ps)
     - 2.6 / 108.1 / 160.6
     - 2.1 / 107.9 / 160.6
   * - Hold func SS / TT / FF (ps)
     - 42.6 / 19.9 / 8.5
     - 43.5 / 25.7 / 11.8
   * - Hold shift SS / TT / FF (ps)
     - -69.6 / -55.1 / -46.9
     - -69.6 / -55.1 / -46.9
   * - Clock latency / skew (ps)
     - 313.3 / 46.0
     - 313.3 / 46.0

Of the changed cells, 7,934 went from SLVT to LVT, 5,967 from SLVT to RVT and
7,143 from LVT to RVT. The flow's own report at TT, with default activity,
reads 1.796 mW before and 1.683 mW after.

The SRAMs leak 1.547 mW at TT in their typical view, and that share cannot
be recovered, so the whole block gains only 0.139 mW (7.6%) although the
standard cells leak 45% less. The SRAM figure rests on a typical-only model
and is an estimate.

``frozen`` passed all 24 items: no cell was added, removed or moved, and
every wire and via on M1 to M9 is that of the closed database. ``lvs`` and
``clocks`` passed. ``slack`` fails only on the three scan links into
register-domain flops at the chain heads that already missed hold in
``shift`` before the recovery, by the same amount. ``electrical`` fails only
on the 21 ports without a buffer, as before.

First run: registers swapped
----------------------------

The first run also took registers to RVT and LVT. Sign-off then read hold in
``shift`` 2.4 ps worse at SS, although no cell on the failing link had
changed:

.. code-block:: text

   closed     0.2936 v u_regs.reg_rdata[12]$_SDFF_PP0_/SI   -0.0696 slack (VIOLATED)
   recovered  0.2913 v u_regs.reg_rdata[12]$_SDFF_PP0_/SI   -0.0720 slack (VIOLATED)

The port budgets count from the clock pin of a register near the mean
arrival. An RVT scan flop loads its clock net with 0.448 fF, against
0.476 fF in SLVT, so the swapped registers moved the mean arrival and sign-off
picked another reference register (``u_gather.gen_bank[8].voxels[13]`` in
place of ``u_correlator.gen_lane[0].u_lane.gen_cell[8].u_mac.product[15]``).
The input arrived 2.3 ps earlier against the same capture clock. Every cell
on a clock net, registers included, now keeps its flavour. The second run
then read the same hold and clock figures as the closed design, at a cost of
about 23 uW of the recovery (1.667 mW in sign-off with the registers
swapped).

Third run: restoring around near paths
--------------------------------------

With the registers kept, the worst setup path (``m_blend_tready`` to
``u_blender.fill[1]``) read 2.1 ps in sign-off against 2.6 ps before, while
the flow's own session read it 0.3 ps better. Its cells had not changed, but
the slew at ``_094456_/Y`` rose from 13.2 to 14.4 ps. The timer carries the
worst slew of all inputs to the output, so a swapped cell on the other input
of ``_094456_`` is the likely cause. That cell was not traced.

The third run therefore also restored swapped cells that drive the other
inputs of cells on every path under 5 ps of setup slack, and those on all
nets of such cells. It took 546 cells back, but the restored SLVT and LVT
inputs load their nets more than RVT ones, and the stage stopped on its own
check:

.. code-block:: text

   round 1: 439 cells back to their first flavour
   round 2: 107 cells back to their first flavour
   FAIL func_slow setup slack -0.15 ps, -0.06 ps before

The script was set back to the second run's form. The 0.5 ps that the second
run costs the worst path in sign-off leaves it at 2.1 ps.

On the closing ECO database
---------------------------

The same script then ran on the database of the closing ECO stage
(``build/vsr/eco``, flow run ``flow_g`` of commit 7fecf5e), which is now the
closed design. It
took 18 minutes and changed 21,229 cells. ``frozen``, ``slack`` and
``power`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing ECO
     - Recovery
   * - RVT / LVT / SLVT
     - 60.8% / 16.2% / 23.0%
     - 74.9% / 16.7% / 8.4%
   * - Leakage at TT, sign-off
     -
     - 1.678 mW
   * - Leakage at TT, flow report
     - 1.780 mW
     - 1.672 mW
   * - Setup func SS / TT / FF (ps)
     - 3.2 / 98.8 / 113.4
     - 2.7 / 96.3 / 112.1
   * - Hold func SS / TT / FF (ps)
     - 45.6 / 26.3 / 19.1
     - 46.1 / 28.8 / 19.9
   * - Hold shift SS / TT / FF (ps)
     - 42.8 / 24.0 / 12.6
     - 46.1 / 28.8 / 15.3

The worst setup path after the recovery is the clock gating check from
``s_vol_tuser`` into ``u_loader.u_near_gate.u_icg/ENA``, at 2.7 ps. Five
cells on it went from SLVT to LVT although the flow's session read at least
10 ps on their pins, so that session does not see this check as sign-off
does. The cause was not traced.

Whole sign-off run
------------------

A whole run of the level, ``signoff run signoff/vsr_vt_recovery.toml -j 4
--record``, on the recovery of the ``flow_g`` database (``make vt-recovery``
at commit f47328e, the same script) took 74 minutes and ended with SIGNOFF
OPEN: 28 checks passed, and the static drop, listed in ``signoff/pending``,
is the only open item.

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 463 s
   PASS  slack        36 of 36 items passed, 938 s
   OPEN  ir           0 of 2 items passed, 3391 s
           fail drop/VDD: 3.2804 % (at most 3), 23 mV at u_mbank_10.u_ram (82.63, 130.704)
           fail drop/VSS: 4.163 % (at most 3), 29.1 mV at u_mbank_00.u_ram (11.546, 130.704)
   PASS  drc          3 of 3 items passed, 4283 s
   SIGNOFF OPEN vsr_vt_recovery (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` counts 21,229 cells resized and none added, removed or moved. The
goal on TT leakage holds (1.678 mW, at most 1.75), against 1.801 mW in the
second sign-off run of the closed design. Setup and hold match the table
above to 0.1 ps. Gate-level simulation, equivalence, the RTL match, routing,
LVS and DRC (101 of 504 windows, no marker outside the stock rules) pass.
``make vt-mix-recovery`` reads 74.9% RVT and 8.4% SLVT. The timing views and
LEF of the recovered database were not written.
