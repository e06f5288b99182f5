Closing sign-off run
====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
e00423b, with ``build/`` linked to an empty folder. It rebuilt the flow from
synthesis, ran the project's own checks and the whole sign-off of both
levels, and wrote ``runs/signoff.csv``. A first call in the same checkout
passed ``--release --record``, which sign-off refuses ("CI and releases
compare figures with the record; write it in a run of your own"); that call
built the flow and the Vt recovery and judged nothing, and the second call
reused its stages, whose inputs are those of e00423b.

.. code-block:: text

   floorplan check: passed      (start_utilization 62.5%, chain_ends 0)
   clock check: passed          (insertion 333.7 ps, skew 40.5 ps)
   route check: passed
   PASS slvt_share 22.8%, at most 28%
   SIGNOFF PASS vsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS slvt_share 9.1%, at most 28%
   PASS rvt_share 74.0%, at least 35%
   SIGNOFF PASS vsr_vt_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (7fecf5e)
     - ``vsr`` (e00423b)
     - ``vsr_vt_recovery`` (e00423b)
   * - Verdict
     - FAIL, IR open
     - PASS
     - PASS
   * - Setup in ``func``, SS / TT / FF
     - +3.2 / +98.8 / +113.4 ps
     - +3.4 / +97.0 / +122.2 ps
     - +3.2 / +97.0 / +122.2 ps
   * - Worst hold (FF)
     - +12.6 ps
     - +13.9 ps
     - +13.9 ps
   * - Static drop VDD / VSS
     - 3.29% / 4.19%
     - 1.67% / 1.54%
     - 1.66% / 1.53%
   * - Own grid analysis VDD / VSS
     - 3.22% / 4.13%
     - 1.63% / 1.54%
     -
   * - Power on the workload (TT)
     - 109.5 mW
     - 68.7 mW (SRAMs 30.8)
     - 67.9 mW
   * - Leakage at TT, standard cells / SRAMs
     - 0.254 / 1.547 mW
     - 0.257 / 1.547 mW
     - 0.137 / 1.547 mW
   * - RVT / LVT / SLVT, cells
     - 60.8 / 16.2 / 23.0%
     - 60.4 / 16.8 / 22.8%
     - 74.0 / 16.9 / 9.1%
   * - RVT / LVT / SLVT, area
     -
     - 62.2 / 17.7 / 20.1%
     - 71.4 / 18.0 / 10.6%
   * - Cells synthesized / placed
     - 70,121 / 92,191
     - 66,671 / 88,589
     - 88,589, 19,111 resized, none moved
   * - Clock latency / skew (sign-off, SS)
     - 313 / 41 ps
     - 298.5 / 29.0 ps
     - 298.5 / 29.0 ps

The worst point of the drop stays at ``u_mbank_10`` on VDD (82.63, 130.70)
and moves from ``u_mbank_00`` to ``u_mbank_01`` on VSS (38.73, 130.70). The
own figures are ``make ir-grid`` on the same DEF with sign-off's power table.
The worst functional path is now a port path, ``m_blend_tready`` into
``u_blender.fill[2]`` (+3.4 ps at SS): the 355 ps budget outside leaves the
input buffer and the fill logic 338 ps less the clock offset. No scan link is
among the worst paths. The Vt mix by area and the leakage split were computed
from the run's DEFs (``scripts/vt_mix.tcl -lef``) and its
``power/instances.tsv``.

The mutants check caught 29 of 30 (18 of 20 control) with the three
survivors of the second run (26, 101, 110). DRC ran on 101 of 504 windows.
The CI command ran in a second clean checkout of e00423b with an empty HOME
and ended ``ci: 17 passed, 0 failed`` (36 minutes).

The hand-off views were built from this run's databases in a checkout of
65fd000 (same stage inputs), and ``check-views`` and ``check-views-closed``
passed for LEF, GDS, SDC and netlist. Their Liberty checks and
``check-views-faults`` did not run on this build.
