LUZERN-VSR interface
====================

``vsr_top`` has two clock and reset pairs, four streaming interfaces in the
``clk_core`` domain, a register port in the ``clk_reg`` domain and the scan
ports. A pair is started by a descriptor, its two slabs arrive on the volume
stream, the blended interior leaves on the blended stream, and a four-word
record closes the pair. Every stream, link and register-port output except
``s_vol_tready`` is driven by a register, so none depends on an input in the
same cycle. ``s_vol_tready`` also depends on ``s_vol_tuser`` in the same cycle
(section Volume stream).

The arithmetic behind the blended voxels and the record values is given in
the LUZERN-VSR specification, sections Search and Blend. The testbench takes
the expected values for its cases from the reference model.

This interface is that of release 1.2, the levels ``vsr`` and
``vsr_vt_recovery``. Release 1.1, the level ``vsr_eco1``, has the same ports,
registers and timing, but a record taken shortly before a core reset can
lose its sticky bit there, and ``STATUS`` can show busy fallen one
``clk_reg`` cycle before the record's sticky bit. Release 1.0 has the same
ports and timing. It differs in the handling of a pair whose mark is lost
(sections Volume stream and Result record), in record flag bit 6 and
``STATUS`` bit 11, which it lacks, and in the ``ID`` version, which reads
0x01. Releases 1.1 and 1.2 both read version 0x02.


Ports
-----

Budgets are the external delays in mode ``func``. A ready signal carries the
budget of its interface. In mode ``shift`` the timed ports have 30% of the
10 ns period.

Each budget counts from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The chip's clock tree must therefore reach
the neighbouring registers at that mean arrival, which is the block's
insertion delay (313 ps for ``clk_core`` at SS in the first sign-off run) and
which the block's timing views carry. Counted from the ``clk_core`` pin, the
east outputs would leave 338 ps and 373 ps for the insertion delay, the
clock-to-output time and the output buffer, which no register on that tree
meets. In the same run, ``m_res_last`` missed such a budget by 224 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 11 11 11 30

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     -
     - Core clock, 1.40 GHz, within 20 um of the south-west corner
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     -
     - Core domain reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     -
     - Register clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     -
     - Register domain reset, active low
   * - ``s_vol_tdata``
     - in
     - 128
     - core
     - west
     - 250 ps
     - 16 voxels of one row
   * - ``s_vol_tvalid``
     - in
     - 1
     - core
     - west
     - 250 ps
     - Beat valid
   * - ``s_vol_tlast``
     - in
     - 1
     - core
     - west
     - 250 ps
     - Last beat of a slab
   * - ``s_vol_tuser``
     - in
     - 1
     - core
     - west
     - 250 ps
     - First beat of a pair
   * - ``s_vol_tready``
     - out
     - 1
     - core
     - west
     - 250 ps
     - Beat accepted
   * - ``s_desc_data``
     - in
     - 64
     - core
     - west
     - 285 ps
     - Descriptor
   * - ``s_desc_valid``
     - in
     - 1
     - core
     - west
     - 285 ps
     - Descriptor valid
   * - ``s_desc_ready``
     - out
     - 1
     - core
     - west
     - 285 ps
     - Descriptor accepted
   * - ``m_blend_tdata``
     - out
     - 128
     - core
     - east
     - 355 ps
     - 16 blended voxels
   * - ``m_blend_tvalid``
     - out
     - 1
     - core
     - east
     - 355 ps
     - Beat valid
   * - ``m_blend_tlast``
     - out
     - 1
     - core
     - east
     - 355 ps
     - Last beat of a pair (beat 559)
   * - ``m_blend_tready``
     - in
     - 1
     - core
     - east
     - 355 ps
     - Beat accepted by the sink
   * - ``m_res_data``
     - out
     - 64
     - core
     - east
     - 320 ps
     - Record word
   * - ``m_res_valid``
     - out
     - 1
     - core
     - east
     - 320 ps
     - Record word valid
   * - ``m_res_last``
     - out
     - 1
     - core
     - east
     - 320 ps
     - Fourth record word
   * - ``m_res_ready``
     - in
     - 1
     - core
     - east
     - 320 ps
     - Record word accepted by the sink
   * - ``reg_req``
     - in
     - 1
     - reg
     - south
     - 2.0 ns
     - Request
   * - ``reg_we``
     - in
     - 1
     - reg
     - south
     - 2.0 ns
     - Write when 1, read when 0
   * - ``reg_addr``
     - in
     - 8
     - reg
     - south
     - 2.0 ns
     - Byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - south
     - 2.0 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - south
     - 2.0 ns
     - Transfer complete
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - south
     - 2.0 ns
     - Read data, 0 outside the acknowledge of a read
   * - ``scan_en``
     - in
     - 1
     - core
     - south
     - 30%
     - Scan shift enable and test enable of every clock gate, 0 in operation
   * - ``scan_mode``
     - in
     - 1
     - core
     - south
     - 30%
     - Test clocking, selects ``clk_core`` for the register domain, 0 in
       operation
   * - ``scan_in``
     - in
     - 16
     - core
     - south
     - 30%
     - Chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 16
     - core
     - south
     - 30%
     - Chain outputs, 0 in the RTL

