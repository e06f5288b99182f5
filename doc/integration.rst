..
   figures of the release run of 1.2 (make signoff SIGNOFF_FLAGS=--release,
   clean checkout of 96a15de)

.. |latency_ss| replace:: 299.3 ps (run ``release12_vsr``)
.. |skew_ss| replace:: 40.6 ps (run ``release12_vsr``)
.. |insertion_ss| replace:: 337.4 ps (run ``release12_vsr``, own clock check; 337.4 ps after recovery)
.. |spread_ss| replace:: 41.4 ps (run ``release12_vsr``, own clock check; 41.4 ps after recovery)
.. |latency_reg_ss| replace:: 137.6 ps (run ``release12_vsr``)
.. |ir_vdd| replace:: 1.66% (run ``release12_vsr``; 1.65% after recovery)
.. |ir_vss| replace:: 1.53% (run ``release12_vsr``; 1.52% after recovery)
.. |bank_power| replace:: 0.32 to 0.65 mW (run ``release12_vsr``)
.. |power_tt| replace:: 68.3 mW (run ``release12_vsr``)
.. |power_sram| replace:: 30.8 mW (run ``release12_vsr``)
.. |leakage_closed| replace:: 1.805 mW, 0.259 mW of it standard cells (run ``release12_vsr``)
.. |leakage_recovered| replace:: 1.688 mW, 0.141 mW of it standard cells (run ``release12_vt_recovery``)
.. |leakage_sram| replace:: 1.547 mW (run ``release12_vsr``)
.. |vt_closed| replace:: 59.9% / 18.3% / 21.8% of cells (run ``release12_vsr``)
.. |vt_recovered| replace:: 73.7% / 16.9% / 9.4% of cells, 71.2% / 18.0% / 10.8% of area (run ``release12_vt_recovery``)
.. |cells_synth| replace:: 67,138 (run ``release12_vsr``)
.. |cells_placed| replace:: 88,913 (run ``release12_vsr``)
.. |utilization| replace:: 66.9% (run ``release12_vsr``)
.. |chain_flops| replace:: 963 to 964 flops (run ``release12_vsr``)
.. |setup_closed| replace:: +12.3 ps (run ``release12_vsr``)
.. |hold_closed| replace:: +14.8 ps at FF (run ``release12_vsr``)
.. |setup_recovered| replace:: +10.1 ps (run ``release12_vt_recovery``)
.. |hold_recovered| replace:: +14.7 ps at FF (run ``release12_vt_recovery``)
.. |status_closed| replace:: SIGNOFF PASS (run ``release12_vsr``)
.. |status_recovered| replace:: SIGNOFF PASS (run ``release12_vt_recovery``)
.. |views_result| replace:: In the release run's folder the recovered views passed the LEF, netlist, GDS and SDC checks against that run's sign-off netlist and parasitics, and on the working build of the same commit every damaged copy was rejected. Their Liberty check fails on the setup of ``m_blend_tready`` only, for the reason given above.

LUZERN-VSR integration notes
============================

LUZERN-VSR (``vsr_top``) is handed to the chip as a flat hard block in
ASAP7, closed at 1.40 GHz at the SS corner (0.63 V, 100 C). Two databases are
handed over: the closed design, which is the database of the closing ECO, and
the Vt recovery ECO on it, which the chip takes. The recovery only swaps cells
to their RVT or LVT twins, which share footprint and pins, so the outline,
pins, pin order, macros, power grid, clock tree, placement and wires are the
same in both, and everything below holds for both unless a table gives two
columns. The function, ports and registers are specified in the LUZERN-VSR
interface, and the design in the LUZERN-VSR specification. The tool that
runs each step of the flow is listed in ``tools/README.rst``.

Release 1.1 handed over a third database, the functional ECO ``vsr_eco1``
on the recovered one (tag ``v1.1``). Its lost-mark logic is part of the RTL
since release 1.2, whose layout was made anew from that RTL.


Outline and pins
----------------

The die is 270.054 x 174.96 um, and the core 265.734 x 170.64 um lies
2.16 um inside it on every side (ratio 1.56:1). The outline is fixed in the
floorplan settings, as it was derived at the RTL freeze from 63% starting
utilization of the frozen netlist, so a later netlist moves the utilization
and not the outline. Coordinates below are in um from the south-west corner
of the die. The margin between die and core holds the pins and no cells.

The twelve ``fakeram_256x128`` banks stand in one row along the north edge of
the core, from y = 88.8 um to the core edge at 172.8 um, with the logic in
the band below them.

