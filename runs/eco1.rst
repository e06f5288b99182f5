Functional ECO for the lost pair mark
=====================================

Release 1.1 adds the lost-mark rule (specification, section Errors and
special data, Lost mark) to the recovered database of release 1.0 as a
functional ECO, the level ``vsr_eco1``. ``make eco1`` applies the patches in
``eco/`` to a copy of the tree, synthesizes that copy, plans the change with
``scripts/eco_cones.py`` and applies it to a copy of
``build/vsr_vt/vsr_top.odb`` with ``flow/eco1.tcl``, at eight threads. Each
run of the layout step took 5 to 9 minutes.

Method
------

The cone plan compares the resynthesized netlist with the recovered one.
Registers, ports and macro pins match by name. Each net gets a signature,
its value over 16,384 random assignments of those leaves, and a register,
clock gate, macro pin or output port whose input signature differs takes
the cone of the new netlist. A gate of that cone is copied unless a net of
the old cones of the changed inputs, off the paths to output ports and not
behind a buffer that layout added, has the same signature and a SAT miter
over the shared leaves proves it equal. Gates of the old cones that drive
nothing afterwards are removed. Register cones take the stream inputs
behind the hold buffers that the recovered design already has there, as its
own registers do. Before the edits are written, every rewired register
input and port of the edited design is proved equal to the resynthesized
netlist by a solver of its own, and the plan stops if one is not.

The layout step places each new cell at the mean of its placed neighbours,
legalizes them into the gaps with every start cell locked, hangs each new
flop on the leaf clock net of the nearest flop of its unit that the same
root or clock gate drives, and inserts it into the nearest chain of its
clock domain just ahead of a flop of that domain. Repair may size the new
cells and buffer nets that reach a new cell, while every start cell and
every net between start cells is held. Only nets whose pins changed are
routed again. One more repair round follows on the extracted wires where
slack is still negative. After each repair, the logic cells of the start
design on every path under the 8 ps margin take the SLVT flavour in place,
registers and clock cells aside, and at the end the new cells are taken to
slower flavours where every pin keeps 10 ps of setup slack.

Attempts
--------

The method was tried on a scratch copy of the closing ECO's database, which
differs from the recovered one only in cell flavours. Slack is the flow's
own, on its extraction, at SS in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Attempt
     - Setup
     - Cause and next step
   * - Cones as first synthesized, nets reused from anywhere
     - −445.9 ps
     - The cones behind ``s_vol_tuser`` ran 13 gates deep, with 1x cells,
       and took an inverted ``s_vol_tuser`` from behind a hold buffer far
       away. Reuse was limited to the old cones, and repair of the new
       cells was added.
   * - Repair, reuse from the old cones only
     - −102 to −225 ps
     - Synthesis sees ideal clocks and 250 ps of input budget, so it built
       the new cones for area. Its constraints were tightened on the stream
       handshake by 150 ps (``eco/vsr_eco1_synth.sdc``), with little gain,
       because 45 register inputs behind the handshake had changed.
   * - RTL: no waiting descriptor while a lost pair is pending
     - −126.1 ps
     - The handshake and the write counters kept their release cones, and
       17 register inputs changed. The retire still lay deep in the state
       machine's cone.
   * - RTL: retire as the last step, stream ports as late selects
     - −36.9 ps
     - Every term that the stream ports decide is formed from registers for
       both values of the port and selected last. SLVT was still barred in
       the repair.
   * - SLVT allowed in the repair of the new cells
     - +1.8 ps
     - Closed on the scratch copy.

On the recovered database the same step ended at −0.6 ps after routing, on
the path from ``s_vol_tlast`` to ``u_loader.z_quotient[1]``, a register whose
cone is unchanged: its input net now also loads new cells. A repair round on
the extracted wires buffered those loads and closed at +0.4 ps.

The first sign-off run of that database failed two items, and no other
check had failed when it was stopped to rebuild the layout:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_wdata[11]
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.000235 ns (at least 0), s_vol_tlast to u_loader.z_quotient[1]$_DFFE_PP_/D