The ``scan_*`` budget is 30% of the period in both modes. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF.


Handshakes
----------

On the volume stream, the descriptor link, the blended stream and the record
link, a transfer takes place on a rising edge of ``clk_core`` at which valid
and ready are both 1. While valid is 1 and ready is 0, the source keeps valid
at 1 and its data, last flag and other payload unchanged. The block keeps this
rule on ``m_blend_*`` and ``m_res_*``, and the sources of ``s_vol_*`` and
``s_desc_*`` must keep it. A source may raise valid in any cycle, and a gap of
any length may separate two transfers. The block's ready outputs do not wait
for valid and may be 1 before valid rises.

The block has no timeout. A source that never sends, or a sink that never
takes, holds the block at that point.


Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - Returned in the record and in ``LAST``
   * - 17:16
     - seam
     - Seam index 0 to 2, which selects ``RAMP0`` to ``RAMP2``. Seam 3 is an
       error
   * - 63:18
     -
     - Reserved, ignored

``s_desc_ready`` is 1 only while all of these hold:

* both domains are out of reset,
* the settings refresh after the last reset is complete (``STATUS.ready``),
* ``CTRL.enable`` is 1 in the core copy,
* no pair is in progress.

A pair is in progress from the acceptance of its descriptor until its
record's fourth word has been taken. The ramp of the descriptor's seam is
sampled in the acceptance cycle and holds for the whole pair. For seam 3 no
ramp is used.

``s_desc_ready`` is also 0 for one cycle after each settings word lands in the
core, which happens after every write to ``CTRL`` or ``RAMPn`` and in the
refresh after a reset. A descriptor transferred at the edge at which the word
lands takes the old settings, and one transferred later takes the new ones.


Volume stream
-------------

A beat carries 16 consecutive voxels of one row. Voxel x0 + j of the row is in
bits 8j + 7 to 8j of ``s_vol_tdata``, with x0 a multiple of 16. Each slab is
sent in raster order, x fastest, then y, then z, so beat k of a slab holds
x0 = 16 (k mod 4), y = (k div 4) mod 48 and z = k div 192.

A pair is the moving slab (2,304 beats, 12 planes) followed by the fixed slab
(768 beats, 4 planes). ``s_vol_tuser`` is 1 on the first beat of the moving
slab, which marks the start of the pair, and 0 on every other beat.
``s_vol_tlast`` is 1 on the last beat of each slab. The beats are written to the SRAM banks as below, and byte x mod 16 of the word
holds voxel x.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Slab
     - Beats
     - Bank
     - Word address
   * - Moving
     - 2,304
     - ``u_mbank_<y mod 3><z mod 3>``
     - 64 (z div 3) + 4 (y div 3) + x0 div 16
   * - Fixed
     - 768
     - ``u_fbank_<y mod 3>``
     - 64 z + 4 (y div 3) + x0 div 16