.. list-table::
   :header-rows: 1
   :widths: 10 44 26 10 10

   * - Edge
     - Ports
     - Extent
     - Layers
     - Pins
   * - West
     - ``s_vol_*``, ``s_desc_*``
     - y = 4.16 to 87.8
     - M4, M6
     - 198
   * - East
     - ``m_blend_*``, ``m_res_*``
     - y = 4.16 to 87.8
     - M4, M6
     - 198
   * - South
     - ``clk_core`` at x = 5, ``rst_core_n`` at x = 9
     -
     - M5
     - 2
   * - South
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - x = 15 to 109
     - M5, M7
     - 77
   * - South
     - ``scan_*``
     - x = 109 to 265.89
     - M5, M7
     - 34
   * - North
     - None
     -
     -
     - 0

The stream pins lie below the bank row, beside the loader on the west and the
blender and result unit on the east. ``clk_core`` enters where the chip's
clock generator sits beside the memory PHY. The exact pin shapes are those of
the abstract (``vsr_top.lef``).

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use in the block
   * - M1
     - Supply rails, and the router's access to cell pins
   * - M2
     - Supply rails and signals
   * - M3 to M7
     - Signals, with pins on M4 to M7 and the clock trunk on M6 and M7
   * - M8
     - Supply straps, 0.40 um at a pitch of 1.62 um over the cells and
       0.48 um at 2.304 um over the banks
   * - M9
     - Vertical supply straps over the whole core, 0.46 um wide at a pitch of
       1.2 um for each net, which are also the block's supply pins

The abstract obstructs M1 to M9 over the whole outline, so the chip routes no
wire across the block and connects only to its signal pins and its M9 straps.
Inside the block each bank has a placement halo of 1 um, and a soft blockage
holds placement in each channel between two banks to 40% density, to leave
room for the hold buffers on the bank inputs.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 14 36

   * - Clock
     - Mode
     - Frequency
     - Period
     - Uncertainty (setup, hold)
     - Clocks
   * - ``clk_core``
     - ``func``
     - 1.40 GHz
     - 714 ps
     - 21 ps, 10 ps
     - The engine and the core side of the crossings
   * - ``clk_reg``
     - ``func``
     - 200 MHz
     - 5 ns
     - 150 ps, 10 ps
     - ``vsr_regs`` and the register side of the crossings
   * - ``clk_core``
     - ``shift``
     - 100 MHz
     - 10 ns
     - 21 ps, 10 ps
     - Every flop of both domains

The two clocks are asynchronous, and every path between them stays inside the
block, so the chip times no relation between them. In ``shift``
(``scan_mode`` at 1) the test clock mux ``vsr_clock_mux`` clocks the register
domain from ``clk_core``. ``clk_reg`` then reaches no register, and the
shift constraints hold it at 0.

The tree of ``clk_core`` starts at its pin with a buffered trunk on M6 and M7
to the middle of the band under the bank row, and is built from there.

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - Figure at SS
     - Target
     - Result
   * - Insertion delay, latest arrival over register and bank clock pins
     - 380 ps
     - |insertion_ss|
   * - Skew over the same pins
     - 60 ps
     - |spread_ss|
   * - Mean arrival of ``clk_core`` at the registers, as sign-off reads it
     -
     - |latency_ss|
   * - Skew, as sign-off reads it
     -
     - |skew_ss|
   * - Mean arrival of ``clk_reg`` at the registers
     -
     - |latency_reg_ss|

Latency at the ports
~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean arrival of the port's clock at the
block's registers, not from the clock pin (the LUZERN-VSR interface, section
Ports). The chip's clock tree must therefore clock the neighbouring registers
of each interface at that arrival. At SS this is |latency_ss| after the edge
at the ``clk_core`` pin, and |latency_reg_ss| after the edge at the
``clk_reg`` pin for the register port. Sign-off holds the registers on port
paths within 5% of the period around that mean (the LUZERN-VSR design review,
section Second review, case R2). Counted from the pin instead, the east
outputs miss their budgets by up to 224 ps (run ``signoff_first``,
``scripts/pin_reference.tcl``). The block's timing models carry its latency at
their own corner.


Port budgets
------------

