LUZERN-VSR design review
========================

Before design work began, the plan was reviewed independently, from the
requirements and the plan alone. Each finding below is a fault shown by
working a concrete case through the plan, and the plan was corrected for all
nine.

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
     - ``test=workload``, eight back-to-back pairs of different data. The
       gate-level runs of the first sign-off run, on the synthesized and the
       routed netlist from random and all-ones starts, pass.
   * - 2
     - The cell estimate was too low. Two 82 x 41-bit cross-product
       multipliers, with Sm and Smm accumulated in all 108 cells, give about
       110,000 cells, which is 72% utilization on the planned outline and at
       the sign-off size limit of the machine.
     - high
     - One multiplier forms both products of a comparison on successive
       cycles, and Sm and Smm are accumulated once for each window column.
       The estimate became 87,000 cells at four lanes.
     - The run record First synthesis count (69,990 cells at two lanes,
       96,946 at four), the turnaround assertion in every bench run, and the
       ``pair_cycles`` goal of ``test=workload``
   * - 3
     - The macro row of 12 x 16.72 um with six 10 um channels is 260.6 um
       wide, wider than the planned core of 260 um.
     - medium
     - The macro row sets the core width, at least 262.64 um, and the area
       sets the height.
     - ``scripts/check_floorplan.tcl`` in CI (macros inside the core, six
       channels of 10.14 um)
   * - 4
     - A synchronous reset does not reach a register behind a closed clock
       gate. From a random start a gated valid register keeps its value, so
       ``m_blend_tvalid`` can be 1 with no pair running, or unknown in
       four-state simulation.
     - high
     - Each domain's synchronized reset is ORed into the enable of every
       clock gate in that domain.
     - ``test=core_reset``, ``test=reg_reset`` and ``test=reset_sweep``,
       which check that the control outputs hold their reset values during
       each reset and are never unknown once it has acted. The four-state
       reset run (``make xcheck``) in CI, and the gate-level runs of the
       first sign-off run.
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
     - ``test=core_reset`` and ``test=reg_reset`` (each reset alone in
       mid-write and mid-pair, both together, an access in the first cycle
       after each reset), and ``test=reset_sweep`` (a ``CTRL`` write against
       each reset and both together, swept cycle by cycle over the write)
   * - 6
     - Framing by beat count never recovers. With one beat missing every
       later pair is one beat off, or the block waits for a beat that the
       source holds back for the next descriptor.
     - medium
     - ``s_vol_tlast`` closes each slab. A short slab ends the pair as a
       framing error without search or blend, and a long slab is discarded
       up to its ``s_vol_tlast``.
     - ``test=errors`` (short and long slabs, each followed by a good pair)
       and ``test=stalls`` with seeds 1 to 3 (a short moving slab among
       stalled pairs)
   * - 7
     - With ``scan_en`` held at 1 in ``shift`` the test enable of the clock
       gates is constant, the timer passes no clock edge through them, and
       the flow never repairs hold on gated shift paths.
     - medium
     - ``shift`` holds only ``scan_mode`` by case analysis and times
       ``scan_en`` as an input. The flow's constraints leave ``scan_en``
       free.
     - Sign-off timing in ``shift`` in the first sign-off run, which misses
       hold on three scan links into the register domain (listed as
       pending), and the scan shift run through all 16 chains (``make
       scan-sim``) in CI
   * - 8
     - At two lanes a lane sums 4,480 voxels, so the four-lane widths of 28
       and 20 bits overflow on bright slabs and rank flat slabs as
       correlated.
     - low
     - Each accumulator width is derived from ``LANES``.
     - ``test=errors`` and ``test=stalls`` with seed 2, with the all-255 case
       ``bright``. Every bench run is at ``LANES`` = 2.
   * - 9
     - The turnaround bound of 160 cycles alone does not hold the pair to
       24,512 cycles, because the fill and the start of the blend come out of
       the same share. At 159 cycles a turnaround the pair takes about 24,526
       cycles.
     - low
     - The pair's cycle count has its own bound as a sign-off goal, beside
       the turnaround assertion.
     - The ``pair_cycles`` and ``pair_iterations`` goals of
       ``test=workload`` (44,013 of 44,672 cycles at two lanes, eight
       iterations)

Later changes to the architecture are reviewed in the same way, and their
findings are added to this table.


Findings of the project
-----------------------

These hazards were found while the RTL, the testbench and the flow were
written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A moving slab of exactly 2,304 beats loses its ``s_vol_tlast``. The
       loader counts it as long and discards the 768 fixed beats as its tail,
       up to their ``s_vol_tlast``, and then waits for a fixed slab. If the
       source holds further beats back until the next descriptor, the block
       waits forever, because no descriptor is accepted before the pair ends.
     - medium
     - None. Framing by ``s_vol_tlast`` cannot tell a lost ``s_vol_tlast``
       from a long slab, and the block has no timeout. The specification
       states the case (section Errors and special data).
     - ``test=errors``, long-slab cases with a source that keeps sending
   * - P2
     - The cell estimate counts 3,000 hold buffers at the macro inputs. About
       five buffers on each of the 138 inputs of twelve macros are about
       8,300 cells.
     - low
     - None in the RTL. The outline is derived from the synthesized count,
       which holds no hold buffers, and a soft blockage keeps each channel
       at 40% density to leave them room.
     - The routed run ``route_f``: 91,471 cells and 67.8% utilization after
       hold repair, with no overflow
   * - P3
     - Written as logic, the test clock mux was mapped by synthesis to an
       ``OA222`` cell with a redundant term in both clocks. Through that term
       ``clk_core`` reached the register domain with ``scan_mode`` held at 0
       in ``func``, so the register domain would be timed on both clocks.
     - medium
     - ``vsr_clock_mux`` instantiates ``INVx1_ASAP7_75t_R`` and
       ``AO22x2_ASAP7_75t_R``. Synthesis carries no case analysis through
       the mux, so its constraints define ``clk_reg`` at the mux output too.
     - The netlist of the first synthesis count, which keeps both cells.
       The first sign-off run: setup and hold in ``func`` met at every
       corner, and the crossing check passes 8 of 8.
   * - P4
     - The read indices of the candidate pools in ``u_search`` are 5-bit
       registers without reset. Until the first comparison after a reset
       they can hold 27 to 31, and the pool reads then give four unknown
       values in four-state simulation. The equivalence check found them.
     - low
     - None in the RTL. An out-of-range value is loaded only in reset and is
       replaced before use, because the operand and result registers load
       only while a comparison is issued or the tournament finishes, when
       the index is at most 26. The equivalence check takes the unknown
       values of the RTL as free.
     - The equivalence check of the two-lane synthesized netlist, run in CI
       after the flow
