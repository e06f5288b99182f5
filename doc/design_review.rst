LUZERN-VSR design review
========================

Before design work began, the plan was reviewed by reviewers who had no part
in writing it and were given only the requirements and the plan, and each
finding below is a fault that they showed by working a concrete case through
it. The plan was corrected for all nine findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The platform model of the SRAM ORs a write into the old word. A voxel
       written as 0x0F in one pair and 0xF0 in the next reads 0xFF, and in
       four-state simulation an unknown word ORed with new data stays
       unknown.
     - high
     - The project simulates its own macro model, which overwrites the word,
       and the sign-off configuration names it.
     - ``test=workload`` with back-to-back pairs of different data, and the
       gate-level runs of the sign-off's gatesim check
   * - 2
     - The cell estimate was too low. Two 82 x 41-bit cross-product
       multipliers, with Sm and Smm accumulated in all 108 cells, give about
       110,000 cells, which is 72% utilization on the planned outline and at
       the sign-off size limit of the machine.
     - high
     - One multiplier forms both products of a comparison on successive
       cycles, and Sm and Smm are accumulated once for each window column.
       The turnaround budget is 125 of 160 cycles and the estimate 87,000
       cells.
     - The first synthesis count in ``runs/``, the turnaround assertion in
       every bench run, and the ``pair_cycles`` goal of ``test=workload``
   * - 3
     - The macro row of 12 x 16.72 um with six 10 um channels is 260.6 um
       wide, wider than the planned core of 260 um.
     - medium
     - The macro row sets the core width, at least 263 um, and the area sets
       the height.
     - The floorplan check script in CI (macros inside the core, channel
       width)
   * - 4
     - A synchronous reset does not reach a register behind a closed clock
       gate. From a random start a gated valid register keeps its value, so
       ``m_blend_tvalid`` can be 1 with no pair running, or unknown in
       four-state simulation.
     - high
     - Each domain's synchronized reset is ORed into the enable of every
       clock gate in that domain.
     - Gate-level runs of the sign-off's gatesim from random and all-ones
       starts, and the four-state reset simulation
   * - 5
     - A settings write that meets a core reset is lost or hangs, because the
       handshake is cleared. Either ``reg_ack`` never comes, or the core copy
       keeps its reset value and a later pair uses the wrong ramp. A reset of
       one domain alone also leaves the core copies unequal to the register
       file.
     - high
     - When either domain leaves reset the register file sends every
       core-side setting again, and no descriptor is accepted until the
       refresh is complete. A write during a core reset is acknowledged at
       once and carried by the refresh.
     - ``test=resets``: each reset alone in mid-write and mid-pair, both
       together, at the minimum length, and an access in the first cycle
       after each reset
   * - 6
     - Framing by beat count never recovers. With one beat missing every
       later pair is one beat off, or the block waits for a beat that the
       source holds back for the next descriptor.
     - medium
     - ``s_vol_tlast`` closes each slab. A short slab ends the pair as a
       framing error without search or blend, and a long slab is discarded
       up to its ``s_vol_tlast``.
     - ``test=errors``: short and long slabs, each followed by a good pair
   * - 7
     - With ``scan_en`` held at 1 in ``shift`` the test enable of the clock
       gates is constant, the timer passes no clock edge through them, and
       the flow never repairs hold on gated shift paths.
     - medium
     - ``shift`` holds only ``scan_mode`` by case analysis and times
       ``scan_en`` as an input. The flow's constraints leave ``scan_en``
       free.
     - Sign-off timing in ``shift``, and the scan shift simulation through
       every chain
   * - 8
     - At two lanes a lane sums 4,480 voxels, so the four-lane widths of 28
       and 20 bits overflow on bright slabs and rank flat slabs as
       correlated.
     - low
     - Each accumulator width is derived from ``LANES``.
     - ``test=errors`` with the all-255 case ``bright``, and an elaboration
       at ``LANES`` = 2
   * - 9
     - The turnaround bound of 160 cycles alone does not hold the pair to
       24,512 cycles, because the fill and the start of the blend come out of
       the same share. At 159 cycles a turnaround the pair takes about 24,526
       cycles.
     - low
     - The pair's cycle count has its own bound as a sign-off goal, beside
       the turnaround assertion.
     - The ``pair_cycles`` and ``pair_iterations`` goals of ``test=workload``

Later changes to the architecture are reviewed in the same way, and their
findings are added to this table.