A budget is the time that the chip may spend outside the block. For an input
it runs from the clock edge at the mean arrival to the pin, and for an output
from the pin to the neighbouring register, including its setup time. The
ready signal of each interface carries that interface's budget. The least
external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 14 16

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - Volume stream
     - ``s_vol_tdata``, ``s_vol_tvalid``, ``s_vol_tlast``, ``s_vol_tuser``
       in, ``s_vol_tready`` out
     - ``clk_core``
     - 250 ps
     - 3.0 ns
   * - Descriptors
     - ``s_desc_data``, ``s_desc_valid`` in, ``s_desc_ready`` out
     - ``clk_core``
     - 285 ps
     - 3.0 ns
   * - Blended stream
     - ``m_blend_tdata``, ``m_blend_tvalid``, ``m_blend_tlast`` out,
       ``m_blend_tready`` in
     - ``clk_core``
     - 355 ps
     - 3.0 ns
   * - Result records
     - ``m_res_data``, ``m_res_valid``, ``m_res_last`` out, ``m_res_ready``
       in
     - ``clk_core``
     - 320 ps
     - 3.0 ns
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``clk_reg``, ``clk_core`` in ``shift``
     - 2.0 ns
     - 3.0 ns
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk_core``
     - 214 ps (30%)
     - 3.0 ns (30%)

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF,
which stands for about 25 um of wire to the neighbouring block and its input
buffer. Each switching input meets a single buffer inside the block.

``s_vol_tready`` is the only output that depends on an input in the same
cycle, through ``s_vol_tuser``. The source of the volume stream therefore
sees a path that leaves it on ``s_vol_tuser`` and returns on
``s_vol_tready`` in one cycle, with 250 ps outside on each side and
714 − 250 − 250 − 21 = 193 ps inside the block.


Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the pin.
Each is synchronized in its own domain and then acts synchronously, so
neither needs a timing relation to its clock at the pin. A domain's registers
take their reset values at the fourth rising edge of its clock after the pin
falls, and run normally again from the fourth rising edge after it rises.
Both clocks must run while either reset is asserted, and at power-up both
resets are asserted together. No port accepts a transfer while the logic
behind it is in reset. The values at the ports during and after each reset
are given in the LUZERN-VSR interface, section Resets, and the derivation of
the minimum length in the LUZERN-VSR specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 13 17 70

   * - Reset
     - Minimum length
     - Asserted alone
   * - ``rst_core_n``
     - 8 ``clk_reg`` cycles (40 ns, 56 ``clk_core`` cycles)
     - The pair in progress is dropped, and the sink may see a blended
       stream or a record without its last beat or word. The register file
       keeps its values and sticky bits, and refreshes the core copies of the
       settings after the reset, so pairs resume without a register access.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles (40 ns, 56 ``clk_core`` cycles)
     - The pair in progress finishes and its record is sent. Every register
       takes its reset value, ``CTRL.enable`` included, so no descriptor is
       accepted until software sets it again. A register transfer not yet
       acknowledged is dropped.
   * - Both
     - 8 ``clk_reg`` cycles (40 ns)
     - The core domain acts as for ``rst_core_n`` alone, and the register
       domain as for ``rst_reg_n`` alone.


Supply and IR drop
------------------

The block has one supply domain, with the rails ``VDD`` and ``VSS``. Its
supply pins are the vertical M9 straps of each net, which run over the whole
core. The static drop within the block and the chip's grid above it add, so
the specification's limit of 3% on each rail (18.9 mV at 0.63 V) is shared
between them.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Rail
     - Drop in the block
     - Drop that the chip may add down to the feed points
   * - ``VDD``
     - |ir_vdd|
     - 3% less |ir_vdd|
   * - ``VSS``
     - |ir_vss|
     - 3% less |ir_vss|

The analysis of the block feeds each rail at ideal sources on its own M9
straps, at one 40 um grid of points centred on the die and shared by both
rails. The grid has 7 columns at x = 15.03 + 40k um (k = 0 to 6) and 5 rows
at y = 7.48 + 40k um (k = 0 to 4), which is 35 points a rail, and each point
lies on the strap of its own net nearest to the grid position, within 0.6 um
of it. The chip's grid must connect to the block at these points, or at more.
The points are written from the placed DEF by ``scripts/ir_sources.py``
(``make ir-sources``) to ``signoff/vsr.sources.toml``, which sign-off reads.

For the analysis each bank draws the specification's 2 mW, which sign-off
adds to the power that the bank's Liberty view gives, |bank_power| a bank on
the workload. The standard cells draw the power of the testbench workload.
The block's figures of the drop therefore rest on the bank model and are
estimates. On the workload at TT the block draws |power_tt|, of which
|power_sram| is in the banks (estimate).


Scan
----