A marked beat (``s_vol_tuser`` at 1) is taken only as the first beat of a
pair whose descriptor has been accepted. From edge E + 2 after the acceptance
at edge E (see Latencies) until that beat, ``s_vol_tready`` is 1, and unmarked
beats are taken and discarded. A descriptor retired for a lost pair (see
below) takes no marked beat, and ``s_vol_tready`` is 1 for it only until the
retire. At all other times while the core domain is out of reset,
``s_vol_tready`` is the inverse of ``s_vol_tuser`` in the same cycle. A marked
beat is then held back, and an unmarked beat is taken. Unmarked beats taken
between pairs are discarded, so the block takes one beat in every cycle in
which ``s_vol_tvalid`` is 1 and ``s_vol_tuser`` is 0. Note that
``s_vol_tready`` depends on ``s_vol_tuser`` without a register between them.
While ``s_vol_tvalid`` is 0 no beat is offered and the other inputs of the
stream are ignored, except that ``s_vol_tready`` still follows
``s_vol_tuser``.

The slabs are framed by ``s_vol_tlast`` and by the next pair's mark. The load
of a pair is over at the first of these events, and the events other than the
first are framing errors:

* ``s_vol_tlast`` on the last beat of the fixed slab. The pair is complete.
* ``s_vol_tlast`` on a beat before the slab's beat count. The slab is short.
* A slab reaches its beat count without ``s_vol_tlast``. The slab is long, and
  its last counted beat ends the pair.
* A marked beat is offered before the fixed slab is complete. The slab in
  progress is short. The marked beat is not taken and opens the next pair.

``s_vol_tlast`` on the last beat of the moving slab starts the fixed slab.
After a framing error the rest of the pair's beats carry no mark, so they are
taken and discarded, and the next pair starts at its mark. A lost
``s_vol_tlast``, missing or extra beats, and a core reset in the middle of a
slab therefore cost only the pair concerned. Outcomes are given under Result
record.

The mark is the only way in which the block finds a pair's first beat. If the
mark of a pair is lost, its beats are taken and discarded like any unmarked
beats. The block then recognizes the pair by its framing and retires its
descriptor. The accepted beats are divided into segments. A beat with
``s_vol_tlast`` ends a segment, and a taken marked beat or a core reset starts
a new one. Beats taken up to the edge at which a core reset acts belong to
the old segment. Every taken beat counts, whether it is written or discarded. An
unmarked segment of exactly 2,304 beats ending with ``s_vol_tlast``, followed
directly by an unmarked segment of exactly 768 beats ending with
``s_vol_tlast``, is a lost pair. It is counted as pending when the beat that
ends it is taken, unless it retires a descriptor at that edge (see below). At
most 15 lost pairs are held pending, and one found while 15 are pending is not
counted.

A descriptor accepted at edge E is retired at edge E + 2, before it waits
for its marked beat, if a lost pair is pending after edge E + 1. The pending
count then drops by one. It is also retired at edge E + 2 if the beat
transferred at that edge ends a lost pair, and that lost pair is not counted.
Otherwise the descriptor waits, and the beat that ends a lost pair while it
waits retires it at the edge at which that beat is transferred. That lost
pair is not counted either. No descriptor therefore waits while a lost pair
is pending. A retired descriptor loads nothing and its record follows at once
(see Latencies and Result record). A marked beat offered while a lost pair is
pending is held back and waits for the next descriptor. Because descriptors
are accepted one at a time and pairs arrive in descriptor order, a lost pair
found while an earlier pair is still running retires the next descriptor two
edges after it is accepted. A descriptor accepted before or in the middle of
its lost pair is retired at the edge that transfers the pair's last beat, or
at edge E + 2 if that beat comes earlier.

Some faults are not recovered. A lost mark on a pair that also has a framing
fault, or on a pair whose first beat does not directly follow a beat with
``s_vol_tlast`` or a core reset, is not recognized, and neither is a lost pair
beyond the fifteenth pending. The waiting descriptor then takes the beats of
the next marked pair, and every later record belongs to the descriptor before
it until a core reset. Unmarked data with the shape of a pair that belongs to
no descriptor retires a descriptor that would have met its own pair, and so
can the beats left after a core reset if exactly 2,304 of them precede a slab
end. A pair whose beats stop before its beat counts, without
``s_vol_tlast``, waits for more beats until the next mark arrives.

