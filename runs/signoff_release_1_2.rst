Release 1.2 sign-off run
========================

The release run of release 1.2 was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12``, started at 10:38:12 UTC on 2026-12-25 from a clean clone
of commit 96a15de with ``build/`` linked to an empty folder. It rebuilt the
flow from synthesis through the closing ECO, ran the project's own checks,
then ``signoff run signoff/vsr.toml -j 12 --release``, the Vt recovery ECO,
the recovered database's own checks and ``signoff run
signoff/vsr_vt_recovery.toml -j 12 --release``. It ended at 12:36:28 UTC with exit status 0, after 1 h 58 min.

With ``--release`` sign-off applies its release bars: nothing may stand
open, and the record check holds each main figure within 2% of
``runs/signoff.csv``. The record had been renewed on the same layout by runs
``rec_vsr`` and ``rec_vt2`` (run record Status crossing, section Sign-off
against the flow), except ``wire_length_um``, which keeps release 1.1's
value; the DEF's routed length differs from it by 0.6%.

An earlier release run, from a clean clone of 75f8afe, was stopped during
its clock tree stage once a run of the recovery's checks had failed setup
(same record, section Sign-off against the flow). Nothing of it is recorded.

Own checks
----------

.. code-block:: text

   xcheck core_reset: pass; xcheck registers: pass
   bank-clock workload, stalls, registers, core_reset, reg_reset, reset_sweep,
              errors, framing, recovery, lost_mark: pass
   scan-sim build/vsr/eco/vsr_top.v: pass
   clock check: passed       (insertion 337.4 ps, skew 41.4 ps over 15123 clock pins)
   route check: passed       (0 unrouted nets, 0 router violations, flow slack +9.3 / +15.2 ps)
   PASS slvt_share 24.5%, at most 28%            (placement)
   PASS slvt_share 21.8%, at most 28%            (after the closing ECO)
   floorplan check: passed   (start_utilization 62.6%, 16 chains of 963 to 964 flops, chain_ends 0)
   PASS slvt_share 9.4%, at most 28%             (after the Vt recovery)
   PASS rvt_share 73.7%, at least 35%
   route check: passed       (recovery: 0 unrouted nets, 0 router violations, flow slack +9.2 / +15.8 ps)
   clock check: passed       (recovery: insertion 337.4 ps, skew 41.4 ps over 15123 clock pins)
   floorplan check: passed   (recovery: utilization 66.9%, 16 chains of 963 to 964 flops, chain_ends 0)
   scan-sim build/vsr_vt/vsr_top.v: pass

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsr_vt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The check lines of each run, with the build folder's absolute path
shortened to ``build``, are kept in ``runs/excerpts`` (files
``signoff_release12_vsr.txt`` and ``signoff_release12_vt_recovery.txt``).
The ``vsr`` run took 2,449 s and the ``vsr_vt_recovery`` run 2,701 s, in
both of which ``routing`` ended last. Sign-off's ``rtl`` check proved 13,535
of 15,489 registers' next states equal to the RTL and found no difference in
64 random runs of 20,000 cycles, as it does where the proof is incomplete.

Figures
-------

Every figure below is from this run's ``report.json`` of each level, the
leakage split from its ``power/instances.tsv``, and the Vt mix from the
flow's own checks in the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vsr``
     - ``vsr_vt_recovery``
   * - Verdict with ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` 24 of 24 among them)
   * - Setup in ``func``, SS / TT / FF
     - +12.3 / +96.7 / +116.5 ps
     - +10.1 / +96.7 / +116.5 ps
   * - Worst hold (both modes)
     - +14.8 ps (FF, ``shift``)
     - +14.7 ps (FF, ``shift``)
   * - Clock latency / skew of ``clk_core`` (sign-off, SS)
     - 299.3 / 40.6 ps
     - 299.3 / 40.6 ps
   * - Static drop, VDD / VSS
     - 1.66 / 1.53%
     - 1.65 / 1.52%
   * - Power on the workload (TT)
     - 68.3 mW (SRAMs 30.8 mW)
     - 67.6 mW (SRAMs 30.8 mW)
   * - Leakage at TT
     - 1.805 mW (standard cells 0.259 mW)
     - 1.688 mW (standard cells 0.141 mW; goal at most 1.75 mW)
   * - RVT / LVT / SLVT, share of cells
     - 59.9 / 18.3 / 21.8%
     - 73.7 / 16.9 / 9.4%
   * - Cells synthesized / logic / placed
     - 67,138 / 66,874 / 88,913
     - the same; 18,557 changed flavour, none moved
   * - Utilization, routed wire
     - 66.9%, 525,053 um
     - the same
   * - Coverage, mutants
     - 99.81% lines, 98.93% branches; 29 of 30, 19 of 20 in control logic
     - the same
   * - Routing, DRC, LVS
     - 0 opens, 0 violations; DRC clean in 101 of 504 windows; LVS 7 of 7
     - the same

Against release 1.1's released levels, setup at SS rose from +3.4 and +3.2 ps
to +12.3 and +10.1 ps, and the recovery leaves more SLVT (9.4% against
9.1%), because it now keeps 20 ps of setup in the flow.

After the run, ``make views`` and ``make check-views`` ran in its folder
against its sign-off netlist and parasitics. The views equal those built on
the working build of 96a15de, whose closed and recovered DEFs equal this
run's byte for byte (run ``views_mend``), and the checks gave the same
result: LEF, netlist, GDS and SDC pass, and the Liberty check fails on
``m_blend_tready`` alone::

   FAIL ss m_blend_tready     setup         max v view     -5.9 sign-off      0.3 difference   -6.2 allowed  1.4 ps
   FAIL ff m_blend_tready     setup         max v view    -24.1 sign-off    -19.6 difference   -4.5 allowed  1.4 ps