``reg_wdata[11]``, which release 1.0 leaves unread, now clears ``STATUS`` bit
11, and the plan had hung the new logic on the bare port. Such a port now
gets an input buffer of its own. Sign-off read the ``z_quotient`` path 0.6 ps
worse than the flow, so the repair now aims 8 ps past zero and the round on
the extracted wires runs wherever slack is under that margin. A buffer of
their own for the new loads of each stream input was tried as well and
ended at −9.4 ps, because the new paths then passed one more gate. With the
margin alone the flow reads +1.6 ps, the start design's own worst path
(``m_blend_tready`` to ``u_blender.fill[2]``), and every new path is above it.

Sign-off run
------------

The run ``eco1_signoff`` was ``signoff run signoff/vsr_eco1.toml -j 4
--record`` on the build of commit b060b03, started at 01:21 UTC on
2026-12-24 beside a CI run. Its check lines, with the build folder's
absolute path shortened, are kept in ``runs/excerpts/eco1_signoff.txt``. It
failed two checks on one register:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 4746 s
           fail registers: 1 of 15483 registers' next states differ from the RTL: u_loader.state[0]
   FAIL  equiv        5 of 6 items passed, 6150 s
           fail registers: 1 of 15427 registers' next states differ from the synthesised netlist: u_loader.state[0]

IR passed (2 of 2) and routing (6 of 6). Gate simulation failed on the ECO
netlist alone, in the first lost-mark case, where the loader went to START
instead of retiring the descriptor:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 7134 s
           fail final/test=lost_mark: fails from seed1, seed2, seed3, ones: BENCH FAIL at 2437.953 ns: s_vol_tready is 1 with s_vol_tuser 1, expected 0 (load state 0)

Mutants, DRC, goals and the record had not ended when this record was
written.

``u_loader.state[0]`` is one of the 17 changed register inputs. The cone
plan's own comparison, run again with the ECO netlist as the start, finds
the ECO netlist equal to the resynthesized netlist at every register input
on 16,384 random assignments of registers and ports, yet ``equiv`` finds
them different. A net reused for the new cone therefore agrees with it on
every random assignment but not in a corner that random values seldom reach
(the retire term needs the segment count at 767 or 2,303). The ECO database
is wrong in that corner. The plan must prove each reused net, or copy the
cone of a changed register whole, and the level must be made and judged
again. The project's own proof (``make eco1-equivalence``) ended
inconclusive after 2,401 s, and again after 1,336 s with
``unset_registers: chosen_after_reset`` outside the project's job file. The
20 reference registers that it left unpaired are the unread bits of
``u_blender.r3_scaled``, which synthesis drops and which the passing proofs
of both released netlists leave unpaired too (the tool reads them as dead).
The proof was inconclusive because of the same fault: with one next state
different, the tool finds no relation between the registers. A proof of the
ECO netlist against the resynthesized netlist, outside the project, names
``u_loader.state[0]`` as the register whose data differs.

The first database was therefore not signed off, and it was made again as
below.

Figures of the run and of the project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recovered design (release run of 1.0)
     - Functional ECO
   * - Setup and hold, both modes, SS, TT and FF
     - met; +3.2 ps at SS in ``func``
     - met (``slack`` 36 of 36); flow +1.6 ps at SS
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 19,111 flavour swaps
     - 384, 36, 0, 0 (``frozen`` 7 of 7, 65 exceptions by name)
   * - RVT / LVT / SLVT of cells
     - 74.0% / 16.9% / 9.1%
     - 74.0% / 16.9% / 9.1% (``make eco1-vt-mix``)
   * - Leakage at TT
     - 1.684 mW (standard cells 0.137 mW)
     - 1.685 mW (standard cells 0.138 mW)
   * - Scan chains
     - 961 to 962 flops
     - 961 to 979 flops, 1.9%; every chain shifts (``make eco1-scan-sim``)
   * - Utilization
     - 66.9%
     - 67.0%


Second database
---------------

The cone plan now proves each reused net (commit 4797f9f). On the same
netlists it proves 44 of 48 candidates and refutes 4, all in the cone of
``u_loader.state[0]``, and proves all 46 rewired register inputs. With
``--trust-signatures``, the first database's rule, its own final proof
fails on bad input as it should:

.. code-block:: text

   reuse candidates taken unproved: 46
   rewired sinks proved equal to the new netlist: 45 of 46
   proof failed u_loader.state[0]/D: differs

The proved cone of ``u_loader.state[0]`` is slower than the wrong one, and
the layout step ended at −28.7 ps. The stream inputs arrive 250 ps into the
cycle and pass about 140 ps of hold buffers before any register cone, so
the new cones behind them have little time, and their loads on the start
design's nets slow start paths that repair may not touch. These layout
steps followed, each on a copy of the recovered database, with the flow's
slack at SS in ``func`` after routing:

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Change
     - Setup, cells added
     - Cause
   * - Proved reuse, otherwise as the first database
     - −28.7 ps, 374
     - ``state[0]`` 7 gates behind the reused ``_096259_``; new loads on
       the hold buffers' net and on ``_096259_`` slow start paths to
       ``y_quotient`` (−23.6 ps) and ``near_we`` (−15.0 ps)
   * - New cones take a branch buffer ahead of the hold buffers and reuse
       no net that a port reaches
     - −63.4 ps, 529
     - copied cones run 11 gates from the port
   * - Each loader register input as a select of cofactors (Shannon
       expansion on all three stream inputs)
     - −28.9 ps, 1,211
     - 268 hold buffers ahead of the hold buffers, and start paths from
       ``state[0]``, whose output the cofactors load
   * - The same behind the hold buffers, buffers for shared start nets,
       cofactors sharing equal nets
     - −461 to −643 ps, 604 to 774
     - cofactor cones 13 gates deep with selects behind them and x1 cells
       at fanout 19; repair set those ends apart
   * - Cofactors for ``state[0]`` alone, buffers for start registers with
       many new loads, design repair first
     - −29.5 to −100.6 ps, 317 to 493
     - start path from ``state[0]`` through ``_096259_`` to ``near_we``
   * - Proved reuse, and SLVT in place for the logic cells of start paths
       under the margin
     - +5.4 ps, 377
     - closed; 129 start cells resized, 82 from LVT and 47 from RVT

The last is what ``flow/eco1.tcl`` does since commit 96fc6ce. Hold ends at
+14.2 ps at FF. By the Liberty TT tables, the swaps add about 1.0 uW of
leakage and the new cells about 0.5 uW.

Sign-off of the second database
-------------------------------

The run ``eco1_second`` was ``signoff run signoff/vsr_eco1.toml -j 4
--record`` on the build of commit 96fc6ce, beside a CI run, and took 2 h 42
min. Its check lines are kept in ``runs/excerpts/eco1_signoff_second.txt``.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 1494 s
           error registers: 83 of 15427 registers' next states are undecided: u_blender.r1_product[10], ...
   FAIL  rtl          7 of 8 items passed, 1995 s
           fail pending/registers: nothing fails under the pending row vsr_eco1:rtl:registers: remove the row
   FAIL  gatesim      24 of 25 items passed, 8864 s
           fail pending/final/test=lost_mark: nothing fails under the pending row vsr_eco1:gatesim:final/test=lost_mark: remove the row
   SIGNOFF FAIL vsr_eco1 (not signed off): 26 passed; failed: gatesim, rtl; open: equiv; ...

The fault of the first database is gone. ``rtl`` and ``gatesim`` failed
only because their pending rows, written for that fault, found nothing to
cover, and the rows were removed. ``equiv`` no longer finds a register
that differs, but leaves the products of the multipliers undecided: the ECO
netlist keeps the released synthesis's multipliers and ``files.synth`` has
those of the ECO copy's synthesis, and its solver ran out of time (its ABC
step was stopped after about four minutes; alone and without a limit, the
same step took 25 minutes and left part of the miter open). With
``patience = 8`` in ``signoff/vsr_eco1.toml`` the same check (run
``eco1_equiv``, ``--only equiv``) took 1,852 s and left 8 registers,
``u_search.term_sq_lh[11]`` to ``[18]``, undecided. That stays in
``signoff/pending``. The project's own proof of the ECO netlist against the
patched RTL (``make eco1-equivalence``) passes in about three minutes once
both syntheses' stages guide it (commit 976f02f), and so does the view
check of the netlist.

