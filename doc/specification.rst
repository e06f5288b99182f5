LUZERN-VSR specification
========================

LUZERN-VSR is the volume-stitching registration engine of the matrix-probe
echocardiography processor. One engine serves the three seams of each volume
and works on one overlap slab pair at a time, taken from successive ECG-gated
beats. For each pair it loads a moving slab and a fixed slab into on-chip
SRAM, searches for the integer shift that maximizes the normalized
cross-correlation (NCC) over the fixed interior, blends the two slabs at that
shift and reports the shift in a result record.

The block is hardened flat in ASAP7 at 1.40 GHz at the SS corner (0.63 V,
100 C). It contains twelve ``fakeram_256x128`` macros and about 80,000 placed
cells. The top module is ``vsr_top`` and its sign-off level is ``vsr``. The
parameter ``LANES`` sets the size. It may be 2 or 4, and the block is built
with ``LANES`` = 2 (section Floorplan, Size). Figures given for four lanes
hold when the block is built with ``LANES`` = 4.

This specification describes release 1.2, whose levels ``vsr`` and
``vsr_vt_recovery`` are laid out from one RTL, and the chip takes the
latter. Since release 1.1 the block recovers a pair whose mark was lost
(section Errors and special data, Lost mark), and release 1.2 keeps the error
counts of the sticky bits through a core reset (section Resets). Release 1.0
has no lost-mark recovery, and its ``ID`` register reads version 0x01.
Everything else in this specification holds for all three releases.

Ports, the descriptor, the stream formats, the result record and the
registers are specified in the LUZERN-VSR interface document.


Function and data flow
----------------------

A pair starts when a descriptor is accepted. The loader writes the moving
slab (64 x 48 x 12 voxels) and then the fixed slab (64 x 48 x 4 voxels) from
the volume stream into the SRAMs, one 16-voxel beat a cycle. The search then
runs up to eight iterations. In each one the gather streams the fixed
interior together with the 3 x 3 x 3 moving neighborhood of the current
center, the correlator accumulates the sums of all 27 candidate shifts, and
the search ranks the candidates and moves the center. After the search the
blender reads both slabs at the final shift and sends the blended interior on
the output stream. The result unit then sends the four-word record. A voxel
is an unsigned byte holding a log-compressed echo amplitude.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Function
   * - Register file
     - ``vsr_regs``
     - Register port, settings and status, in the ``clk_reg`` domain
   * - Crossings
     - ``vsr_cdc_word``, ``vsr_sync``, ``vsr_reset_sync``
     - Held-word handshakes, two-stage synchronizers, reset synchronizers
   * - Sequencer
     - ``vsr_seq``
     - Accepts the descriptor, runs load, iterations and blend, applies the
       stop rules and forms the record
   * - Loader
     - ``vsr_loader``
     - Counts beats and slabs, forms bank and word address, drives the write
       bus
   * - Gather
     - ``vsr_gather``
     - Read addresses, per-bank alignment, the shared window, the blend read
       stream
   * - Correlator
     - ``vsr_correlator``, ``vsr_lane``, ``vsr_mac``
     - ``LANES`` lanes of 27 multiply-accumulate cells, column sums, readout
       with lane reduction
   * - Search
     - ``vsr_search``
     - num and den, ranking by cross-multiplication, winner of each
       iteration
   * - Blender
     - ``vsr_blender``
     - Weight ramp, blend, output packing and beat buffer
   * - Result
     - ``vsr_result``
     - Four-word record and its skid buffer
   * - Wrappers
     - ``vsr_sram``, ``vsr_clock_gate``, ``vsr_clock_mux``
     - Macro with its read register, ``ICGx1_ASAP7_75t_R``, test clock
       selection

The volume stream carries one 128-bit beat a cycle. One x32 LPDDR5-5600
channel delivers 5,600 MT/s x 4 bytes = 22.4 GB/s, and at 16 bytes a beat
that is 1.40 G beats/s, which sets the core clock.


Data layout and banks
---------------------

The moving slab spans x 0 to 63, y 0 to 47 and z 0 to 11, and the fixed slab
x 0 to 63, y 0 to 47 and z 0 to 3. At zero shift, fixed voxel (x, y, z) lies
over moving voxel (x, y, z + 4).

Every SRAM word holds one beat, which is 16 voxels of one row starting at a
multiple of 16 in x. The moving slab is interleaved over nine banks by
y mod 3 and z mod 3, and the fixed slab over three banks by y mod 3. A bank
then holds 4 words a row, 16 rows and 4 planes, which is 256 words and fills
the macro. The bank and word of each beat are given in the LUZERN-VSR
interface, section Volume stream. The loader keeps y and z as quotient and
remainder by 3, and no divider is built.

Three consecutive values of y, and likewise of z, cover all three residues
modulo 3. The nine (dy, dz) rows of a candidate neighborhood therefore fall
in the nine different moving banks, and each bank is read once for each row
segment.

Each macro sits in a ``vsr_sram`` wrapper. The macro address is the write
address when ``we`` is set and the read address otherwise, and the macro is
enabled on either. The macro's clock passes a clock gate that opens on the
same enable, because the macro's Liberty view charges its clock energy on
every edge, enabled or not (1.345 pJ an edge, 3.8 mW at 1.40 GHz). The read
register and its valid flag stay on the free clock. The read data are registered at once beside the macro
pins, and data appear in ``rdata`` two cycles after ``re`` and ``raddr``. The
read register loads only in the cycle after a read, because the macro drives
an unknown value on idle cycles. The loader and the gather are never active
at once, and a read and a write cannot meet on one bank.

The platform simulation model of the macro ORs a write into the old word. The
project therefore simulates a model of its own, which overwrites the word and
returns the old word on a write (read before write), and the sign-off
configuration names that model.

Each moving bank keeps its current word and the last ``LANES`` + 1 voxels of
the previous one, which is all that a window straddling two words can need.
Its aligner selects the ``LANES`` + 2 voxels that the lanes need in the
current cycle, and only those (32 bits at two lanes, 48 at four) leave the
bank's channel. A 3-to-1 rotation in y and one in z place them in the shared
window of 9 x (``LANES`` + 2) voxels, 36 at two lanes. A bank needs a new word
every 16 / ``LANES`` cycles, so the first words of the next row are fetched
while the current row runs and rows follow without a bubble. The fixed voxel
of each lane is broadcast to the 27 multipliers of that lane.

Bank accesses
~~~~~~~~~~~~~

A bank access is a cycle in which ``vsr_sram`` enables its macro, with
``we`` or ``re`` at 1. The two are never 1 together. The loader writes one
word for each beat that it keeps, so a full load writes every word of every
bank once. Beats that the loader discards are never written.

Each search iteration and the blend make one read pass over the interior.
In a pass the gather reads words 0 to 3 of each of the 160 interior rows. At
any shift within ±3 a row needs exactly these four words, so the count does
not depend on the shift or on ``LANES``. The nine moving banks are read in
the same cycles, 640 times each, although the blend uses only the row
dy = dz = 0. A fixed bank is read only for the rows whose y mod 3 is its
index. Over y 4 to 43 that is 13 rows a plane for ``u_fbank_0`` and
``u_fbank_2`` and 14 for ``u_fbank_1``. Stalls of the blend delay reads but
add none.

