Release sign-off run
====================

The release run of release 1.0 was ``make signoff SIGNOFF_FLAGS=--release``,
started at 12:38 UTC on 2026-12-23 from a clean clone of commit ddae562 with
``build/`` linked to an empty folder. It rebuilt the flow from synthesis
through the closing ECO, ran the project's own checks, then
``signoff run signoff/vsr.toml -j 4 --release``, the Vt recovery ECO, its Vt
mix and ``signoff run signoff/vsr_vt_recovery.toml -j 4 --release``, and
ended at 15:13 UTC with exit status 0. With ``--release`` sign-off applies
its release bars: nothing may stand open, and the record check holds each
main figure within 2% of ``runs/signoff.csv`` (a slack within 2% of the
period), which the closing run wrote from e00423b. Since e00423b only
documents and records have changed, so every stage's inputs are those of the
closing run.

Both levels were run with ``--release`` inside ``make signoff`` rather than
in a second, separate pair of runs after a plain ``make signoff``: the plain
pair would have repeated the closing run of the same stage inputs, and each
whole run takes 75 to 80 minutes.

.. code-block:: text

   floorplan check: passed      (start_utilization 62.5%, 16 chains of 961 to 962 flops, chain_ends 0)
   clock check: passed          (insertion 333.7 ps, skew 40.5 ps over 15093 clock pins)
   route check: passed          (0 unrouted nets, 0 router violations, flow slack +1.7 / +16.2 ps)
   xcheck core_reset: pass; xcheck registers: pass
   bank-clock reset_sweep: pass; bank-clock registers: pass
   scan-sim build/vsr/eco/vsr_top.v: pass
   PASS slvt_share 24.3%, at most 28%            (placement)
   PASS slvt_share 22.8%, at most 28%            (after the closing ECO)
   SIGNOFF PASS vsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS slvt_share 9.1%, at most 28%             (after the Vt recovery)
   PASS rvt_share 74.0%, at least 35%
   SIGNOFF PASS vsr_vt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The check lines of both sign-off runs, with the build folder's absolute path
shortened to ``build``, are kept in ``runs/excerpts`` (files
``signoff_release_vsr.txt`` and ``signoff_release_vt_recovery.txt``), and
the worst functional path at SS in ``signoff_release_setup_func_SS.rpt``. The
whole ``make signoff`` took 154 minutes, by the files' times: the flow and
the own checks 7, the ``vsr`` run 67, the Vt recovery and its Vt mix 16, and
the ``vsr_vt_recovery`` run 64.

Figures
-------

Every figure below is from this run's ``report.json`` of each level, its
``power/instances.tsv``, and the flow's own checks in the same build. They
equal the closing run's to the last digit shown; the record check of both
levels passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vsr``
     - ``vsr_vt_recovery``
   * - Verdict with ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` among them)
   * - Setup in ``func``, SS / TT / FF
     - +3.4 / +97.0 / +122.2 ps
     - +3.2 / +97.0 / +122.2 ps
   * - Setup in ``shift``, SS
     - +2,916.0 ps
     - +2,916.0 ps
   * - Worst hold, FF (both modes)
     - +13.9 ps
     - +13.9 ps
   * - Clock latency / skew of ``clk_core`` (sign-off, SS)
     - 298.5 / 29.0 ps
     - 298.5 / 29.0 ps
   * - Static drop VDD / VSS
     - 1.67% / 1.54%
     - 1.66% / 1.53%
   * - Power on the workload (TT)
     - 68.7 mW (SRAMs 30.8 mW)
     - 67.9 mW (SRAMs 30.8 mW)
   * - Leakage at TT: standard cells / SRAMs / total
     - 0.257 / 1.547 / 1.803 mW
     - 0.137 / 1.547 / 1.684 mW
   * - RVT / LVT / SLVT, share of cells
     - 60.4 / 16.8 / 22.8%
     - 74.0 / 16.9 / 9.1%
   * - RVT / LVT / SLVT, share of cell area
     - 62.2 / 17.7 / 20.1%
     - 71.4 / 18.0 / 10.6%
   * - Cells synthesized / placed; utilization
     - 66,671 / 88,589; 66.9%
     - 88,589; 19,111 resized, none moved
   * - Die
     - 270.054 x 174.96 um (47,249 um²)
     - the same
   * - Coverage; mutants caught
     - 99.8% lines, 99.1% branches; 29 of 30 (18 of 20 control)
     - the same bench and mutants: 99.8%, 99.1%; 29 of 30 (18 of 20)
   * - DRC
     - 0 violations in 101 of 504 windows
     - 0 violations in 101 of 504 windows

The Vt mix by cell area is ``scripts/vt_mix.tcl -lef`` on the run's DEFs.
The leakage split adds up ``power/instances.tsv`` of each level by master:
the twelve ``fakeram_256x128`` against all other cells. In the closed
design SLVT cells give 0.231 mW of the standard cells' 0.257 mW.

The worst functional path at SS is the port path from ``m_blend_tready``
into ``u_blender.fill[2]`` (+3.4 ps); the five paths above it in the report
are ``set_max_delay`` paths between the clocks with 460 ps or more to spare.
The mutants check caught 29 of 30 (18 of 20 control); the survivors are 26,
101 and 110, as in the closing run.

Hand-off views
--------------

After the run, ``make views`` and ``make views-closed`` wrote the views from
this build's databases, and ``make check-views``, ``make
check-views-closed`` and ``make check-views-faults`` ran on them in the same
checkout (run record Hand-off views, section Results on the release build).

Continuous integration
----------------------

``.ci/run`` ran in a second clean clone of ddae562 with an empty HOME,
beside the view checks above, and ended ``ci: 17 passed, 0 failed`` after
41 minutes.