The block has full scan in 16 chains of |chain_flops|, each from
``scan_in[i]`` to ``scan_out[i]`` on the south edge. Every register is a
rising-edge scan flop (SDFH), with no asynchronous reset or set.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Shift
   * - ``scan_mode``
     - 1. The test clock mux clocks the register domain from ``clk_core``, so
       every chain shifts on one clock and needs no lockup latch. Held at 0 in
       ``func``.
   * - ``scan_en``
     - 1. Selects the scan inputs of every flop and opens every clock gate
       through its test enable. Held at 0 in ``func``.
   * - ``clk_core``
     - Shift clock, 10 ns (100 MHz)
   * - ``rst_core_n``, ``rst_reg_n``
     - Held inactive (1) while the chains shift
   * - ``scan_in``, ``scan_out``
     - 30% of the shift period (3.0 ns) outside the block

Capture runs at the shift rate, and at-speed capture is not a signed-off
mode. No test patterns are part of the hand-off.

The SDFH flop has only an inverting output, so each flop inverts the bit that
the next one shifts in. The flop at position k of a chain, counted from 0 at
``scan_in``, holds the ``scan_in`` bit inverted k times, and a chain of odd
length gives ``scan_out`` the complement of ``scan_in``.

The chains are stitched by location after the first placement, and their
order is written to ``build/vsr/place/scan_chains.tsv``, one flop a line with
its chain, position, instance, clock domain and inversions from
``scan_in``. ``scan_chains.rpt`` beside it gives each chain's length, whether
it inverts, and its register-domain run. In a chain that holds flops of the
register domain, they form one run just behind the chain's head, at
positions 1 to n. No chain begins or ends on a register-domain flop, and none
ends on the first stage of a synchronizer. Later stages add buffers on the
links but change no order, and the recovery moves no flop, so the file holds
for both databases. ``make scan-sim`` and ``make scan-sim-recovery`` shift a
pattern through every chain of the closed and the recovered netlist against
this file.

Release 1.1's functional ECO (tag ``v1.1``) inserted 29 scan flops into the
chains and wrote a chain order of its own,
``build/vsr_eco1/eco/scan_chains.tsv``, which holds for that ECO database
alone. Its chains hold 961 to 979 flops (run ``release11_eco1``), and ``make
eco1-scan-sim`` at commit b079136 shifts a pattern through them on the ECO
netlist. The chain file of the closed design does not fit the ECO database,
and a tester of release 1.1 must take the ECO's file.


Banks
-----

Each bank is a ``fakeram_256x128`` macro in a ``vsr_sram`` wrapper, which
registers the read data beside the macro pins. The bank's clock passes a
clock gate of its own (``vsr_clock_gate``, placed beside the bank's clock
pin and sized to ``ICGx4`` in the layout), which is enabled by the bank's read or write enable and forced on by ``scan_en``
through its test enable. The macro draws its clock power on every edge,
enabled or not, so its clock runs only in cycles in which the bank is read or
written, and in every cycle of shift. The read register stays on the ungated
clock.

In shift the registers that drive the bank enables shift as well, so the
banks can be written. Their contents are undefined after a scan test, which
the function allows, because a pair is searched and blended only after all
twelve banks have been written. The banks have no built-in self-test, and
the scan chains do not test them.

Model limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Aspect
     - Model in the kit
     - Consequence
   * - Timing
     - A typical Liberty view only, read at SS and at FF
     - Bank delays are derated by 10% in place of 5%, so the 218 ps
       clock-to-output becomes 240 ps. Slack on paths into and out of the
       banks, and the bank arcs inside the block's timing models, are
       estimates.
   * - Layout
     - LEF only, no layout
     - The banks are empty cells in the block's GDS, and DRC and LVS take
       them as black boxes with their LEF pins. The chip must merge a layout
       of the macro and check it.
   * - Power
     - Liberty power, and 2 mW a bank assumed for IR analysis
     - Power, leakage and the static drop are estimates.
   * - Simulation
     - The platform's model ORs a write into the old word
     - The project's model ``sim/fakeram_256x128.sv`` overwrites the word,
       and chip simulation must use it or a model that does the same.

The figures in these notes that rest on the bank model, and are therefore
estimates, are the power, the leakage, the static drop and the slack of every
path through a bank. The banks leak |leakage_sram| at TT, which no Vt swap
can recover.


Hand-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Closed design
     - Vt recovery
   * - Sign-off
     - |status_closed|
     - |status_recovered|
   * - Worst setup slack, ``func`` at SS
     - |setup_closed|
     - |setup_recovered|
   * - Worst hold slack, both modes and corners
     - |hold_closed|
     - |hold_recovered|
   * - RVT / LVT / SLVT (SLVT at most 28%, RVT at least 35% after recovery)
     - |vt_closed|
     - |vt_recovered|
   * - Leakage at TT on the workload (estimate)
     - |leakage_closed|
     - |leakage_recovered|
   * - Standard cells, synthesized and placed
     - |cells_synth|, |cells_placed|
     - The same cells in other flavours
   * - Utilization of the core
     - |utilization|
     - The same