The table gives the accesses of each bank for one pair, from the acceptance
of its descriptor to the taking of its record's fourth word. I is the
iteration count of the record.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Bank
     - Writes, full load
     - Reads a pass
     - Reads, pair with search (I = 1 to 8)
     - Reads, pair with an error or lost mark
   * - ``u_mbank_00`` to ``u_mbank_22``, each
     - 256
     - 640
     - 640 (I + 1)
     - 0
   * - ``u_fbank_0``
     - 256
     - 208
     - 208 (I + 1)
     - 0
   * - ``u_fbank_1``
     - 256
     - 224
     - 224 (I + 1)
     - 0
   * - ``u_fbank_2``
     - 256
     - 208
     - 208 (I + 1)
     - 0

A pair with a seam error is loaded in full. A pair with a framing error writes
only the beats taken before the error, at most 256 in a bank, and a fixed
bank gets none when the moving slab was short or long. A descriptor retired
for a lost mark gets no access at all. No bank is accessed between a record's
fourth word and the next descriptor's acceptance. A pair dropped by a core
reset has at most these counts. For example, a pair that runs eight
iterations reads each moving bank 5,760 times and ``u_fbank_1`` 2,016 times.

These counts were checked by counting the enable cycles of each macro in the
workload, stall, error, framing, recovery and core reset runs of the release
1.0 testbench at two lanes, and in the workload and one stall run at four
lanes. All 70 finished pairs and all 131 read passes matched, and no access
fell outside a pair. The error and framing runs on the release 1.1 RTL gave
the same counts, and in directed runs of that RTL the 37 retired descriptors
got no access.


Search
------

Sums
~~~~

The fixed interior is x 4 to 59, y 4 to 43 and z 0 to 3, which is
56 x 40 x 4 = 8,960 voxels (N). For a center c and a candidate d in
{-1, 0, 1}\ :sup:`3`, fixed voxel f(x, y, z) is paired with moving voxel
m(x + cx + dx, y + cy + dy, z + 4 + cz + dz). The candidate index is
k = 9(dz + 1) + 3(dy + 1) + (dx + 1), and the center has index 13.

For each candidate the correlator forms Sfm, Sm and Smm, the sums of f·m, m
and m\ :sup:`2` over the interior. In the first iteration of a pair it also
forms Sf and Sff, the sums of f and f\ :sup:`2`, which hold for the whole pair.
All sums are exact integers.

The lanes take ``LANES`` consecutive fixed voxels of one row a cycle. A row of
56 voxels takes 56 / ``LANES`` cycles and the interior has 160 rows (40 in y,
4 in z), so an iteration has 8,960 / ``LANES`` product cycles, 4,480 at two
lanes. ``LANES`` must divide 56 and lie in the accepted range of 2 to 4, which
leaves 2 and 4. Any other value stops elaboration with ``$fatal``.

Each ``vsr_mac`` multiplies f by its m and accumulates Sfm. The Sm and Smm of
candidate dx in lane l are those of window column l + dx + 1 of the same
(dy, dz) row, because that column feeds it in each cycle. They are therefore
accumulated once for each of the 9 x (``LANES`` + 2) window columns, with one
squarer a column, and the totals of a candidate are the sum of its ``LANES``
columns at readout. The results equal those of an accumulator in each cell.
At two lanes the correlator has 54 multipliers and 36 column squarers.

Widths
~~~~~~

A lane or a column sums 8,960 / ``LANES`` voxels, and the interior totals sum
8,960. A sum of n products of two bytes is at most n x 255\ :sup:`2` and a sum
of n bytes at most n x 255.

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 14 14

   * - Sums
     - Voxels
     - Largest value
     - Next power of 2
     - Bits
   * - Sfm, Sff, Smm in a lane or column, two lanes
     - 4,480
     - 291,312,000
     - 2\ :sup:`29`
     - 29
   * - Sf, Sm in a lane or column, two lanes
     - 4,480
     - 1,142,400
     - 2\ :sup:`21`
     - 21
   * - Sfm, Sff, Smm in a lane or column, four lanes
     - 2,240
     - 145,656,000
     - 2\ :sup:`28`
     - 28
   * - Sf, Sm in a lane or column, four lanes
     - 2,240
     - 571,200
     - 2\ :sup:`20`
     - 20
   * - Sfm, Sff, Smm over the interior
     - 8,960
     - 582,624,000
     - 2\ :sup:`30`
     - 30
   * - Sf, Sm over the interior
     - 8,960
     - 2,284,800
     - 2\ :sup:`22`
     - 22

The four-lane widths overflow at two lanes on bright slabs. The RTL
therefore derives each width from ``LANES``.

num and den
~~~~~~~~~~~

For each candidate the search forms

* num = N·Sfm − Sf·Sm (signed),
* den = N·Smm − Sm\ :sup:`2`,

and for the pair den_f = N·Sff − Sf\ :sup:`2`. Each product in these terms is
at most 8,960 x 582,624,000 = 2,284,800\ :sup:`2` = 5,220,311,040,000, which is
below 2\ :sup:`43`.

den is N\ :sup:`2` times the population variance of the paired moving voxels.
The variance of values in 0 to 255 is at most 255\ :sup:`2` / 4, so den is at
most 8,960\ :sup:`2` x 255\ :sup:`2` / 4 = 1,305,077,760,000, which is below
2\ :sup:`41` = 2,199,023,255,552. den_f has the same bound. By the
Cauchy-Schwarz inequality num\ :sup:`2` ≤ den·den_f, so \|num\| is below
2\ :sup:`41` as well. num and den_f are held as 42-bit signed values and den as
a 41-bit unsigned value. Because every true value lies within 42 bits, the
search forms num and den modulo 2\ :sup:`42`, and the larger intermediate
products need not be kept.

Ranking
~~~~~~~

A candidate is ranked only when num > 0 and den > 0. Its score is
num\ :sup:`2` / den, which is the squared NCC times den_f, a factor common to
all candidates. Ranked candidate a beats ranked candidate b when

   num_a\ :sup:`2` · den_b > num_b\ :sup:`2` · den_a,

computed exactly. num\ :sup:`2` is below 2\ :sup:`82` and each product below
2\ :sup:`123`.

The winner is the ranked candidate with the highest score. When several share
the highest score, the center wins if it is among them, and otherwise the one
with the lower index wins. Equality of the exact cross-products is an
equivalence, so the ranking with its tie rules is a total order and the
winner does not depend on the order of the comparisons. A tournament must
give the same winner as a scan in index order.

One pipelined 82 x 41-bit multiplier forms both products of a comparison on
successive cycles. The tournament runs over the candidates as they arrive from
the readout (section Pipelines, Tournament).

