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
     - ``s_vol_tlast`` closes each slab, and a short or long slab ends the
       pair as a framing error without search or blend. The second review
       (R1) added a mark on each pair's first beat.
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
   * - 10
     - Every bank's clock runs in every cycle, and the macro's Liberty view
       charges 1.345 pJ on each clock edge whether ``ce_in`` is high or not,
       3.8 mW a bank at 1.40 GHz. With the 2 mW of the IR assumption on top,
       each bank draws 5.9 mW, and the static drop reads 3.29% on VDD and
       4.19% on VSS against 3% (second sign-off run). The specification asks
       for clock gating throughout.
     - high
     - A change after the freeze. Each ``vsr_sram`` gates its macro's clock
       with a ``vsr_clock_gate`` on the macro enable (``we | re``), with
       ``scan_en`` as test enable. The read register and its valid flag stay
       on the free clock. The read of the change found items 11 and 12.
     - The bank clock run (``make bank-clock``): every clock edge at each of
       the twelve macro pins comes with ``ce_in`` high, and each bank has
       both access edges and idle cycles. Seen to fail with the gate
       bypassed in a scratch copy of the RTL. Equivalence of the routed
       netlist with the RTL. The static drop of sign-off (run record Bank
       clock gating and feed pattern)
   * - 11
     - The clock script disconnects each macro's clock pin before the tree
       is built and hangs both banks of a channel on one buffer fed from an
       ungated tree net. With a gate in each wrapper, the gate would drive
       nothing, every bank would keep the free clock, and the routed netlist
       would differ from the RTL at all twelve macro clock pins.
     - high
     - The clock script takes each bank's gate off the clock instead, moves
       it beside the bank's clock pin, sizes it to ``ICGx4``, and hangs both
       gates of a channel on the buffer, which is tapped where the banks
       come nearest the mean register arrival.
     - Equivalence of the routed netlist with the RTL in CI, and the clock
       check over the macro pins
   * - 12
     - ``re`` is not registered. It comes through the gather's issue logic
       and fans out to nine banks, and its setup is now checked at the
       gate's clock pin, which lies ahead of the macro's pin by the gate's
       delay. Before the change the worst ``ce_in`` had 128 ps at SS.
     - medium
     - None in the RTL. The gate is sized so that it adds little delay, and
       the enable is timed like any other path at every corner.
     - Sign-off setup in ``func`` at SS

Later changes to the architecture are reviewed in the same way, and their
findings are added to this table.


Second review
-------------

A second review worked further cases through the plan and the requirements.
Each case below held for the plan. Each has a directed test or timing check
that was run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Nothing in the stream marks where a pair starts. Pair 1's fixed slab
       loses its ``s_vol_tlast``, so the loader discards beats up to the next
       ``s_vol_tlast``, which closes pair 2's moving slab. Pair 2 then takes
       its own fixed slab as its moving slab and pair 3's moving slab as its
       fixed slab, and so on for every later pair. A core reset after 300
       fixed beats has the same effect, because the remaining 468 beats are
       taken as the next moving slab.
     - high
     - ``s_vol_tuser`` marks each pair's first beat. Any framing error,
       including a marked beat inside a pair, ends the pair at once. Between
       pairs the loader takes and discards unmarked beats and holds a marked
       one back until a descriptor is accepted. A lost mark still puts later
       descriptors out of step, as the specification states (section Errors
       and special data).
     - ``test=framing``: a fixed slab of 768 beats without ``s_vol_tlast``
       and a moving slab of 2,304 without it, each followed by good pairs
       sent back to back and, again, held back until the record; marked
       beats inside a moving and a fixed slab; unmarked beats between pairs.
       ``test=recovery``: a core reset after 300 fixed beats with the source
       carrying on, then two good pairs. The framing tests of the reference
       model
   * - R2
     - The port budgets do not say whether they count from the clock pin. If
       they do, blended data must leave by 714 − 21 − 355 = 338 ps after the
       edge at the pin, which a tree built to its own targets of 380 ps
       insertion and 60 ps skew cannot meet, however fast the logic.
     - medium
     - None in the design. The budgets count from the mean arrival of the
       port's clock at the block's registers, as sign-off times them, and
       sign-off holds the registers on port paths within 5% of the period of
       that mean. The interface (section Ports) states that the chip's clock
       tree must reach the neighbouring registers at that arrival.
     - Sign-off timing and port skew in ``func`` in the first sign-off run:
       the east outputs met at every corner, with the port registers within
       22.5 ps of the mean at SS. ``scripts/pin_reference.tcl`` on the same
       run: counted from the pin, ``m_res_last`` misses by 224 ps at SS.
   * - R3
     - A reset of one domain alone leaves the status registers undefined. If
       the core sends status only when it changes, software reads 0 pairs
       after a register reset and 58 after the next pair, and a record taken
       during the reset never reaches the registers.
     - medium
     - None in the design. The core sends its status word again as soon as
       the previous one has arrived, so the register file follows it within
       one handshake after either reset. Either reset clears the pair count,
       the last record and the error counters on both sides, so ``PAIRS``
       counts since the later reset. The interface gives the reads during and
       after each reset, and a record taken while the register domain is in
       reset is not counted.
     - ``test=recovery``: a register reset alone after a framing error, a
       seam error and a good pair (all registers read their reset values,
       then ``PAIRS`` = 1 with that pair in ``LAST``), a record taken inside
       a register reset (not counted), and a core reset alone (``PAIRS`` 0,
       then 1)
   * - R4
     - The origin and rounding of the weight ramp are open. With a ramp on x
       of start 0 and step 74/16, the first blended voxel (x = 4) has w = 0
       if the ramp starts there, or 18.5 if it starts at the slab's x = 0,
       which may round either way. f = 200 and m = 100 then blend to 100 or
       107.
     - low
     - None in the design. The specification (section Blend) counts the ramp
       from the slab's coordinate 0 and rounds w down after the clamp, so
       the case gives w = 18 and 107.
     - ``test=framing``: fixed slab 200, moving slab 100 and that ramp give
       107 at x = 4, 200 from x = 56 where the clamp binds, and ten more
       voxels typed from the formula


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
     - Fixed with R1. A long slab now ends the pair at its last counted beat,
       and the fixed slab that follows carries no mark, so it is discarded
       while the record is sent.
     - See R1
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