Mutants: 29 of 30 caught and 18 of 20 in control logic. Survivor 100 lies
in the new logic (``vsr_loader.sv``, ``marked_taken = (state == START)``
with bit 0 of ``START`` inverted, which compares with ``IDLE``). A bench
case with a marked moving slab one beat long, run outside the project,
passed on the RTL and did not catch it, so this survivor still wants a
better test. Survivor 102 (``u_gather``) and 26 are in the released logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recovered design (release run of 1.0)
     - Second ECO database (``eco1_second``)
   * - Setup, ``func``, SS / TT / FF
     - +3.2 ps at SS
     - +9.7 / +115.5 / +132.6 ps (``slack`` 36 of 36)
   * - Hold, both modes
     - +13.9 ps at FF
     - +13.9 ps at FF
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 19,111 flavour swaps
     - 377, 36, 0, 129; 738 (``frozen`` 7 of 7, ``goals`` 8 of 8)
   * - RVT / LVT / SLVT of cells
     - 74.0% / 16.9% / 9.1%
     - 74.0% / 16.8% / 9.2% (``make eco1-vt-mix``)
   * - Leakage at TT
     - 1.684 mW (standard cells 0.137 mW)
     - 1.686 mW (standard cells 0.139 mW), goal at most 1.69 mW
   * - Static drop, VDD / VSS
     - 1.66% / 1.53%
     - 1.66% / 1.53%
   * - DRC, LVS, routing
     - clean
     - clean (101 of 504 windows), LVS 7 of 7, routing 6 of 6
   * - Utilization
     - 66.9%
     - 67.0%

The views of this database (``make views``) pass the LEF, netlist, GDS and
SDC checks. The Liberty check fails on one port: the SS view is 3.8 ps
optimistic on the setup of ``m_blend_tready`` (rise) and the FF view 1.6 ps
(fall), against 1.3 ps allowed. Its cause is in the next section, and it
stands in ``signoff/pending``. The damaged-copy checks of the views (``make
check-views-faults``), run later on the same build, rejected each of the
eight damaged copies.


Open items after the second sign-off
------------------------------------

Mutant 100 survived because the bench offered each marked beat before the
loader waited in ``START``. Under the mutant a marked beat that is held
back in ``IDLE`` restarts the segment count, and the beat taken later in
``START`` restarts nothing, so both designs reached the same segment state.
The lost-mark run (commit f53c688) now keeps the volume stream idle until
the descriptor has been taken and waits, and then sends a marked moving
slab of 2,305 beats, its fixed slab and a clean pair. The first pair must
end ``long_slab`` with 2,304 beats loaded and 769 discarded, and the second
clean. Under the mutant the moving slab reads as an unmarked segment of
exactly 2,304 beats, its fixed slab completes a lost pair, and the next
descriptor is retired. The run ``eco1_m100`` (``--only
design,bench,coverage,mutants`` on the patched copy with the new case)
caught 29 of 30 mutants and 19 of 20 in control logic, mutant 100 by
``test=lost_mark``. The mutant made by hand fails the bench alone, and the
previous bench passes on it:

.. code-block:: text

   fail run/test=lost_mark: BENCH FAIL at 51912.441 ns: s_vol_tready is 0 with s_vol_tuser 1, expected 1 (load state 1)

Survivors 26 and 102 lie in released logic and are unchanged.

The eight undecided registers of ``equiv`` are the middle product bits of
the 11 x 11 multiplier that forms ``u_search.term_sq_lh``. The check proves
each register's next state by SAT with a conflict limit that patience
scales. Its remaining miter in run ``eco1_equiv`` (2,438 AND nodes over the
eight outputs) was given to the same solver alone with four times the
conflict limit of patience 8 (200,000). It proved one output after 77,865
conflicts and left seven undecided after 955 s. Middle multiplier bits of
two different structures grow far faster than that limit, so more patience
does not decide them. The ECO netlist keeps the released synthesis's
multiplier, and ``files.synth`` is the ECO copy's synthesis, which
sign-off's own help asks for after a functional change. The row in
``signoff/pending`` therefore starts with ``tool:``. The project's proof of
the ECO netlist against the patched RTL (``make eco1-equivalence``) stands
in, and sign-off's ``rtl`` passes on the same netlist.

