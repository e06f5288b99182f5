Hand-off views
==============

The chip takes the design after the Vt recovery, so ``make views`` writes
every view from the recovered database (``VT_DB``) into ``build/vsr/views``.
``make views-closed`` writes the same set from the closed database
(``ECO_DB``) into ``build/vsr/views_closed``. Both were built on copies of
the snapshots ``build/old/vsr_vt`` and ``build/old/vsr/eco`` in
``build/views_dev``, at four and two threads, in 84 and 68 seconds.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Liberty, SS and FF, mode ``func``
     - ``vsr_top_ss.lib``, ``vsr_top_ff.lib``
     - the layout tool, one session a corner, from the functional SDC
       without ``set_driving_cell``
   * - Parasitics
     - ``vsr_top_ss.spef``, ``vsr_top_ff.spef`` (a link to the SS file)
     - OpenROAD's extractor on the DEF
   * - Abstract
     - ``vsr_top.lef``
     - the layout tool, with each occupied layer obstructed over the outline
   * - Netlist
     - ``vsr_top.v``
     - the layout tool, without fill cells
   * - Layout
     - ``vsr_top.gds``
     - a copy of the database's GDS
   * - Constraints
     - ``vsr_top_func.sdc``, ``vsr_top_shift.sdc``
     - the layout tool, one file a mode

The kit has one set of extraction rules, so the FF parasitics are the same
extraction as the SS ones.

Parasitics
----------

The first views were timed on the layout tool's own extraction. Against
the sign-off run ``build/signoff/vt_recovery``, that extraction reads more
wire capacitance on almost every net. Over the 99,233 nets of both files,
sign-off's total capacitance is 0.84 of the layout tool's at the median
(0.67 at the 5th percentile, 0.94 at the 95th), 78.0 pF against 86.9 pF in
all. The Liberty views followed it and missed sign-off by up to 19 ps at the
sampled ports, for example:

.. list-table::
   :header-rows: 1

   * - Figure at SS, counted from the pins
     - View on the layout tool's extraction
     - Sign-off
   * - ``m_res_valid`` clock-to-output, late, rising
     - 652.7 ps
     - 635.6 ps
   * - ``m_res_ready`` setup, rising
     - 9.9 ps
     - -7.4 ps
   * - ``reg_addr[2]`` setup, rising
     - 399.0 ps
     - 382.0 ps

The views' parasitics are therefore extracted by OpenROAD from the DEF,
with the via resistances of the platform's RC file and extraction model 0,
as sign-off extracts them. The resulting SPEF of the recovered design equals
sign-off's ``parasitics/SS.spef`` line for line apart from the date, and the
layout tool reads it back for the timing models. The unannotated drivers are
then the 53 unused input ports and 104 cell outputs that drive no wire.

Timing model
------------

The model's setup and hold times carry the block's 5% derates and leave out
the clock uncertainty. Its delays (clock-to-output, the path from
``s_vol_tuser`` to ``s_vol_tready``, and the clock tree paths) are not
derated, so that the chip's own derates apply to them, as they do to any
cell. At 5% early and late, the view then gives sign-off's figures. Each
pin's capacitance is the whole net inside the block, and an output's delay
table counts that capacitance into its load. ``s_vol_tlast`` reaches 11.1 fF
in this way, because its port drives a long net to ``rebuffer36``.

Checks
------

``make check-views`` runs five checks of the recovered views and
``make check-views-closed`` the same five of the closed ones. Each check
runs even when another fails, and a missing input, an unparsed line or a
tool that stops makes its check fail.

LEF (``check_lef.py``)
   Outline against the DEF's die area; for every pin of the DEF, its name,
   direction, use, layer, shapes and the edge its shapes touch; and
   obstructions on exactly the routing and implant layers that the DEF's
   wires, pins and placed cells occupy, each covering that layer's shapes.
   It leaves out cut layers, which the abstract does not obstruct, and takes
   a layer as covered only by a single rectangle.

Liberty (``check_liberty.py``)
   Every DEF signal pin is a port of both views with its direction, the
   clock pins are the SDC's clocks, and each port's related clocks are those
   that the sign-off timer finds on its paths. For 26 sampled items (ports of
   each interface and the path from ``s_vol_tuser`` to ``s_vol_tready``),
   both edges, setup and hold or late and early, the sign-off timer
   (``sta`` on sign-off's ``layout/final.v`` and ``parasitics/*.spef``, the
   functional SDC sourced with the clock tree built, propagated clocks and
   on-chip variation) is compared with the view in a wrapper timed as the
   chip would time it, with the SDC's drivers, loads, clocks and derates.
   Both figures count from the external arrival and the clock's source
   edge. Delays of the SS view must exceed those of the FF view at the first
   point of every table.

Netlist
   ``make equivalence`` with the view's netlist and its own folder.

