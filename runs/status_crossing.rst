Status crossing: sticky bits at a core reset, and their order against busy
==========================================================================

Two faults of the status crossing broke the interface's rules for the
register-side copies of core events (interface, sections Registers, Resets,
and Ordering and conflicts). Both lay in logic that every level of release
1.1 shares, so they were mended in the RTL, and the layout of both levels was
made anew from it. That RTL also holds the lost-mark logic, which release 1.1
had added as the functional ECO ``vsr_eco1``.

Causes
------

A record taken shortly before a core reset could lose its sticky bit. The
core cleared its two-bit error counters on its own reset, and ``vsr_regs``
took the first status word after a reset of either domain as a new
baseline, because ``clear`` (register reset or ``core_in_reset``) cleared
``primed`` and ``error_counts_seen``. A count that had not crossed when the
reset acted was therefore dropped. A fourth word transferred at the edge at
which the reset acts was never counted at all, because ``vsr_result``
registers ``rec_taken`` and clears it with that reset.

``STATUS`` also showed busy fallen, ``PAIRS`` counted and ``LAST`` loaded one
``clk_reg`` cycle before the sticky bit of the same record. The copies came
from ``status_data`` as soon as the word loaded, but the sticky set was
formed from ``status_fresh``, the load registered once more.

Mend
----

The sequencer catches a record's flags at the edge that takes its fourth
word (``rec_handover``, which a core reset acting at that edge does not
stop) and counts them one edge later, together with the pair count, so one
status word carries every copy of the record. The counters are cleared only
by a register reset, which reaches them through a second ``vsr_sync`` of
``rst_reg`` without a reset of its own (``u_reg_reset_count``). The register
side keeps its baseline through a core reset, and ``STATUS`` shows
``sticky | sticky_set``, so the bits that a word sets change on the edge that
loads it. Commit b163e34.

Tests
-----

Two bench sequences were written from the interface, each run by the
simulator at 1.40 GHz with four threads. The sticky sweep takes the fourth
word of an error record at every ``clk_core`` edge from 25 edges before
``rst_core_n`` falls to the edge at which the reset acts (offsets 25 to −4),
once with a short-slab and once with a lost-mark record, and reads
``STATUS`` 20 ``clk_reg`` cycles after the refresh. The order sequence reads
``STATUS`` back to back (``reg_req`` held at 1, 300 reads) across the taking
of a short-slab record in 40 rounds of shifted phase. Sign-off's bench takes
at most 12 runs, so the sweep runs in ``test=core_reset`` and the order
sequence in ``test=registers``; both also run alone by name.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - RTL before the mend (commit 684efc6)
     - RTL after the mend (commit b163e34)
   * - ``test=sticky_core_reset``
     - BENCH FAIL: 32 of 60 steps lose the bit (short slab at offsets 18 to
       16 and 7 to −4, lost mark at 12 to −4)
     - BENCH PASS, 60 steps; the bit is read at most 8.8 ``clk_reg`` cycles
       after ``rst_core_n`` rises
   * - ``test=status_order``
     - BENCH FAIL in 10 of 40 rounds (busy fallen, bit 9 clear)
     - BENCH PASS, no mixed read (busy seen in 21 rounds)
   * - ``test=core_reset`` with the sweep
     - BENCH FAIL, 286 errors
     - BENCH PASS, also with the bank clock check bound
   * - ``test=registers`` with the order sequence
     - BENCH FAIL, 9 errors
     - BENCH PASS, also with the bank clock check bound

The first failure on the old RTL reads::

   offset 18, short slab: STATUS reads 00000002 20 cycles after ready, expected 00000202
   round 0, read 11: STATUS reads 00000002, busy has fallen while bit 9 is still clear

The bench's register model had given the sticky bits the settle time of
``PAIRS`` and ``LAST``, which a core reset ends. It now gives them 16
``clk_reg`` cycles after the record, or 16 after ``rst_core_n`` rises where
a core reset cuts the record off, as the interface states.

Sign-off's bench, coverage and mutants on the mended RTL (run ``mend_bench``,
``make bench``): 12 runs pass; lines 99.81% and branches 98.93%; 29 of 30
mutants caught, 19 of 20 in control logic, with survivors 26 and 102, both
in ``u_gather`` and both known from release 1.1.

Layout
------

The layout was made anew from the mended RTL with the flow as it stood,
eight threads at every stage (``make vt-recovery``, 5 minutes from synthesis
to the closing ECO and about 20 minutes for the recovery). Synthesis gave
67,150 cells, 15,421 of them registers (release 1.1: 66,683). Figures below
are the flow's own, on its extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Closed design (``make eco``)
     - Vt recovery
   * - Setup, ``func`` at SS
     - +9.3 ps
     - +7.4 ps at a margin of 10 ps, +9.2 ps at 20 ps
   * - Hold, worst scene
     - +15.2 ps
     - +16.5 ps, +15.8 ps at 20 ps
   * - Unrouted nets, router violations
     - 0, 0
     - 0, 0 (the closed design's wires)
   * - Insertion delay, skew of ``clk_core`` at SS
     - 337.4 ps, 41.4 ps
     - 337.4 ps, 41.4 ps
   * - Chains
     - 16, of 963 to 964 flops, every chain shifts
     - the same
   * - RVT / LVT / SLVT of cells
     - 59.9 / 18.3 / 21.8%
     - 74.9 / 17.3 / 7.8% at 10 ps, 73.7 / 16.9 / 9.4% at 20 ps
   * - Leakage at TT (flow)
     - 1.773 mW
     - 1.669 mW at 10 ps, 1.681 mW at 20 ps

The own route, clock, chain, Vt mix and scan shift checks passed at both
levels. ``check_route.py`` now takes the level whose pending keys apply, and
it failed on a report with a negative hold slack and on one with unrouted
nets.

Sign-off against the flow
-------------------------

Runs of sign-off with ``--only size,placement,parasitics,slack,power,
constrained,exceptions --record`` renewed the record of each level. At the
closed design (run ``rec_vsr``) every slack item passed, with setup +12.3 ps
and hold +14.8 ps. At the first recovery, with a setup margin of 10 ps (run
``rec_vt``), one item failed::

   fail setup/func/SS: -0.001438 ns (at least 0), s_vol_tlast to u_loader.segment_beats[4]$_DFFE_PP_/D; 2 of 32619 endpoints miss, by 0.002418 ns in all

The flow read the same path at +12.5 ps. Its data path from the port took
353.5 ps against sign-off's 367.6 ps, most of it on the port's input buffer
(60.2 ps at 10.7 fF against 66.5 ps at 12.9 fF) and the next gates, and its
budget reference arrived 2.9 ps earlier. The recovery had taken the input
buffer and the last gate to RVT while the flow still read 10 ps. The
recovery's margin is now 20 ps, which covers the 13.9 ps between the two
readings; the run of ``rec_vt`` stopped there and recorded nothing.

A run of the closed design's crossings, structure, clocks, electrical,
sdc, corners, macros and grid checks (run ``pre_vsr``) passed all but
``structure``, which failed on the configuration::

   fail listed: 1 [[allow]] names that match no finding: unread_input reg_wdata[11]

Bit 11 of a ``STATUS`` write clears the lost-mark bit, so it is read now.
Both configurations list bits 15 to 12 alone, and ``structure`` passed
(commit 87ad72b). Equivalence, the gate-level runs, routing, DRC, LVS and
the drop were left to the release run.