In release 1.0 a pair whose mark is lost is discarded and no descriptor is
retired. The waiting descriptor takes the beats of the next marked pair, so
every later record belongs to the descriptor before it until a core reset.


Blended stream
--------------

The blended stream carries the 8,960 voxels of the fixed interior (x 4 to 59,
y 4 to 43, z 0 to 3) in raster order, x fastest. Voxels are packed 16 to a beat
in that order without regard to rows. Interior voxel i lies at
x = 4 + (i mod 56), y = 4 + ((i div 56) mod 40) and z = i div 2,240, and beat b
holds voxels 16b to 16b + 15, with voxel 16b + j in bits 8j + 7 to 8j of
``m_blend_tdata``. A pair has 560 beats, and ``m_blend_tlast`` is 1 on beat
559 only.

The blended beats of a pair follow its search. A pair with a seam or framing
error sends no blended beats. ``m_blend_tvalid`` may be 0 between beats, and
``m_blend_tready`` may be 0 in any cycle. Backpressure stalls the blend
without losing or repeating a voxel.


Result record
-------------

Every accepted descriptor yields one record of four words on ``m_res_data``,
sent in order, with ``m_res_last`` at 1 on the fourth word only.
``m_res_valid`` may be 0 between words. For a pair with blended beats, the
first word is offered only after the last blended beat has been taken. For a
pair with a seam or framing error, it is offered once the pair's load is over,
and for a descriptor retired for a lost mark once it is retired (see Volume
stream).

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 56

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 15:0
     - tag
     - From the descriptor
   * - 0
     - 17:16
     - seam
     - From the descriptor, 3 included
   * - 0
     - 23:18
     -
     - 0
   * - 0
     - 31:24
     - flags
     - See below
   * - 0
     - 35:32
     - iterations
     - Search iterations run, 1 to 8, or 0 for an error pair or a retired
       descriptor
   * - 0
     - 39:36
     -
     - 0
   * - 0
     - 43:40
     - sx
     - Final shift in x, signed, −3 to 3
   * - 0
     - 47:44
     - sy
     - Final shift in y, signed, −3 to 3
   * - 0
     - 51:48
     - sz
     - Final shift in z, signed, −3 to 3
   * - 0
     - 63:52
     -
     - 0
   * - 1
     - 63:0
     - num
     - num of the final shift, sign-extended
   * - 2
     - 63:0
     - den
     - den of the final shift, zero above bit 40
   * - 3
     - 63:0
     - den_f
     - den_f of the pair, zero above bit 40

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Flag bit
     - Name
     - Set when
   * - 0
     - seam_error
     - The descriptor's seam is 3
   * - 1
     - short_slab
     - A slab of the pair was short, or a marked beat came before the fixed
       slab was complete
   * - 2
     - long_slab
     - A slab of the pair reached its beat count without ``s_vol_tlast``
   * - 3
     - unranked
     - An iteration found no ranked candidate
   * - 4
     - edge
     - The search stopped because a shift component reached ±3
   * - 5
     - limit
     - The search stopped after its eighth iteration
   * - 6
     - lost_mark
     - The descriptor was retired for a lost pair (section Volume stream)
   * - 7
     -
     - Always 0

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 20 22

   * - Outcome
     - Flags
     - Iterations
     - Shift
     - num, den
   * - Converged
     - none of 3 to 5
     - 1 to 8
     - Last center
     - Of the center
   * - Stopped at ±3 or after eight iterations
     - edge, limit or both
     - 1 to 8
     - Last center
     - Of the last winner
   * - No ranked candidate
     - unranked
     - 1
     - 0
     - Of the center, may be 0 or negative
   * - Seam or framing error
     - bits 0 to 2 as found
     - 0
     - 0
     - 0, and den_f 0
   * - Lost mark
     - lost_mark, and seam_error if the seam is 3
     - 0
     - 0
     - 0, and den_f 0

The seam error can occur with either framing flag or with lost_mark. The
framing flags and lost_mark exclude each other, because the first framing
error ends the pair and a retired descriptor loads nothing. Bits 3 to 5 are
never set with bits 0 to 2 or bit 6. In release 1.0 bit 6 is always 0.
The flag unranked can only arise in the first iteration, because from the
second iteration on the center is the previous winner and is ranked again.