The Liberty view check fails on ``m_blend_tready`` because the layout
tool's timing model leaves out paths through an output-to-output arc. The
port's worst rising path at SS runs into ``u_blender.fill[0]`` through the
CON to SN arc of the full adder ``_096136_``. With the model's constraints
in the layout tool's own timer, that path gives a setup of -7.4 ps at zero
slews, while the model's table reads -11.0 ps there. Disabling the CON to
SN arcs of every full adder in the session left the model's tables
unchanged. The failing FF item, a falling input, runs through the same arc
of ``_096186_``. ``make probe-output-arc`` shows the gap on one adder
(model 106.4 ps against 220.9 ps from the timer). The other sampled items
agree within their bounds, and ``make check-views-inputs``, which holds
each of the 408 input setup tables of the SS model to the timer at zero
slews, finds only ``m_blend_tready`` rising (3.6 ps optimistic). The two
resets, bounded by ``set_max_delay``, are left out of it, and outputs
outside the sample were not compared. OpenSTA's and OpenROAD's timing models,
which take the path, write scalar constraints and miss by more, so the
views stay as written and the error is stated in the integration notes.
The sign-off timer, loaded as sign-off loads it, reads +24.6 ps of slack on
this path at the interface's budget, so a chip that keeps to the budget is
not affected.

The level's synthesis netlist
-----------------------------

Since commit d2baf33 ``files.synth`` of ``vsr_eco1`` is no longer the ECO
copy's synthesis but the released synthesis netlist with the change
applied (``make eco1-netlist``). ``scripts/eco_cones.py`` plans the changed
cones of the ECO copy's synthesis against the released synthesis netlist,
as it plans them against the recovered netlist for the layout, with new
registers kept as the synthesis's plain flops (``--keep-register-kinds``),
and ``flow/eco1_netlist.tcl`` applies the plan to that netlist. On the build
of d2baf33 (run ``eco1_netlist``):

.. code-block:: text

   start netlist: 66683 cells; new netlist: 66027 cells
   changed sinks: 17
   new registers: 29
   cells copied: 214
   cells of the start design left without load: 35
   reuse candidates proved: 49
   reuse candidates refuted: 4
   rewired sinks proved equal to the new netlist: 46 of 46
   eco1 netlist: 66683 cells, 243 added, 35 removed, 35 nets removed, 66891 cells

The changed sinks, new registers and cell counts are those of the layout's
plan, whose 214 copied gates and 29 registers the ECO database holds. Every
unchanged cell of this netlist, the multipliers among them, is then a cell of
the released synthesis, as in the ECO database, so sign-off's ``equiv``
compares like structures. Run ``eco1_equiv_patched``, ``signoff run
signoff/vsr_eco1.toml --only equiv`` with this netlist as ``files.synth`` on
the ECO layout of the same build (the configuration still had ``patience =
8`` then):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
           note: nothing fails under the pending row vsr_eco1:equiv:registers in signoff 1.6d: remove the row if its fault is mended

The ``tool:`` row and the eightfold time-outs are removed. The patched RTL
stays the level's design, so ``rtl`` still holds the ECO netlist to it, and
the patched RTL's synthesis stays the source of the copied cones. Two
damaged plans were given to ``flow/eco1_netlist.tcl``, one naming a cell to
remove that does not exist and one leaving an input of a copied cell open;
each stopped the script with an error and wrote no netlist:

.. code-block:: text

   Error: eco1_netlist.tcl, 59 eco1 netlist: no cell _112629_nonexistent to remove
   Error: eco1_netlist.tcl, 81 eco1 netlist: unconnected inputs eco1_079963/A

The whole level was next judged in the release run of 1.1 (run record
Release 1.1 sign-off run).