Iterations and stop rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The first center is (0, 0, 0), and iterations are counted from 1. Each
iteration evaluates the 27 candidates of the current center c and then
applies the first rule that matches:

1. No candidate is ranked. The search stops at c with the flag unranked, and
   the record carries num and den of the center candidate as computed, which
   may be zero or negative.
2. The center wins. The search stops at c (converged), and the record carries
   num and den of the center.
3. Another candidate wins. c moves by that candidate's d, and the record
   carries the winner's num and den. The search stops with the flag edge if a
   component of the new c is +3 or −3, and with the flag limit if this was the
   eighth iteration. Both flags can be set together. Otherwise the next
   iteration starts.

The final shift is the last center, and the record carries the number of
iterations run (1 to 8) and the pair's den_f. A center from which an iteration
starts lies within ±2 in each component, which keeps all candidates and the
final shift within ±3.

With shifts within ±3 the moving reads stay inside the slab with one voxel of
margin on each side. In x they span 1 to 62 of 0 to 63, in y 1 to 46 of
0 to 47, and in z 1 to 10 of 0 to 11.


Blend
-----

After the search the blender produces one output voxel for each fixed
interior voxel, in raster order (x fastest, then y, then z):

   o = (w·f + (256 − w)·m + 128) >> 8

Here f is the fixed voxel and m the moving voxel at
(x + sx, y + sy, z + 4 + sz) for the final shift s. The weight w comes from the
ramp of the pair's seam, sampled when its descriptor is accepted:

* p is the coordinate of the fixed voxel along the ramp axis (x 4 to 59,
  y 4 to 43 or z 0 to 3),
* a = 16·min(start, 256) + step·p, in 1/16 of a weight,
* w = min(max(a, 0), 4096) >> 4.

The ramp therefore starts at the slab's own coordinate 0, not at the first
interior voxel, and w is rounded down after the clamp. For example, a ramp on
x with start 0 and step 74 gives a = 296 and w = 18 at the first blended voxel
(x = 4), so f = 200 and m = 100 blend to o = 107 there.

step is a signed 16-bit value and p is at most 59, so \|step·p\| is at most
1,933,312 and a fits a 22-bit signed value. w lies in 0 to 256. At w = 256 the
output is f, and at w = 0 it is m. The numerator is at most
256 x 255 + 128 = 65,408, which fits 16 bits, and o fits a byte. The ramp fields
are given in the LUZERN-VSR interface, section Registers.

The blender computes o as m + ((w·(f − m) + 128) >> 8), with an arithmetic
shift. Since 256·m divides exactly, this is the same integer as the formula
above, and it needs one multiplier a lane.

The blender takes ``LANES`` voxel pairs a cycle from the gather. A blend
therefore has 8,960 / ``LANES`` cycles of voxels (4,480 at two lanes, 2,240 at
four) and yields 560 output beats. Backpressure from the sink stalls the blend
without losing or repeating a voxel.


Pipelines
---------

The figures in this section were measured in unit testbenches of the gather,
correlator, search and blender, and in the top-level testbench.

Gather
~~~~~~

An iteration starts with ``iter_start`` and a blend with ``blend_start``.
Counting the start pulse as cycle 0, the gather reads word 0 of the first row
from the nine moving banks and from the fixed bank in cycle 1. The word
registers load the read data in cycle 3, the aligners are registered in cycle
4 and the rotation into the window in cycle 5. The window outputs are
registered, so the first product cycle (``win_valid`` with ``win_first``) is
cycle 6. Each bank reads its next word in the step in which its current word
enters the window, and the read register of the wrapper holds that word until
it is needed, which makes blend stalls of any length safe.

In the blend the gather issues a group of ``LANES`` voxel pairs only in a cycle
in which the blender's ``bl_ready`` is 1, marks that cycle with ``bl_issue``,
and delivers the group on ``bl_valid`` exactly 3 cycles later. The moving
voxels of the blend are window row 4 (dy = dz = 0), columns 1 to ``LANES``.
The blend reads all nine moving banks, although only that row is used.

Correlator
~~~~~~~~~~

In each multiply-accumulate cell the window feeds an 8 x 8-bit product
register, and the accumulator adds the product in the following cycle. Smm
takes the same path through the column squarers. Sm is added straight from the
window, one cycle ahead of Sfm and Smm.

The accumulators have no clear. After the last product the 27 cells of each
lane are read out as a shift chain towards cell 0, and the nine rows of column
accumulators as a chain in which row 0 shifts left between row steps. Both
chains shift zeros in behind the last candidate, so every sum is zero when the
next iteration starts. If the last product cycle is T, ``cand_valid`` is 1 in
cycles T + 3 to T + 29, with indices 0 to 26 in order and no gaps. ``sum_f``
and ``sum_ff`` are valid from cycle T + 3 of the pair's first iteration and are
held for the pair. A core reset empties the chains by shifting in the same
way, which needs 27 cycles of reset (section Resets, Minimum length).

Tournament
~~~~~~~~~~

The candidates pass two stages on their way into the pool. The first forms
the partial products of Sf·Sm and Sm\ :sup:`2` on 11 x 11-bit digits, and N·x
as 35x · 2\ :sup:`8` (8,960 = 35 x 2\ :sup:`8`). The second forms num and den
modulo 2\ :sup:`42`. Each result is written into a pool of 27 entries indexed
by candidate, and a ranked candidate is marked ready. One more pass after
candidate 26 takes Sf and Sff through the den path to form den_f.

The tournament pairs the two lowest ready indices whenever the cross-product
multiplier is free. A comparison occupies the multiplier for two cycles, one
for each product, and its winner is ready again 9 cycles after the pairing.
The first comparisons therefore start while the readout is still running, and
later rounds fill in behind them. The comparison pipeline has these stages:

* operand read from the pool,
* two squarer stages for the 82-bit num\ :sup:`2`, with den read in the
  second,
* three cross-product stages (32 partial products of 11 x 11 bits, two row
  sums and one 123-bit addition),
* the compare with the tie rules.

The iteration ends when every candidate has been scored, no comparison is in
flight and at most one candidate is ready. ``iter_done`` then follows 80 cycles
after the last product when all 27 candidates are ranked, and 34 cycles after
it when none is.

Sequencer and loader
~~~~~~~~~~~~~~~~~~~~

The sequencer decodes the winner and applies the stop rules in two cycles, and
raises ``iter_start`` or ``blend_start`` 3 cycles after ``iter_done``.

The loader registers each beat with its bank enables and word address. Banks
``u_mbank_00`` to ``u_mbank_12`` take the write bus from that register, and a
second register stage at the middle of the macro row drives the other six
banks (``u_mbank_20`` to ``u_mbank_22`` and the fixed banks), which are
therefore written one cycle later. The load is reported done two cycles after
the cycle that ends it, together with the last write. That cycle takes the
beat that closes the fixed slab, or the beat or the held-back mark at which a
framing error is found. For a retired descriptor it is the retire. That is
the cycle in which the load starts (the second cycle after the acceptance
cycle), or the cycle that takes the last beat of a lost pair while the
descriptor waits (section Errors and special data, Lost mark).

