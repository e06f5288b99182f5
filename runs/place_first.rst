First placement
===============

The two-lane netlist of the first synthesis count was floorplanned, given its
power grid and scan flops, and placed with ``make place`` at commit 8576a12.
Timing is at the slow corner in mode ``func`` with the flow constraints
(``scan_en`` free), 5% derates, the specification's uncertainty and wires
estimated from placement. The clock is still ideal.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before setup repair
     - After setup repair
   * - WNS (ps)
     - -73.8
     - -8.2
   * - TNS (ps)
     -
     - -16.8
   * - Standard cells
     -
     - 75,948
   * - Utilization (cells, taps and macros over the core)
     - 63.0% at the floorplan
     - 64.1%
   * - Vt mix (RVT / LVT / SLVT)
     -
     - 56.5% / 23.6% / 19.9%

Before repair the worst paths were the loader's registers driving the
address and enable pins of the far banks over 110 to 220 um of wire, the
fixed voxel broadcast from ``u_gather`` into the 8x8 products of the lanes
(about 20 gate levels), the partial products of the cross-product
multiplier in ``u_search``, the correlator's column squares and the
sequencer's pair counter. Setup repair at placement (sizing and Vt choice on
the placed wires) closed all of them but one register group:

.. code-block:: text

   register           slack  total   setup  launch  logic  buffer  wire
   u_loader.far_wdata  -8.2  -16.8    72.3    71.8   87.6   347.9  121.5

The write data crosses the middle of the macro row between the two
register stages of the write bus, and most of its path is buffering. The
figure is within the 5% of the period (-36 ps) that this stage allows, so
no RTL change followed. The loader's paths to the macro pins stay the first
candidates for a register in the channel beside each macro once hold
buffers and the clock tree are in.

Checks on the placed design: ``make equivalence`` proved the placed netlist equal
to the RTL (scan_en held at 0, scan outputs removed), ``make early`` gave
SIGNOFF PARTIAL with every group it runs passing, ``make check-floorplan``
passed with the chains not yet stitched, and ``make vt-mix`` passed.

Not checked: hold, the fast corner, the clock tree, routing and the scan
chains, which come in later stages.