Latencies
---------

The block's outputs respond to the transfers below after a fixed number of
rising edges of ``clk_core``. E is the edge at which the transfer takes place,
and an output that changes at edge E + n has its new value in the cycle that
begins at that edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer at edge E
     - Response
   * - Descriptor
     - ``s_desc_ready`` falls at E. ``s_vol_tready`` rises at E + 2, so the
       first beat can be transferred at E + 3
   * - Beat that ends the pair's load, or the edge that ends the cycle in
       which a marked beat ends it
     - From E on, ``s_vol_tready`` is the inverse of ``s_vol_tuser``
   * - Same edge, in a pair with a seam or framing error
     - ``m_res_valid`` rises with the first record word at E + 4
   * - Beat that ends a lost pair while a descriptor waits for its marked
       beat
     - The descriptor is retired at E. From E on, ``s_vol_tready`` is the
       inverse of ``s_vol_tuser``, and ``m_res_valid`` rises with the first
       record word at E + 4
   * - Descriptor, with a lost pair pending after E + 1 or ending with the
       beat at E + 2
     - ``s_desc_ready`` falls at E and the descriptor is retired at E + 2.
       ``s_vol_tready`` stays the inverse of ``s_vol_tuser``, and
       ``m_res_valid`` rises with the first record word at E + 6
   * - Last blended beat
     - ``m_res_valid`` rises with the first record word at E + 3
   * - Fourth record word
     - ``s_desc_ready`` rises at E + 2 if the other conditions under
       Descriptor hold

The time from the last volume beat to the first blended beat depends on the
search and is given in the LUZERN-VSR specification, section Throughput and
cycle budget.


Register port
-------------