``s_vol_tready`` is the only output of the block that depends on an input in
the same cycle. It is 0 while a marked beat (``s_vol_tuser``) must wait, so
the path from ``s_vol_tuser`` to ``s_vol_tready`` passes through the block
without a register. With 250 ps outside on either side it has
714 − 250 − 250 − 21 = 193 ps inside, which is timed like any other port
path.

Blender
~~~~~~~

The blender pipeline is an input register, the ramp product, the weight, the
weighted difference, the packer, a buffer of four beats and the output
register. The gather is held back by credit. The blender counts the groups
issued and not yet sent, and admits (4 + 1) x 16 / ``LANES`` of them, five
beats' worth, which is 40 at two lanes. ``blend_done`` follows one cycle after
the beat with ``m_blend_tlast`` is taken. Without stalls a blend took 2,249
cycles at four lanes in the unit testbench, and 4,489 are expected at two.


Throughput and cycle budget
---------------------------

Iteration and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~

An iteration has 8,960 / ``LANES`` product cycles (4,480 at two lanes, 2,240
at four) plus the turnaround. The turnaround is the number of clk_core cycles
from the last product cycle of one iteration to the first product cycle of the
next, counted as the difference of the two cycle numbers. It must not exceed
160 cycles. The measured pipelines give the following, with T the last
product cycle and all 27 candidates ranked, which is the longest case.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Last product (``win_valid`` with ``win_last``)
     - T
   * - Readout, candidates 0 to 26 on ``cand_valid``
     - T + 3 to T + 29
   * - ``iter_done`` from the search
     - T + 80
   * - ``iter_start`` from the sequencer
     - T + 83
   * - First product (``win_valid`` with ``win_first``) from the gather
     - T + 89
   * - Bound
     - T + 160

The turnaround is therefore at most 89 cycles, 71 below the bound. With fewer
ranked candidates the tournament is shorter. With none ranked the search
stops, and no further iteration follows. Each stage added on the readout,
search or re-gather path adds a cycle to the turnaround, and these paths must
close at the clock rather than by added stages.

``vsr_correlator`` contains an assertion that counts clk_core cycles from a
product cycle with ``win_last`` to the next product cycle with ``win_first``
in the same pair, and fails when the count exceeds 160. The first iteration
of a pair follows the load and is not counted. The assertion is active in
all RTL simulations.

Pair
~~~~

The pair time is counted in clk_core cycles from the cycle in which the
pair's first volume beat is transferred to the cycle in which its last blended
beat is transferred, both included, with a source and a sink that never stall.
It is made of the load (2,304 moving and 768 fixed beats, 3,072 cycles), at
most eight iterations, and the blend of 8,960 / ``LANES`` cycles. The
specification's pair bound is

   pair cycles ≤ 3,072 + 9 x 8,960 / ``LANES`` + 8 x 160,

which is 44,672 cycles at two lanes. This is the load of 3,072 cycles, eight
iterations of 4,640 cycles (4,480 plus 160) and the blend of 4,480 cycles. At
four lanes the same formula gives 24,512 cycles, made of the load, eight
iterations of 2,400 cycles and a blend of 2,240.

The 8 x 160 = 1,280 cycles beyond the load, product and blend cycles carry
seven turnarounds, the fill from the last loaded beat to the first product,
and the tail from the last product of the eighth iteration to the last blended
beat. At the bound of 160 the seven turnarounds would take 1,120 cycles and
leave only 160 for fill and tail, so the turnaround bound alone does not hold
the pair bound and both are checked. At the measured turnaround of at most 89
cycles the seven turnarounds take at most 623 cycles.

The workload run of the testbench includes pairs that run all eight
iterations, and it prints for its longest pair the lines
``FIGURE pair_cycles``, ``FIGURE pair_iterations`` and ``FIGURE lanes``, each
followed by its value. Sign-off requires at least 8 iterations in that pair
and a non-negative margin 3,072 + 9 x 8,960 / lanes + 8 x 160 − pair cycles.
At two lanes the longest pair (case ``walk8_edge``, eight iterations) took
44,013 cycles, a margin of 659.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - SDC period
     - Domain
   * - ``clk_core``
     - 1.40 GHz
     - 714 ps
     - The engine and the core side of the crossings
   * - ``clk_reg``
     - 200 MHz
     - 5 ns
     - ``vsr_regs`` and the register side of the crossings

The two clocks are asynchronous, and the SDC clock names equal the port
names. Settings cross into the core domain, and status and counters cross back,
each as a held word with a toggle handshake. Only the toggles pass through
two-stage ``vsr_sync`` synchronizers. The held word is stable from before its
toggle is launched until the toggle has been answered, and its bits are
sampled without a synchronizer. The settings word (82 bits) carries
``CTRL.enable`` and the three ramps, and is sent after each settings write and
after each reset. The status word (84 bits) carries busy, ready, the pair
count, the last record and four two-bit counters of records with an error
flag (seam_error, short_slab, long_slab and lost_mark), and is sent again as
soon as the previous one has arrived. In release 1.0 the status word has 82
bits and no lost_mark counter.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 22 32

   * - Mode
     - ``clk_core``
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 714 ps
     - 0, case analysis
     - 0, case analysis
     - Operation
   * - ``shift``
     - 10 ns (100 MHz)
     - 1, case analysis
     - Timed as an input
     - Scan shift

Capture runs at the shift rate, and at-speed capture is not a signed-off mode.
In ``shift`` the test enable of the clock gates is ``scan_en``. If it were
held at 1, the timer would pass no clock edge through the gates and the flow
would not repair hold on gated shift paths. ``scan_en`` is therefore timed as
an input in ``shift``, and the constraints of the flow leave it free.

``vsr_clock_mux`` is built from two library cells, ``INVx1_ASAP7_75t_R`` and
``AO22x2_ASAP7_75t_R``, instantiated in the RTL. Written as logic, the mux was
mapped by synthesis to an ``OA222`` cell with a redundant term in both clocks,
through which ``clk_core`` reached the register domain whatever ``scan_mode``
held. Synthesis also carries no case analysis through the mux, so its
constraints define ``clk_reg`` at the mux output as well.


Scan and clock gating
---------------------

The block has full scan. All registers are rising-edge scan flops (SDFH
cells) with a synchronous reset where one is needed, and no register has an
asynchronous reset or set. Synthesis maps every register to DFFHQN, and the
scan twin replaces it after the floorplan. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. They are stitched by placement after the
cells are placed, and the longest chain is at most 5% longer than the
shortest. In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0.

With ``scan_mode`` at 1, ``vsr_clock_mux`` clocks the ``clk_reg`` domain
from ``clk_core``. Each chain then has one clock in ``shift`` and needs no
lockup latch. No chain ends on the first stage of a synchronizer. The first
stage then drives only its second stage, and a port load cannot shorten its
resolution time.

