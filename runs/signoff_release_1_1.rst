Release 1.1 sign-off run
========================

The release run of release 1.1 was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12``, started at 19:39:53 UTC on 2026-12-24 from a clean clone
of commit b079136 with ``build/`` linked to an empty folder. It rebuilt the
flow from synthesis through the closing ECO, ran the project's own checks,
then ``signoff run signoff/vsr.toml -j 12 --release``, the Vt recovery ECO,
its Vt mix and ``signoff run signoff/vsr_vt_recovery.toml -j 12
--release``, the functional ECO with the level's synthesis netlist
(``make eco1``), the ECO level's own checks and ``signoff run
signoff/vsr_eco1.toml -j 12 --release``. It ended at 01:06:08 UTC on 2026-12-25 with exit status 0, after 5 h 26 min.

With ``--release`` sign-off applies its release bars: nothing may stand
open, and the record check holds each main figure within 2% of
``runs/signoff.csv``. Twelve jobs were given to sign-off so that the three
levels fit one session; a job count changes how many checks run at once,
not what any check computes.

An earlier release run, from a clean clone of dff3faa with eight jobs, was
stopped in its ``vsr`` run once the ECO level's synthesis netlist had been
changed (commit d2baf33, run record Functional ECO for the lost pair mark,
section The level's synthesis netlist), since the candidate then changed.
Its ``vsr`` run had passed every check that it had reported; nothing else of
it is recorded.

Own checks
----------

.. code-block:: text

   xcheck core_reset: pass; xcheck registers: pass
   bank-clock reset_sweep: pass; bank-clock registers: pass
   scan-sim build/vsr/eco/vsr_top.v: pass
   clock check: passed       (insertion 333.7 ps, skew 40.5 ps over 15093 clock pins)
   route check: passed       (0 unrouted nets, 0 router violations, flow slack +1.7 / +16.2 ps)
   PASS slvt_share 24.3%, at most 28%            (placement)
   PASS slvt_share 22.8%, at most 28%            (after the closing ECO)
   floorplan check: passed   (start_utilization 62.5%, 16 chains of 961 to 962 flops, chain_ends 0)
   PASS slvt_share 9.1%, at most 28%             (after the Vt recovery)
   PASS rvt_share 74.0%, at least 35%
   eco1 netlist: 66683 cells, 243 added, 35 removed, 35 nets removed, 66891 cells
   xcheck core_reset: pass; xcheck registers: pass                       (patched copy)
   bank-clock: workload, stalls, registers, core_reset, reg_reset, reset_sweep,
               errors, framing, recovery, lost_mark: pass                (patched copy)
   scan-sim build/vsr_eco1/eco/vsr_top.v: pass
   PASS slvt_share 9.2%, at most 28%             (after the functional ECO)
   PASS rvt_share 74.0%, at least 35%
   floorplan check: passed   (utilization 67.0%, 16 chains of 961 to 979 flops, spread 1.9%, chain_ends 0)

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsr_vt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vsr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The check lines of each run, with the build folder's absolute path
shortened to ``build``, are kept in ``runs/excerpts`` (files
``signoff_release11_vsr.txt``, ``signoff_release11_vt_recovery.txt`` and
``signoff_release11_eco1.txt``). The ``vsr`` run took 5,380 s, most of it
in ``routing``, whose strips ran one after another; every other check had
ended after 2,692 s. The ``vsr_eco1`` run took about 89 minutes, 5,339 s of it until ``routing`` ended.

Figures
-------

Every figure below is from this run's ``report.json`` of each level, and
the Vt mix from the flow's own checks in the same build. The two released
levels equal the release run of 1.0 to the last digit shown.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vsr``
     - ``vsr_vt_recovery``
     - ``vsr_eco1``
   * - Verdict with ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (``frozen`` among them)
   * - Setup in ``func``, SS / TT / FF
     - +3.4 / +97.0 / +122.2 ps
     - +3.2 / +97.0 / +122.2 ps
     - +9.7 / +115.5 / +132.6 ps
   * - Worst hold, FF (both modes)
     - +13.9 ps
     - +13.9 ps
     - +13.9 ps
   * - Clock latency / skew of ``clk_core`` (sign-off, SS)
     - 298.5 / 29.0 ps
     - 298.5 / 29.0 ps
     - 298.7 / 40.5 ps
   * - Static drop, worst rail
     - 1.67%
     - 1.66%
     - 1.66%
   * - Power on the workload (TT)
     - 68.7 mW (SRAMs 30.8 mW)
     - 67.9 mW (SRAMs 30.8 mW)
     - 68.0 mW (SRAMs 30.8 mW)
   * - Leakage at TT
     - 1.803 mW
     - 1.684 mW
     - 1.686 mW (goal at most 1.69 mW)
   * - RVT / LVT / SLVT, share of cells
     - 60.4 / 16.8 / 22.8%
     - 74.0 / 16.9 / 9.1%
     - 74.0 / 16.8 / 9.2%
   * - Cells synthesized / logic / placed
     - 66,671 / 66,433 / 88,589
     - 66,671 / 66,433 / 88,589; 19,111 resized, none moved
     - 66,879 / 66,640 / 88,930; 377 added, 36 removed, 0 moved, 129 resized, 738 nets rerouted
   * - Utilization
     - 66.9%
     - 66.9%
     - 67.0%
   * - Coverage; mutants caught
     - 99.8% lines, 99.1% branches; 29 of 30 (18 of 20 control)
     - the same
     - 99.8% lines, 98.9% branches; 29 of 30 (19 of 20 control); survivors 26 and 102, both in released logic
   * - DRC
     - 0 violations in 101 of 504 windows
     - 0 violations in 101 of 504 windows
     - 0 violations in 101 of 504 windows

The ECO level's ``equiv`` proved all 15,427 registers against the level's
synthesis netlist, the released one with the change applied, in 342 s at
the default time-outs; ``rtl`` passed against the patched RTL, and the
bench of the patched copy passed its 16 runs, the lost-mark case among
them. ``synth_cells`` of the ECO level (66,879) is that netlist's count,
within 2% of the record (66,015, the ECO copy's own synthesis), so the
record check passed without a new record.