The register port runs on ``clk_reg``. A transfer starts in the cycle in which
``reg_req`` rises, or in the cycle after an acknowledge if ``reg_req`` is
still 1. The requester holds ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` unchanged from the start until the acknowledge. A transfer
completes in the cycle in which ``reg_req`` and ``reg_ack`` are both 1, and
``reg_ack`` is 1 for exactly one cycle per transfer.

``reg_rdata`` holds the read value in the acknowledge cycle of a read and is 0
in every other cycle. For a transfer that starts in cycle t, the acknowledge
comes as below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Acknowledge
   * - Read, write to a register that is not core-side, or any access to an
       address outside the map
     - Cycle t + 1
   * - Write to a core-side register (``CTRL``, ``RAMP0`` to ``RAMP2``)
     - Once a settings transfer launched after the write has landed in the
       core. This is cycle t + 5 at 1.40 GHz, one cycle later when a
       synchronizer samples late, and one transfer later when the refresh is
       in flight. Never later than cycle t + 64
   * - Write to a core-side register that starts while ``rst_core_n`` is low
       and at least 5 ``clk_reg`` cycles after it fell
     - Cycle t + 2. The refresh after the core reset carries the value

A core-side write that is still waiting when ``rst_core_n`` falls is
acknowledged no later than 6 ``clk_reg`` cycles after the fall, and the
refresh carries its value as well. A core-side write that starts while
``rst_core_n`` is low but less than 5 ``clk_reg`` cycles after it fell is
acknowledged no later than cycle t + 4. An address outside the map reads 0 and
ignores writes.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 18 34

   * - Offset
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ``ID``
     - read only
     - 0x5652_02LL
     - Identification and ``LANES``
   * - 0x04
     - ``CTRL``
     - read-write, core-side
     - 0x0000_0000
     - Enable
   * - 0x08
     - ``STATUS``
     - read only, bits 11:8 write 1 to clear
     - 0x0000_0000
     - Busy, ready, sticky error bits
   * - 0x0C
     - ``PAIRS``
     - read only
     - 0x0000_0000
     - Records taken
   * - 0x10
     - ``LAST``
     - read only
     - 0x0000_0000
     - Last record, tag, iterations and shift
   * - 0x14
     - ``LAST_FLAGS``
     - read only
     - 0x0000_0000
     - Last record, flags and seam
   * - 0x20
     - ``RAMP0``
     - read-write, core-side
     - 0x0000_0100
     - Weight ramp of seam 0
   * - 0x24
     - ``RAMP1``
     - read-write, core-side
     - 0x0000_0100
     - Weight ramp of seam 1
   * - 0x28
     - ``RAMP2``
     - read-write, core-side
     - 0x0000_0100
     - Weight ramp of seam 2

LL is ``LANES``, so ``ID`` reads 0x5652_0202 as built at two lanes and
0x5652_0204 at four. At the release 1.0 levels it reads 0x5652_0102 and
0x5652_0104, and ``STATUS`` bit 11 reads 0 and ignores writes. Writes to
read-only registers and fields are ignored. Bits not listed below read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 58

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``ID``
     - 31:16
     - 0x5652
     - Block identifier
   * - ``ID``
     - 15:8
     - 0x02
     - Version, 0x01 at the release 1.0 levels
   * - ``ID``
     - 7:0
     - lanes
     - ``LANES``
   * - ``CTRL``
     - 0
     - enable
     - No descriptor is accepted while 0
   * - ``STATUS``
     - 0
     - busy
     - A pair is in progress in the core
   * - ``STATUS``
     - 1
     - ready
     - The core is out of reset and the settings refresh is complete
   * - ``STATUS``
     - 8
     - seam error
     - Sticky, a record with flag seam_error was taken
   * - ``STATUS``
     - 9
     - short slab
     - Sticky, a record with flag short_slab was taken
   * - ``STATUS``
     - 10
     - long slab
     - Sticky, a record with flag long_slab was taken
   * - ``STATUS``
     - 11
     - lost mark
     - Sticky, a record with flag lost_mark was taken
   * - ``PAIRS``
     - 31:0
     - pairs
     - Records taken since the later of the two resets, error pairs included,
       wrapping at 2\ :sup:`32`
   * - ``LAST``
     - 15:0
     - tag
     - Of the last record taken
   * - ``LAST``
     - 19:16
     - iterations
     - Of the last record taken
   * - ``LAST``
     - 23:20
     - sx
     - Of the last record taken, signed
   * - ``LAST``
     - 27:24
     - sy
     - Of the last record taken, signed
   * - ``LAST``
     - 31:28
     - sz
     - Of the last record taken, signed
   * - ``LAST_FLAGS``
     - 7:0
     - flags
     - Of the last record taken, lost_mark in bit 6
   * - ``LAST_FLAGS``
     - 9:8
     - seam
     - Of the last record taken
   * - ``RAMPn``
     - 8:0
     - start
     - Start weight, 0 to 256. A larger value reads back as written and acts
       as 256
   * - ``RAMPn``
     - 10:9
     - axis
     - 0 x, 1 y, 2 z. The value 3 reads back as written and acts as z
   * - ``RAMPn``
     - 31:16
     - step
     - Signed weight step along the axis, in 1/16 of a weight a voxel

The reset value of ``RAMPn`` gives a weight of 256 at all voxels, and the
blended output then equals the fixed slab.

A sticky bit of ``STATUS`` is set when the core's count of records with that
flag changes. It is cleared by writing 1 to it and by a reset of the register
domain, and a reset of the core domain does not clear it. The core keeps its
counts through a reset of the core domain, and the first status word after a
reset of the register domain only sets the baseline of the counts, so neither
a reset nor the refresh after a reset sets a sticky bit. A write of 1 clears
the bit at the edge that raises ``reg_ack``, and a set at that edge wins.

``STATUS.busy``, ``PAIRS``, ``LAST``, ``LAST_FLAGS`` and the sticky bits are
register-domain copies of core events. They follow a descriptor acceptance
(busy rises) or the taking of a record's fourth word (busy falls, ``PAIRS``
counts, ``LAST`` and ``LAST_FLAGS`` load, sticky bits set) no later than 16
``clk_reg`` cycles after the event. Events closer together than one status
transfer may show as one update, so ``STATUS.busy`` can stay 0 for a short
pair, which ``PAIRS`` still counts. All copies that follow one event change in
the same ``clk_reg`` cycle. ``STATUS.ready`` rises once the refresh is
complete, and falls no later than 5 ``clk_reg`` cycles after ``rst_core_n``
falls. ``STATUS.ready`` reads 1 no later than 16 ``clk_reg`` cycles after the
later of the two reset pins rises.


Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and each
must stay low for at least 8 ``clk_reg`` cycles (40 ns), alone or together,
with both clocks running. At power-up both are asserted together.

Edges here are counted in the domain's own clock, from the first rising edge
that samples the new level of the pin. A pin that changes close to an edge
may be sampled one edge later. A domain's registers take their reset values
at the fourth rising edge after its pin falls. Its ports can still complete a
transfer at that edge, and from the fifth edge on they are held as below and
accept no transfer. The registers run normally again from the fourth rising
edge after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Core domain in reset
     - Register domain in reset
   * - ``s_vol_tready``
     - 0
     - Unchanged, a pair in progress goes on loading
   * - ``s_desc_ready``
     - 0
     - 0
   * - ``m_blend_tvalid``, ``m_blend_tlast``
     - 0
     - Unchanged, the pair in progress goes on
   * - ``m_res_valid``, ``m_res_last``
     - 0
     - Unchanged, the record is sent
   * - ``m_blend_tdata``, ``m_res_data``
     - Undefined
     - Unchanged
   * - ``reg_ack``, ``reg_rdata``
     - Unchanged, the port goes on working
     - 0

No control output (valid, ready, last, ``reg_ack``) is unknown after a
domain's reset has acted, whatever the state before.

A core reset drops the pair in progress. The sink may see fewer than 560
blended beats without ``m_blend_tlast``, or fewer than four record words
without ``m_res_last``, and the source must start over with a descriptor.
From the fourth rising edge of ``clk_core`` after ``rst_core_n`` rises (the
fifth if the pin is sampled late), ``s_vol_tready`` follows the rules of
section Volume stream. The remaining beats of the dropped pair carry no mark,
so they are taken and discarded, and the next marked beat waits for a
descriptor. The reset also clears the pending lost pairs and starts a new
segment of the volume stream (section Volume stream). The remainder of a
pair cut by the reset is therefore not counted as a lost pair, unless exactly
2,304 unmarked beats of it precede a slab end.

From 5 ``clk_reg`` cycles after ``rst_core_n`` falls, ``STATUS.busy``,
``PAIRS``, ``LAST`` and ``LAST_FLAGS`` read 0, and they stay 0 after the reset
until the core reports a new event. A record whose fourth word is taken up to
and including the edge at which the core reset acts still sets its sticky
bits. If its status word has not crossed when the register side sees the
reset, they are set no later than 16 ``clk_reg`` cycles after ``rst_core_n``
rises. After a register reset, all registers
read their reset values. ``STATUS.busy`` follows the core again within 16
``clk_reg`` cycles after ``rst_reg_n`` rises, and ``PAIRS``, ``LAST`` and
``LAST_FLAGS`` stay 0 until the next record is taken.

After either reset the register file refreshes the core copies of ``CTRL``
and ``RAMP0`` to ``RAMP2``, and ``s_desc_ready`` stays 0 until
``STATUS.ready`` is 1. A descriptor offered in the first cycle after a reset
waits for ``s_desc_ready``. A marked volume beat offered then waits for a
descriptor, and an unmarked one waits for ``s_vol_tready`` and is discarded.

A register transfer not yet acknowledged when the register domain enters
reset is dropped. A write is then lost, the register keeps its reset value,
and the requester must repeat the write. A request that is still 1 when the
register domain leaves reset is taken as a new transfer, which starts in the
cycle that ends at the fourth rising edge of ``clk_reg`` after ``rst_reg_n``
rises. A request that starts in any later cycle is completed normally.


Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Marked beat offered before the descriptor
     - ``s_vol_tready`` stays 0 and the beat waits until ``s_vol_tready``
       rises after the descriptor is accepted (see Latencies). Unmarked beats offered between pairs are taken and
       discarded.
   * - Descriptor offered while a pair is in progress
     - ``s_desc_ready`` stays 0 until the record's fourth word has been
       taken. The descriptor is then accepted if the other conditions hold.
   * - Record against the next descriptor
     - The next descriptor waits until the record's fourth word has been
       taken, however long ``m_res_ready`` stays 0.
   * - ``s_vol_tvalid`` low in a pair's load
     - The load waits and no beat is lost. The pair takes longer.
   * - ``m_blend_tready`` low during the blend
     - The blend stalls and resumes with the next voxel. No voxel is lost or
       repeated, and the record waits for the last beat.
   * - ``m_blend_tready`` low outside a blend
     - No effect.
   * - ``m_res_ready`` low
     - The record word waits, and so does the next descriptor.
   * - Long slab
     - The pair ends at the slab's last counted beat with a framing error.
       The extra beats, and for a moving slab the fixed slab too, carry no
       mark, so they are taken and discarded.
   * - Marked beat during a pair's load
     - The pair ends with a framing error (short slab) and the marked beat
       opens the next pair.
   * - Descriptor and lost pair
     - The descriptor is retired for the oldest lost pair that has not yet
       retired one, whether that pair ended before the acceptance, ends
       within two edges after it or ends while the descriptor waits. A
       marked beat offered while the lost pair is pending is held back and
       opens the pair of the next descriptor.
   * - Lost pair while a record waits on ``m_res_ready``
     - The lost pair is counted, and the next descriptor is retired once
       it is accepted after the record's fourth word has been taken.
   * - Lost pair that ends at edge E + 2 after the acceptance of a
       descriptor at edge E, while another lost pair is pending
     - The count is unchanged, because the retire uses one lost pair and
       the new one is added. The new one retires the next descriptor.
   * - ``CTRL.enable`` cleared during a pair
     - The pair finishes and its record is sent. The next descriptor waits
       until ``CTRL.enable`` is 1 again.
   * - ``CTRL.enable`` written while a descriptor is offered
     - A descriptor accepted in a ``clk_core`` cycle after the write's
       acknowledge sees the new value. Between the start of the write and
       its acknowledge, the order is free.
   * - ``RAMPn`` written during a pair
     - The pair keeps the ramp sampled at its descriptor. A descriptor
       accepted after the write's acknowledge uses the new value. Between the
       start of the write and its acknowledge, the order is free.
   * - Two writes to one register
     - They complete in order and the second value remains.
   * - Settings write during the refresh
     - The write waits for the transfer in flight and is acknowledged once a
       transfer of its own has landed. The core copies equal the register
       file when the refresh completes.
   * - Descriptor offered as a settings word lands in the core
     - A descriptor transferred at the edge at which the word lands takes
       the old settings. ``s_desc_ready`` is then 0 for one cycle, and later
       descriptors take the new settings.
   * - Settings write meeting a core reset
     - Acknowledged no later than 6 ``clk_reg`` cycles after
       ``rst_core_n`` falls, or in cycle t + 2 as under Register port. The
       register keeps the new value and the refresh after the reset carries
       it to the core.
   * - Write meeting a register reset
     - Dropped, not acknowledged, and the register takes its reset value.
       The refresh after the reset returns the core copy to that value. The
       requester must repeat the write. A request still 1 after the reset is
       taken as a new transfer.
   * - Read of ``STATUS``, ``PAIRS``, ``LAST`` or ``LAST_FLAGS`` while it
       updates
     - The read returns the whole value from before or from after the
       update, never a mix. Copies that follow one core event change
       together, so once ``PAIRS`` shows a record, ``LAST`` and
       ``LAST_FLAGS`` hold that record or a later one.
   * - Write of 1 to a sticky bit in the cycle in which it is set
     - The bit stays set, because a set wins over a clear.
   * - Record taken within 5 ``clk_reg`` cycles of either edge of
       ``rst_reg_n``
     - It may or may not be counted in ``PAIRS``, ``LAST`` and the sticky
       bits. A record taken while the register domain is in reset is not
       counted.
   * - Register reset during a pair
     - The pair finishes and its record is sent. The next descriptor waits
       for the refresh and for ``CTRL.enable``, which is 0 after the reset.
   * - Core reset during a pair
     - The pair is dropped as under Resets. After the refresh the next
       descriptor is accepted with the settings held in the register file.