Clock gates are ``vsr_clock_gate`` instances (``ICGx1_ASAP7_75t_R``), and
each unit gates its wide registers on its enables. Each ``vsr_sram`` gates
its macro's clock on the macro's enable, so a macro gets a clock edge only
in a cycle in which ``ce_in`` is high, and on every edge while ``scan_en``
is 1. The bank clock run of the testbench checks this at each macro's clock
pin. The test enable of all
gates is ``scan_en``, and all registers shift. The synchronized reset of a
domain is ORed into the enable of each register gate in that domain. The
macro gates take no reset term, because a macro holds nothing that reset
must clear. A synchronous
reset acts only on a clock edge, and a register behind a closed gate gets
none. Without the OR, a gated valid register would keep its random start
value through reset, and ``m_blend_tvalid`` could be high with no pair running,
or unknown in four-state simulation. The one exception is the held word of a
crossing, which is kept out of reset. A toggle edge caused by a reset of the
source side can then only show the destination a word that was sent.


Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the pin.
Each is sampled in its domain by a ``vsr_reset_sync`` of two plain flops,
because the scan flops of the library have no asynchronous reset, and then
acts synchronously. In the core domain the synchronized reset is registered
once more for each unit (sequencer, loader, gather, correlator, search,
blender, result and the crossings), and in the register domain once. A
domain's registers therefore take their reset values at the fourth rising edge
of its clock after the pin falls, and run normally again from the fourth
rising edge after it rises. Both clocks must run while either reset is
asserted.

Each domain's registered reset crosses into the other domain through a
two-stage ``vsr_sync``. While either domain is in reset, both sides of all
handshakes are cleared.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain
     - Register domain
   * - ``rst_core_n`` alone
     - All control registers are cleared and the pair in progress is dropped.
       The sink may see an unterminated blended stream or record. The core
       copies of the settings take their reset values, and the pair count
       and the last record are cleared. The error counters are kept, and
       a record whose fourth word is taken at the edge at which the reset
       acts is still counted.
     - Register values and sticky bits are kept. On seeing the core reset the
       register side clears its side of the handshakes, acknowledges a
       pending settings write and clears its copies of busy, ``PAIRS``,
       ``LAST`` and ``LAST_FLAGS``. ``STATUS.ready`` reads 0 until the
       refresh after the reset is complete.
   * - ``rst_reg_n`` alone
     - The pair in progress finishes and its record is sent. No descriptor is
       accepted. The core clears its side of the handshakes, its pair count,
       its copy of the last record and its error counters.
     - All registers take their reset values, sticky bits included. A
       transfer not yet acknowledged is dropped.
   * - Both
     - As for ``rst_core_n`` alone.
     - As for ``rst_reg_n`` alone.

When either domain leaves reset, the register file sends all core-side
settings (``CTRL``, ``RAMP0``, ``RAMP1``, ``RAMP2``) again as one settings
word. A pending flag is set while either domain is in reset as seen from the
register side, and the word is launched when it ends. The core raises its
settings-ready flag (``STATUS.ready``) on the first settings word after its
own clear, and accepts no descriptor before. The core copies therefore equal
the register file whenever a descriptor is accepted. After a reset of the
register domain, ``CTRL.enable`` is 0 and must be set again before pairs
resume. After a reset of the core domain alone, the refresh restores the
settings and pairs resume without a register access.

The error counters are cleared only by a reset of the register domain, which
reaches them through a second two-stage ``vsr_sync`` without a reset of its
own, and the first status word after that reset only sets the register side's
baseline. A core reset keeps both the counters and the baseline, so no reset
sets a sticky bit, and a count that a core reset cut off from the register
side sets its sticky bit when the first status word after the reset lands.
The flags of a record are caught at the edge that takes its fourth word and
counted at the next edge, together with the pair count, so that one status
word carries every copy of the record. The register side shows the sticky
bits that a status word sets from the cycle in which that word is loaded.

No port accepts a transfer while the logic behind it is in reset. The values
and timing at the ports during and after each reset are given in the
LUZERN-VSR interface, section Resets.

Minimum length
~~~~~~~~~~~~~~

Either reset must stay asserted long enough for its domain to be cleared,
for the other domain to see it through its two-stage synchronizer and clear
its side of the handshakes, and for the cleared handshake signals to pass the
synchronizers back into the domain in reset. The worst cases below are counted
from the cycle in which the registered reset of the domain asserts. The pin
can be sampled one cycle of the domain clock late, and that cycle is added.
One clk_core cycle is 0.714 ns and one clk_reg cycle 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_core_n`` alone
     - Worst case
   * - The register domain samples the core reset (one edge to sample, two
       stages)
     - 3 clk_reg, 15.0 ns
   * - The register side clears its toggles, acknowledges a pending write and
       clears its status copies
     - 1 clk_reg, 5.0 ns
   * - The cleared toggles pass the core's two-stage synchronizers
     - 3 clk_core, 2.1 ns
   * - Sampling loss of the core reset synchronizer
     - 1 clk_core, 0.7 ns
   * - Total of the handshake path
     - 22.9 ns, 5 clk_reg cycles
   * - Core registers take the reset. The accumulator chains of the
       correlator have no clear and are emptied by shifting (section
       Pipelines, Correlator), in parallel with the path above
     - 27 clk_core plus 1 for sampling, 20.0 ns

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_reg_n`` alone
     - Worst case
   * - The core samples the register reset (one edge to sample, two stages)
     - 3 clk_core, 2.1 ns
   * - The core clears its toggles and stops accepting descriptors
     - 1 clk_core, 0.7 ns
   * - The cleared toggles pass the register domain's two-stage
       synchronizers
     - 3 clk_reg, 15.0 ns
   * - Register-domain registers take the reset
     - 1 clk_reg, within the above
   * - Sampling loss of the register reset synchronizer
     - 1 clk_reg, 5.0 ns
   * - Total
     - 22.9 ns, 5 clk_reg cycles

When both resets are asserted together, each domain clears itself and the
other's view of it in parallel, and the longer of the cases holds. The
derived need is 5 clk_reg cycles for either reset. The specification sets the
minimum at 8 clk_reg cycles (40 ns, 56 clk_core cycles) for either reset,
alone or together. This leaves three clk_reg cycles of margin on the
handshake paths and covers the 27 clk_core cycles that the accumulator chains
need. A shorter reset is outside the specification.


Errors and special data
-----------------------

