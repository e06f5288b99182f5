First synthesis count
=====================

The full design, with all twelve banks, was synthesized once at each accepted
value of ``LANES``, to set the sizing parameter and the outline as the
LUZERN-VSR specification (section Floorplan, Outline) asks: the value whose
count is nearest 80,000 is taken. Both runs used the same RTL, the flow
constraints ``constraints/vsr_flow.sdc`` and the synthesis settings of the
flow (``make synth LANES=4`` and ``make synth LANES=2``), with registers kept
as the RTL writes them and every register mapped to DFFHQN ahead of the scan
swap.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 17 17 18

   * - Run
     - Cells
     - Registers
     - Area (um²)
     - Standard cell area (um²)
     - Distance from 80,000
   * - ``synth_lanes4``
     - 96,946
     - 19,502
     - 30,585
     - 14,074
     - 16,946
   * - ``synth_lanes2``
     - 69,990
     - 15,387
     - 26,924
     - 10,413
     - 10,010

The counts hold the twelve banks (16,511 um² of the area) and the 118 clock
gates. Two lanes are nearer 80,000, so ``LANES`` is 2, and the outline is
derived from the two-lane netlist. At four lanes the count is 11% above the
plan's estimate of 87,000 cells.

.. code-block:: text

   LANES=4  cells 96946  registers 19502  area 30584.987
            RVT 61091 63.0%  LVT 18776 19.4%  SLVT 17067 17.6%
   LANES=2  cells 69990  registers 15387  area 26924.387
            RVT 45692 65.3%  LVT 14314 20.5%  SLVT  9972 14.3%

Timing
------

Synthesis times the netlist with ideal clocks and wires by fan-out alone, and
before any layout repair, so its slack is only a guide. Its worst paths were
the partial products of the cross-product multiplier in ``u_search`` at both
sizes (-375 ps at four lanes, -281 ps at two), and the lane accumulators and
multipliers of ``u_correlator`` (-253 ps at two lanes). The estimate of the
layout put the clock 140 ps (four lanes) and 130 ps (two lanes) out of reach.

Not checked
-----------

The counts come before the scan swap, which keeps the cell count and adds
0.073 um² to each register. Equivalence was proved on the two-lane netlist
only. At two lanes a pair takes about twice the cycles of four lanes, which
the throughput goal of the sign-off limits scales with ``LANES``.