Sign-off judges the closed design with ``signoff/vsr.toml`` and the recovery
with ``signoff/vsr_vt_recovery.toml``, against the same limits.


Views
-----

``make views`` writes the views of the recovered database, which the chip
takes, to ``build/vsr/views``, and ``make views-closed`` those of the closed
database to ``build/vsr/views_closed``. The two folders hold the same files.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Content
   * - Timing model, SS
     - ``vsr_top_ss.lib``
     - Mode ``func`` at SS, on the extracted parasitics
   * - Timing model, FF
     - ``vsr_top_ff.lib``
     - Mode ``func`` at FF, on the same parasitics
   * - Parasitics
     - ``vsr_top_ss.spef``, ``vsr_top_ff.spef``
     - One extraction, since the kit has one set of extraction rules, so the
       FF file is a link to the SS file
   * - Abstract
     - ``vsr_top.lef``
     - Outline, pins, supply straps and obstructions
   * - Netlist
     - ``vsr_top.v``
     - Without fill cells
   * - Constraints
     - ``vsr_top_func.sdc``, ``vsr_top_shift.sdc``
     - The sign-off constraints of each mode
   * - Layout
     - ``vsr_top.gds``
     - Cells and wires, with the banks as empty cells, copied from
       ``make vt-recovery`` or ``make gds``

Each timing model is written in a session that loads only its own corner's
libraries, because with both corners loaded the fast model took the slow
corner's clock-to-output. The models are timed with the ``func``
constraints less their driving cells, which the model would count into every
arc of the clock port. They hold ``scan_mode`` and ``scan_en`` at 0, so
``shift`` must be timed on the netlist, the parasitics and the shift
constraints.

View checks
~~~~~~~~~~~

``make check-views`` checks each view of the recovered database against that
database, and ``make check-views-closed`` the closed views. ``make
check-views-faults`` damages a copy of the views in eight ways and passes
only if each check rejects its damaged copy.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - Checked
     - Left out
   * - LEF
     - Outline against the DEF's die area. For every pin of the DEF its name,
       direction, use, layer, shapes and edge. Obstructions on exactly the
       routing and implant layers that the DEF occupies, each covering that
       layer's shapes.
     - Cut layers, which the abstract does not obstruct. A layer counts as
       covered only by a single rectangle.
   * - Liberty
     - Every signal pin of the DEF is a port of both models with its
       direction, and each port's related clocks are those that the
       sign-off timer finds on its paths. For 26 sampled ports of every
       interface and the ``s_vol_tuser`` to ``s_vol_tready`` path, setup and
       hold or late and early delay on both edges, against the sign-off
       timer on sign-off's own netlist and parasitics at the same corner,
       within the tables' interpolation bound and the difference of the
       drivers plus 1 ps (a figure that is pessimistic for the chip may be
       off by a further 1% of its period). Every delay of the SS model
       exceeds the FF model's.
     - Mode ``shift``, TT, and the ports outside the sample.
   * - Netlist
     - Equivalence with the RTL, as in CI.
     - Tap cells, which the netlist keeps.
   * - GDS
     - The die area against the LEF's outline, and the cells and macros
       against the database's components.
     - The layout inside each cell, which sign-off's DRC and LVS judge.
   * - SDC
     - Each mode's file reads against the netlist with no warning and leaves
       no endpoint unconstrained.
     - Whether the constraints are right, which sign-off judges.

The models' setup and hold times carry the block's derates of 5% and leave
out the clock uncertainty. Their delays (clock to output, the
``s_vol_tuser`` to ``s_vol_tready`` arc and the clock tree) are not derated,
so the chip's own derates apply to them as to any cell. Each pin's
capacitance is the whole net inside the block, so ``s_desc_data[13]``, whose
port drives a long net to its buffer, reads 6.7 fF.

The models leave out paths through an arc from one output of a cell to
another, such as the carry-to-sum arc of a full adder. The worst paths of
``m_blend_tready`` pass such an arc, so the models give that pin a setup
6.2 ps too small at SS and 4.5 ps at FF (falling input in both). Chip timing
with these models must add 7 ps to the setup of ``m_blend_tready`` at SS and
5 ps at FF. The block meets the pin's budget with 14.7 ps to spare at SS, so
a chip that keeps to the budget is not affected. Every input's setup table
of the SS model was compared with the layout tool's timer at zero slews,
over the paths that end inside the block, and no other input is optimistic
by more than 1 ps. Clock-to-output arcs were compared on the 26 sampled
ports only.

|views_result|