A pair with a seam error is loaded in full but gets no search and no blend.
A framing error ends the pair's load at once, with no search and no blend.
Either record is sent right after the load with zero iterations, a zero shift
and zero num, den and den_f. Each pair's first beat carries ``s_vol_tuser``,
and the loader discards unmarked beats between pairs, so the next pair starts
in step after any framing error. A pair whose mark is lost is recognized by
its shape, and the descriptor that waits for it is retired with a record of
its own (section Lost mark).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Condition
     - Outcome
   * - Seam error
     - The descriptor's seam is 3
     - Pair consumed, no search or blend, flag seam_error, sticky bit
       seam error
   * - Short slab
     - ``s_vol_tlast`` arrives before the slab's beat count (2,304 moving,
       768 fixed), or a marked beat is offered before the fixed slab is
       complete
     - The pair's load ends at that beat, or just before the marked beat,
       which is not taken and opens the next pair. The beats taken are
       written to the banks. No search or
       blend, flag short_slab, sticky bit short slab
   * - Long slab
     - The slab reaches its beat count without ``s_vol_tlast``
     - The pair's load ends at the slab's last counted beat. No search or
       blend, flag long_slab, sticky bit long slab
   * - Lost mark
     - A pair arrives without ``s_vol_tuser`` on its first beat, is
       otherwise well framed, and starts directly after a beat with
       ``s_vol_tlast`` or after a core reset
     - The pair's beats are taken and discarded. The descriptor of that
       pair is retired without load, search or blend, flag lost_mark,
       sticky bit lost mark. Later descriptors stay in step
   * - Unmarked beats between pairs
     - Beats without ``s_vol_tuser`` after a pair's load is over, or after a
       descriptor is accepted and before its marked beat
     - Taken and discarded
   * - Flat slabs
     - The fixed slab, or the moving voxels paired with it, hold a single
       value, which gives num = 0 or den = 0 for all candidates
     - Unranked in iteration 1, with shift 0 and the center's num and den
       (both 0 when both slabs are flat). The blend runs at shift 0
   * - No positive candidate
     - num ≤ 0 for all candidates, for example moving = 255 − fixed, where
       the center has num = −den_f and den = den_f
     - Unranked in iteration 1, record as for flat slabs with the center's
       negative num. The blend runs at shift 0
   * - All-255 slabs
     - All sums at their largest values (Sfm = 582,624,000 over the interior)
     - No sum overflows at either ``LANES`` value. num = 0 and den = 0, so
       unranked in iteration 1 as for flat slabs

The seam error can come with one framing flag or with lost_mark. The two
framing flags and lost_mark exclude each other, because the first framing
error ends the load and a retired descriptor loads nothing.

Counting beats alone could not tell where a pair starts after an error. A
lost ``s_vol_tlast`` on a fixed slab made the loader discard the next pair's
moving slab, and every later pair then took its fixed slab as its moving
slab. A core reset in the middle of a slab had the same effect. With the
mark, the rest of such a pair is discarded and the next pair starts at its
mark.

Lost mark
~~~~~~~~~

Without its mark a pair cannot be loaded, because the mark is the only sign
of its first beat. Its beats are discarded as unmarked beats. The loader
recognizes the pair afterwards by its framing, and retires its descriptor so
that later descriptors stay matched with their own pairs.

The loader divides the accepted beats of the volume stream into segments.
Every beat counts, whether it is written or discarded and whether a
descriptor waits or not. A beat with ``s_vol_tlast`` ends a segment. A marked
beat starts a new one, and so does a core reset. Beats taken up to the edge at
which a core reset acts belong to the old segment. A segment is marked when it
started at a marked beat. The beat count of a segment saturates at 4,095.

A lost pair is an unmarked segment of exactly 2,304 beats that ends with
``s_vol_tlast``, followed directly by an unmarked segment of exactly 768 beats
that ends with ``s_vol_tlast``. It is recognized when the beat that ends the
second segment is taken. The loader counts the lost pairs that have not yet
retired a descriptor. The count holds at most 15, and a lost pair found while
it is 15 is not counted.

A descriptor is retired in the cycle in which its load starts if the count is
not zero, and the count drops by one. It is also retired in that cycle if the
cycle takes the last beat of a lost pair, and that lost pair is not counted.
When both hold, the count is unchanged. Otherwise the descriptor waits for its
marked beat, and the lost pair whose last beat is taken while it waits
retires it in that cycle, again without being counted. A descriptor therefore
never waits while the count is not zero, and ``s_vol_tready`` keeps the rule
of release 1.0. A retired descriptor loads nothing and gets no search and no
blend. Its record is sent at once, as for a framing error, with zero
iterations, a zero shift, zero num, den and den_f, the tag and seam of the
descriptor and the flag lost_mark (seam_error as well when the seam is 3). It
counts as a pair in ``PAIRS`` and ``LAST`` like any other record.

Descriptors are accepted one at a time and pairs arrive in the order of their
descriptors. A counted lost pair therefore belongs to the oldest descriptor
that has not yet met its pair. A lost pair that ends while an earlier pair is
still in its search or blend retires the next descriptor as its load starts.
A descriptor accepted in the middle of its lost pair, or before it, is
retired in the cycle that takes the pair's last beat, or as its load starts
if that beat was taken earlier.

Some faults still cannot be recovered without a new port, and the source must
avoid them. In each of the following the waiting descriptor takes a later
pair, and every later descriptor is matched with the data of the pair after
its own, as in release 1.0, until a core reset:

* a lost mark on a pair that also has a framing fault (a short or long slab,
  or a lost ``s_vol_tlast``),
* a lost mark on a pair whose first beat does not directly follow a beat with
  ``s_vol_tlast`` or a core reset, for example a pair after a fixed slab whose
  ``s_vol_tlast`` was lost, or after unmarked beats without
  ``s_vol_tlast``,
* more than 15 lost pairs pending at once, where each one beyond the
  fifteenth is not counted,
* a core reset after a lost pair was taken but before its descriptor was
  accepted, because the reset clears the count and drops no descriptor.

Two further cases retire a descriptor that would have met its own pair.
Unmarked data that has the shape of a pair but belongs to no descriptor is
counted as a lost pair. A core reset that leaves exactly 2,304 unmarked beats
ahead of a slab end, for example inside the rest of a long slab, starts a
segment that passes for a moving slab.

A core reset inside a lost pair leaves a remainder shorter than a slab, which
is not recognized. Where the pair's descriptor was already accepted, the reset
drops it together with the count, and the next descriptor stays in step.
A pair whose beats stop short without ``s_vol_tlast`` waits until more beats
or the next mark arrive, because the block has no timeout.

In release 1.0 a pair whose mark is lost is discarded, and the waiting
descriptor takes the next pair's beats, so every later descriptor is matched
with the data of the pair after its own until a core reset. Release 1.0 has
no flag lost_mark and no sticky bit lost mark.


Floorplan
---------

Size
~~~~

The first synthesis count set ``LANES``. The full design, with all twelve
banks, was synthesized at both accepted values (the run record First
synthesis count).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - Cells
     - 69,990
     - 96,946
   * - Registers
     - 15,387
     - 19,502
   * - Distance from the planned 80,000
     - 10,010
     - 16,946

The two-lane count is nearer 80,000, so ``vsr_top`` is built with
``LANES`` = 2 and the outline is derived from the two-lane netlist. Before
synthesis the cells were estimated as below for four lanes. The four-lane
count came out 11% above that estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part, four lanes
     - Estimated cells
   * - Correlator, 108 multipliers and 54 column accumulators
     - 55,000
   * - Search, one cross-product multiplier
     - 17,000
   * - Gather, read registers and window
     - 7,000
   * - Loader, blender and packer
     - 3,000
   * - Sequencer, registers, crossings and result
     - 2,000
   * - Hold buffers at the macro inputs
     - 3,000
   * - Total
     - 87,000