Review of the lost-mark change
------------------------------

The rule of release 1.1 for a pair whose mark was lost (specification,
section Errors and special data, Lost mark) changes the function, so it was
reviewed in the same way before its layout ECO. The rule, its cases and the
RTL change were worked through step by step, each case as a simulation of
the changed RTL. Every case of the specification's list held. The findings
below concern the limits that the rule states and the documents of release
1.0.

After the review the loader was restructured for timing. A descriptor is now
retired in the cycle in which its load starts or in which its lost pair's
last beat is taken, one cycle earlier than in the reviewed RTL, so the
loader never waits while a lost pair is pending and ``s_vol_tready`` keeps
its release 1.0 rule. The records and their order are unchanged. The bench
was brought to the new timing and passes on it, and fails on the reviewed
RTL at the first retired record.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - A lost pair is taken in full before its descriptor is accepted, for
       example while the core is still busy, and a core reset follows. The
       reset clears the pending count but drops no descriptor, since none
       was accepted. After the reset the descriptor takes the next marked
       pair, and every later descriptor is out of step.
     - medium
     - None in the RTL. A core reset clears every control register of the
       core, the count included. The specification lists the case among
       those that cannot be recovered.
     - ``test=lost_mark``: a core reset in the first cycle after a lost pair
       ends, with no descriptor waiting, then a good pair whose record is
       checked
   * - L2
     - The pair before a lost pair ends its fixed slab without
       ``s_vol_tlast``, or unmarked beats without ``s_vol_tlast`` come
       between the pairs. The lost pair's moving slab then joins the
       earlier beats in one segment of more than 2,304 beats, and the pair
       is not recognized.
     - low
     - None. A segment that starts anywhere but after a slab end, a mark or
       a reset cannot be told from the rest of an earlier pair. Listed among
       the cases that cannot be recovered.
     - ``test=lost_mark``: a lost mark after a fixed slab without
       ``s_vol_tlast``, whose expected records show the descriptor taking
       the next marked pair
   * - L3
     - Release 1.0's documents and bench no longer hold for the changed
       RTL as first written. ``s_vol_tready`` was 0 for a marked beat while
       a lost pair was pending, the record has flag bit 6, ``STATUS`` bit
       11, the status word 84 bits and ``ID`` version 0x02, and the latency
       of a retired descriptor's record was not given. The released bench fails on the
       changed RTL, only at its read of ``ID``.
     - low
     - The specification and the interface describe release 1.1 and say
       where release 1.0 differs. The bench of the ECO level expects version
       0x02, the sticky bit and its clear field, and checks the record of a
       retired descriptor to the cycle.
     - ``test=registers`` and ``test=lost_mark`` of the ECO level's bench;
       the released bench still passes on the released RTL
   * - L4
     - Sixteen lost pairs arrive while no descriptor can be accepted. The
       count holds at 15, the sixteenth descriptor takes the next marked
       pair, and no register shows it.
     - low
     - None. Fifteen pending pairs take more than 46,000 cycles of lost
       data with no descriptor, which is longer than a whole pair with
       eight iterations. Listed among the cases that cannot be recovered.
     - ``test=lost_mark``: sixteen lost pairs with ``CTRL.enable`` at 0,
       then fifteen retired descriptors and two good pairs in step
   * - L5
     - The pending count is kept through a reset of the register domain and
       while ``CTRL.enable`` is 0, so lost pairs that pass while the block is
       disabled retire the next descriptors once it is enabled.
     - low
     - None. Pairs keep their order whether or not descriptors can be
       accepted, so the next descriptors are the ones that those pairs
       belong to.
     - ``test=lost_mark``, the sixteen-pair case
   * - L6
     - A core reset leaves exactly 2,304 unmarked beats ahead of a slab end,
       for example inside the rest of a long slab, and an unmarked segment
       of 768 beats follows. The two are taken for a lost pair, and a
       descriptor that would have met its own pair is retired.
     - low
     - None. Listed in the specification. The case was worked through the
       rule but not simulated.
     - Not covered by a test