GDS (``check_gds.py``)
   The die area on layer 235/5 against the LEF's outline, nothing beyond
   it, and every DEF component as a GDS instance of its master at its
   position and orientation, none more.

SDC (``check_sdc.tcl``, ``check_sdc.py``)
   Each mode's file read by ``sta`` against the view's netlist with no
   warning, every endpoint constrained, and no register without a clock, no
   loop and no generated clock without its master. ``check_setup`` lists the
   first stages of both reset synchronizers as unconstrained, and each is
   looked up again. Both are bounded by the ``set_max_delay`` of their reset
   only, which counts as constrained.

Tolerance of the Liberty figures
--------------------------------

A figure of the view may differ from sign-off's by the sum of:

* the interpolation bound of its table, one eighth of the squared index step
  times the second difference on either side of the point, in both
  directions (up to 5.1 ps at the sampled points);
* the difference between the drivers' delays into the port nets. The chip's
  timer sees each port net as the view's lumped pin capacitance, and
  sign-off sees its resistance as well, so the driver's delay and the delay
  behind the pin shift by the shielded part (5.4 ps to 6.4 ps on
  ``s_vol_tlast``, 2.7 ps on ``s_desc_data[17]``, 0.3 ps at the median);
* 1 ps for the waveform at the pins and the rounding of the reports.

Derates need no allowance, since both sessions apply the SDC's. A figure
that is pessimistic for the chip (a longer setup or hold time, a later late
delay or an earlier early delay) may differ by another 1% of its clock's
period (7.1 ps on ``clk_core``, 50 ps on ``clk_reg``), because the chip
then loses margin and misses no failure. Setup and hold times are not
compared between corners, because each is a data delay less a clock
latency, both slower at SS.

Results on the recovered database
---------------------------------