The hold buffers in this estimate are too few. About five buffers on each of
the 138 inputs of a macro (8 address bits, 128 data bits, write and chip
enable) give about 8,300 cells for the twelve macros. They are added after
the clock tree and are not in the synthesized count.

Outline
~~~~~~~

The outline was set at the RTL freeze by a starting utilization of 63%,
counted over cells, taps and macros, and is fixed in the floorplan settings
since then. A later netlist moves the utilization, not the outline. The macro
row sets the least width, 12 macros x 16.72 um + 6 channels x 10 um + 2 ends x
1 um = 262.64 um. The table gives the derivation from the estimate and from
the netlist of the freeze (70,133 synthesized cells at two lanes).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - From the estimate
     - At the RTL freeze
   * - Standard cells
     - 88,000 at about 0.14 um², 12,320 um² with taps
     - 11,533 um² at the size of their scan flops
   * - Taps
     - In the cells above
     - 175 um²
   * - Macros
     - 12 x 16.72 x 84 um, 16,854 um²
     - 16,854 um²
   * - Area to place
     - 29,174 um²
     - 28,562 um²
   * - Core area at 63%
     - 46,300 um²
     - 45,345 um²
   * - Height
     - 46,300 / 263 = 176 um
     - 632 rows, 170.64 um
   * - Width
     - 263 um
     - 265.734 um
   * - Ratio
     - 1.49:1
     - 1.56:1
   * - Channels
     - 10 um
     - 10.46 um
   * - Band under the macro row
     - 92 um
     - 86.64 um

Every register counts at the size of its SDFH scan flop, because the scan
swap follows the floorplan. At 1.5:1 the core would be narrower than the
macro row, so the row sets the width. The height is the area divided by that
width, rounded down to a whole set of eight rows (2.16 um). Sets of eight rows
keep the north edge and the macros' M4 pins on the 48 nm grid of the M4
tracks. This gives 79 sets, 632 rows and 170.64 um. The width then makes up
the area, rounded up to whole sites of 0.054 um, and comes to 265.734 um. The
core sits 2.16 um inside the die on every side, so the die is 270.054 x
174.96 um (47,249 um²), within the specification's 47,300 um². The floorplan
check reports the starting utilization of each new netlist against 63%.

Macros
~~~~~~

The twelve macros form one row along the north edge of the core, flush with
it, with their lower edge at y = 88.8 um in die coordinates. The row is made
of six abutting groups, each a macro in ``MY``, a channel and a macro in
``R0``, with 1 um from the row to each side edge. The group pitch is the core
width less the two ends, divided by six and rounded down to whole sites,
43.902 um. That leaves 43.902 − 2 x 16.72 = 10.46 um for each channel. In
``R0`` the pins of the macro lie on its west edge. Both macros of a group then
face their channel, and each channel takes the pins of two macros. The read
data pins lie in the lowest 37 um of the pin edge, nearest the logic, and the
read registers and aligners of both macros stand in the channel.

The channels also hold the hold buffers for the 50 ps hold time of the macro
inputs. A soft blockage over each channel holds placement to 40% density
there, to leave room for them. Each macro has a halo of 1 um, and tap cells
stand every 25 um.

From west to east the row holds the moving banks ``u_mbank_00``,
``u_mbank_01``, ``u_mbank_02``, ``u_mbank_10`` up to ``u_mbank_22``, then the
fixed banks ``u_fbank_0`` to ``u_fbank_2``.

Logic
~~~~~

The window sits below the middle of the moving banks, and the correlator
lanes fill the band under the row. The search lies east of the correlator.
The blender and the result unit lie along the east edge beside their ports.
The loader lies at the west edge beside the input ports, and its write bus
runs east along the bottom of the macro row with one register stage at the
middle of the row. The six western banks take the bus before that stage and
the six eastern banks after it. The register file and the crossings lie near
the south-west corner, beside the clock and reset pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 56 20

   * - Edge
     - Length
     - Ports
     - Pins
   * - West
     - 170.64 um
     - ``s_vol_*`` (132), ``s_desc_*`` (66)
     - 198
   * - East
     - 170.64 um
     - ``m_blend_*`` (131), ``m_res_*`` (67)
     - 198
   * - South
     - 265.73 um
     - ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``, ``reg_*``
       (75), ``scan_*`` (34)
     - 113
   * - North
     - 265.73 um
     - None, the macro row is flush with this edge
     - 0

The stream pins on the west and east edges lie below the macro row.
``clk_core`` is placed on the south edge 5 um from the south-west corner,
where the clock generator of the chip sits beside the memory PHY, and
``rst_core_n`` at 9 um. The register port with ``clk_reg`` and ``rst_reg_n``
follows from 15 um to 109 um, and the scan ports take the rest of the south
edge. Pins on the west and east edges use M4 and M6, and pins on the south
edge M5 and M7.

Layers
~~~~~~

Signals are routed on M2 to M7, and M1 carries only the router's access to
cell pins. A router jog on M1 over a cell pin once left a V0 narrower than
its M1 (rule V0.M1.AUX.3). The supply grid has rails on M1 and M2 and
straps on M8 and M9 only, with via stacks down to the rails and to the M4
supply pins of the macros.


Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 48 19 19

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Rails along the cell rows
     - 0.018 um
     - 0.27 um
   * - M8
     - Straps over the cells, each on a rail of its own net
     - 0.40 um
     - 1.62 um
   * - M8
     - Straps over the macros, following their supply pins
     - 0.48 um
     - 2.304 um
   * - M9
     - Straps over the whole core
     - 0.46 um
     - 1.2 um

Most of the drop is in M9 and then in M8. M9 straps under 0.5 um wide may
stand 0.04 um apart, where wider ones need 0.5 um, so narrow straps at a
0.14 um gap cover most of the layer. The M8 to M9 via arrays keep to three
by three cuts, so that their middle cut is the one of the stack beneath and
no two cuts crowd each other (V8 spacing). The stacks from the rails to M9 use one cut and metal of the least
width on M3 to M7, so that they block little routing under each strap. Each
M8 strap lies three rows from the strap of the other net and is narrow enough
to clear that net's stacks one row away. Over the macros the M8 straps follow
the M4 supply pins, which repeat every 0.768 um. Cuts are placed at a pitch of
0.114 um.

For IR analysis each macro draws 2 mW on top of the power that its Liberty
view gives, and the standard cells draw the power of the testbench workload.
Each macro's clock passes a gate on its access enable, so its clock power is
drawn only in access cycles (0.32 to 0.65 mW a bank on the workload, in the
release run of 1.2). The
chip feeds each rail on its M9 straps at one 40 um grid of points centred on
the die, 7 columns by 5 rows, each point on the nearest strap of its own net.
The static drop must stay within 3% on each rail. The drop of the chip grid
down to those points adds to it and is budgeted at chip level. The release
run of 1.2 reads 1.66% on VDD and 1.53% on VSS at the closed design (run
record Release 1.2 sign-off run).


Clock tree
----------

``clk_core`` enters at the south-west corner. A buffered trunk on M6 and M7,
with double width and spacing, runs from the pin to the center of the band,
about 130 um east and 45 um north of the pin. The tree is built from there over
the band and up the channels. The SRAM clock pins are hung on the register
tree and balanced with it after it is built.

Insertion delay is at most 380 ps and skew at most 60 ps at the slow corner,
over register and SRAM clock pins. Port budgets count from the mean clock
arrival at the registers. The registers on port paths are therefore kept within
the port skew that sign-off allows around that mean.

The ``clk_reg`` tree is small and stays near the south-west corner. In
``shift`` it is driven from ``clk_core`` through ``vsr_clock_mux``.


Timing targets
--------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - ``func``
     - 714 ps
     - 21 ps
     - 10 ps
   * - ``clk_reg``
     - ``func``
     - 5 ns
     - 150 ps
     - 10 ps
   * - ``clk_core``
     - ``shift``
     - 10 ns
     - 21 ps
     - 10 ps

Both modes are timed at the SS corner (0.63 V, 100 C) and the FF corner, with
extracted parasitics and 5% on-chip variation.

Ports
~~~~~

Each interface has one budget, the external delay in ``func`` counted from
the mean clock arrival. The ready signal of an interface runs the other way
and carries the same budget, because it joins the same neighbour over the
same wire, and because each port must be timed against a stated figure.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Interface
     - Budget
     - Left inside the block (period − budget − setup uncertainty)
   * - Volume stream ``s_vol_*``
     - 250 ps
     - 443 ps
   * - Descriptors ``s_desc_*``
     - 285 ps
     - 408 ps
   * - Blended stream ``m_blend_*``
     - 355 ps
     - 338 ps
   * - Result records ``m_res_*``
     - 320 ps
     - 373 ps
   * - Register port ``reg_*``
     - 2.0 ns
     - 2,850 ps
   * - Scan ``scan_*``, every mode
     - 30% of the period (214 ps in ``func``, 3.0 ns in ``shift``)
     - 479 ps in ``func``, 6,979 ps in ``shift``

In ``shift`` the other timed ports also have 30% of the period, 3.0 ns.
Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs drive 5 fF, which
stands for about 25 um of wire to the neighbouring block and its input buffer.
Each switching input drives a single buffer inside the block, placed after
the scan chains are stitched, so that no port meets logic or a scan input
directly.
The reset pins are asynchronous.

Crossings
~~~~~~~~~

Paths between the two clock domains, and from the reset pins to their
synchronizers, have a maximum delay of 714 ps with clock latency ignored and no
hold check. A held word must settle before its toggle has passed the
two-stage synchronizer, and one clk_core period is shorter than that in both
directions. In ``shift`` the reset pins have a maximum delay of 3,000 ps, and
the ``clk_reg`` port is held by case analysis, since no register is clocked by
it in that mode.

SRAM
~~~~

The macro has only a typical timing view, and sign-off derates it by 10%. Its
clock-to-output of 218 ps then becomes 240 ps, which leaves
714 − 240 − 21 = 453 ps for the wire to the read register, that register's
setup time and the clock skew, about 400 ps in practice. These figures are
estimates, because they rest on the typical-only view. The macro inputs need
50 ps of hold, which hold buffers in the channels provide.


Closing ECO
-----------

The last timing misses are repaired by an ECO stage on the routed database,
before the Vt recovery. It times both modes at both corners with sign-off's
own constraints on extracted wires. It repairs setup with a margin of 3 ps
and then hold with a margin of 10 ps, and SLVT cells stay barred. An end
that is still short of hold gets a buffer of its own, unless its setup slack
is below 40 ps in any scene. Only the nets of added, resized or moved cells
are routed again. The repair is needed mainly for hold in ``shift``, where
the register domain is clocked through ``vsr_clock_mux`` and the links from
``scan_in`` into register-domain chain heads are about 60 ps shorter than
their clock.

In the flow's own constraints, the paths from ``scan_en`` to ``clk_reg``
registers have no setup check. ``scan_en`` switches only in ``shift``, where
the register domain runs on ``clk_core``, so that setup exists in neither
mode of sign-off. These paths are timed by sign-off in ``shift``.


Vt mix
------

Synthesis uses RVT, LVT and SLVT cells. SLVT cells must stay at or below 28%
of the standard cells at every stage of the flow, tap and fill cells excluded.
The two-lane synthesis gave 65.3% RVT, 20.5% LVT and 14.3% SLVT.

After the design is closed, the Vt recovery ECO (level ``vsr_vt_recovery``)
swaps cells with slack to RVT on the closed database until RVT cells are at
least 35% of the standard cells, tap and fill cells excluded. Setup and hold
must still be met in ``func`` and ``shift`` at both corners, and the SLVT
limit still holds. The ECO records the TT leakage before and after the swap.
It runs on the closed database as a script, and the RTL and scripts of the
closed design stay as they are. It is signed off against the same limits as
the closed design.


RTL freeze
----------

The RTL was frozen at commit 36f8022. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit and in
the run records. One change followed, at commit 27a8738: the pair mark on
``s_vol_tuser`` and the end of a pair at its first framing error, for case R1
of the second review (LUZERN-VSR design review, section Second review). It
was checked by the eleven testbench runs, coverage and mutants before it
landed.

At freeze the following had been run on that RTL:

* the nine testbench runs at two lanes, with line and branch coverage above
  90% and mutants (29 of 30 and 18 of 20 caught),
* the four-state reset run and the scan shift run through all 16 chains of
  the routed netlist,
* equivalence of the routed netlist with the RTL,
* a whole sign-off run on the routed design in both modes, recorded in the
  run record First sign-off run.

The misses of that run are hold in ``shift`` on three scan links into the
register domain, 21 input ports without a buffer, the static IR drop (3.7%
on VDD and 4.4% on VSS) and one DRC marker left by the router. None of them
calls for an RTL change. Figures that rest on the typical-only SRAM view are
estimates.

Release 1.1 changes the RTL for the lost mark (section Errors and special
data, Lost mark), a fault of release 1.0 that its own specification lists.
The change is confined to the loader (segment and lost pair counts, the
retire), the sequencer (flag lost_mark and its record counter), the status
word and the register file (``STATUS`` bit 11, ``ID`` version 0x02). The RTL
of release 1.0 stays as released, and the change is applied as a patch to a
copy of it for the functional ECO level ``vsr_eco1``.

Release 1.2 mends the status crossing (section Resets). The error counters
move out of the core reset and count a record at the edge after the one that
takes its fourth word, and the register side keeps its baseline through a
core reset and shows the sticky bits with the word that sets them. The
change touches the sequencer, the result unit, the register file and the
top level. The lost-mark change is part of the RTL since release 1.2, and
both levels are laid out anew from that RTL.