All five checks passed on the views of ``build/old/vsr_vt``, built in
``build/views_dev/vsr/views`` and checked in ``build/views_dev/vsr/check_views``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF
     - 270.054 x 174.96 um; 511 pins (509 signal, VDD and VSS on M9); 15
       obstructions on 6 implant layers and M1 to M9
   * - Liberty
     - 509 ports and their related clocks in both views; 104 figures a
       corner, largest difference 6.4 ps at SS and 6.8 ps at FF (setup of
       ``s_vol_tlast``), least margin 0.9 ps and 0.3 ps; 1,000 delays SS
       above FF
   * - Netlist
     - proved equal to the RTL of commit 27a8738, from which the snapshot
       was built (the working tree's RTL already gates the bank clocks)
   * - GDS
     - outline equal to the LEF's; 568,677 DEF components and GDS instances
       of 250 masters, the 12 ``fakeram_256x128`` among them as empty cells
   * - SDC
     - ``func`` (2 clocks) and ``shift`` (1 clock) read without a warning;
       262 inputs and 247 outputs

These lines of ``liberty.log`` show the largest differences::

   ss s_vol_tlast        setup         max ^ view     73.2 sign-off     66.8 difference    6.4 allowed 14.9 ps
   ss s_vol_tlast        hold          min v view    139.1 sign-off    143.0 difference   -3.9 allowed  7.0 ps
   ss m_blend_tready     setup         max ^ view     -4.6 sign-off     -9.9 difference    5.3 allowed  1.3 ps, pessimistic up to 8.5 ps
   ss s_desc_valid       setup         max v view     62.0 sign-off     58.1 difference    3.9 allowed  1.3 ps, pessimistic up to 8.5 ps

The view is pessimistic by up to 5.3 ps at ``m_blend_tready``, whose path
runs through full adders, and by 3.9 ps at ``s_desc_valid``, whose worst
path ends at a clock gate's enable. The layout tool's own timer gives
sign-off's figure at ``s_desc_valid``, so the pessimism is the model's.

The closed views of ``build/old/vsr/eco``, built in
``build/views_dev/vsr/views_closed``, passed the same five checks against
the sign-off run ``build/signoff/full``. Their largest Liberty difference is
9.0 ps at SS, the falling setup of ``s_vol_tlast``, which is pessimistic
and allowed up to 14.6 ps, and 6.3 ps at FF. Their GDS has 236 masters.

Damaged copies
--------------

``make check-views-faults`` writes each damaged copy into
``build/vsr/check_views_faults`` and passes only if every check fails and
names the damage. Every copy was rejected:

.. list-table::
   :header-rows: 1

   * - Copy
     - Damage
     - Failing output
   * - ``lef_pin``
     - ``s_vol_tdata[0]`` moved 0.144 um along the west edge
     - ``FAIL pin s_vol_tdata[0]: LEF shapes [('M4', 0, 81552, 84, 81576)], DEF [('M4', 0, 81408, 84, 81432)]``
   * - ``lef_obstruction``
     - the M3 obstruction removed
     - ``FAIL obstructions on [...], the design occupies [...]``, M3 missing
   * - ``liberty_clock``
     - ``s_vol_tdata[5]`` related to ``clk_reg`` in the SS view
     - ``FAIL ss: s_vol_tdata[5] has related clocks ['clk_reg'], the timer ['clk_core']``
   * - ``liberty_hold``
     - hold of ``s_vol_tdata[0]`` 5 ps shorter in the SS view
     - ``FAIL ss s_vol_tdata[0] hold min ^ view 156.5 sign-off 161.4 difference -4.9 allowed 1.4 ps``
   * - ``netlist``
     - ``m_res_valid`` driven by a tie-high cell
     - the equivalence run reports the netlists unequal, in about a minute
   * - ``gds``
     - one ``INVx1_ASAP7_75t_R`` deleted from the top cell
     - ``FAIL cells: 1 DEF components without their GDS instance``
   * - ``sdc_unmatched``
     - one input delay on ``s_vol_tvaild``
     - ``FAIL sdc_unmatched: reading the SDC: ... port 's_vol_tvaild' not found.``
   * - ``sdc_unconstrained``
     - the output delays of ``scan_out[0]`` removed from the shift SDC
     - ``FAIL sdc_unconstrained: scan_out[0] is unconstrained``

Two earlier netlist damages, one AND gate made an OR gate and the inverter
at ``m_blend_tdata[0]`` made a buffer, ran for 25 minutes without a verdict
and were stopped. A netlist with the register of ``m_blend_tdata[0]``
deleted was refused at once for its undriven net. The tie-high damage stands
because the equivalence run decides it.

Not checked
-----------

* The views' timing in mode ``shift``, which has no Liberty view, and at TT.
* The SPEF, beyond its equality with sign-off's extraction.
* Ports outside the 26 sampled items, other than their direction and
  related clocks, and table points other than those the chip's drivers and
  loads give.
* Netlist and GDS beyond the database: the netlist keeps the tap cells,
  which have no Liberty view, and the GDS is checked for placement only, not
  for wires or layers.
* The aggregate targets ran with ``MAKE`` pointing at a copy of the
  Makefile that includes ``mk/views.mk`` and ``mk/check_views.mk`` after
  ``mk/vt_recovery.mk``, and with ``-o`` on the snapshot copies, so that
  nothing was rebuilt.

Results on the release build
----------------------------

In the checkout of the release run (commit ddae562, run record Release
sign-off run), ``make views`` and ``make views-closed`` wrote both sets from
that build's databases, and ``make check-views``, ``make
check-views-closed`` and ``make check-views-faults`` then ran on them, at
four threads, held to the sign-off runs ``build/signoff/vt_recovery`` and
``build/signoff/full`` of the same build. All five checks passed at both
levels, and each of the eight damaged copies was rejected.

.. list-table::
   :header-rows: 1

   * - Check
     - Recovered views
     - Closed views
   * - LEF
     - 270.054 x 174.96 um; 511 pins in the LEF and the DEF; 15 obstructions
       on the 15 occupied routing and implant layers
     - the same
   * - Liberty
     - 509 ports and their related clocks in both views; 26 sampled items
       a corner; largest difference 8.4 ps at SS (hold of ``s_vol_tvalid``,
       pessimistic, allowed 9.9 ps) and 3.9 ps at FF (setup of
       ``s_vol_tlast``, allowed 4.1 ps); 1,000 delays SS above FF
     - largest difference 6.2 ps at SS (hold of ``s_desc_data[17]``,
       pessimistic, allowed 11.4 ps) and 3.5 ps at FF; 1,000 delays SS
       above FF
   * - Netlist
     - proved equivalent to the RTL of ddae562
     - proved equivalent to the RTL of ddae562
   * - GDS
     - outline equal to the LEF's; 572,023 DEF components and GDS instances
       of 260 masters, the 12 ``fakeram_256x128`` among them as empty cells
     - the same outline and count, 245 masters
   * - SDC
     - ``func`` (2 clocks) and ``shift`` (1 clock) read without a warning;
       262 inputs and 247 outputs
     - the same

The least margin to the tolerance is 0.0 ps at the printed precision at
FF, on the rising setup of ``m_blend_tready`` in both sets (view -14.9 ps,
sign-off -16.2 ps, allowed 1.3 ps). The view is the pessimistic one there,
so the further 1% of the period (7.1 ps) would have been allowed had the
difference been larger; the next least margin is 0.1 ps on the falling
early output delay of ``m_blend_tvalid`` at FF, where the view is 1.4 ps
early, which is also the pessimistic side for hold at the chip.

Before the release run, the Liberty checks of both sets and ``make
check-views-faults`` also ran on the closing run's build (views built in a
checkout of 65fd000, whose stage inputs are those of e00423b), which the
closing record left out. All passed, with the same largest differences and
margins as in the table above.
