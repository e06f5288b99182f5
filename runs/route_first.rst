First route
===========

The flow was carried from placement through scan stitching, the clock tree,
global and detailed routing and fill, with ``make cts`` and ``make route`` on
the two-lane netlist, in a build folder of its own and at eight threads. Six
runs led to the present scripts. Each started from the same synthesized
netlist, and each was timed with the flow constraints (``vsr_flow.sdc``, the
functional mode with ``scan_en`` left free) at the slow corner for setup and
the fast corner for hold.

Results
-------

The figures of the last run (``route_f``) by stage. Setup is at the slow
corner and hold at the fast one. Up to the clock tree the wires are estimated
from the placement, at global routing from the routes, and after detailed
routing they are extracted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Utilization
   * - placement (ideal clocks)
     - 18.7
     - 0
     -
     - 73,263
     - 25.7%
     - 64.3%
   * - clock tree, repaired
     - -81.8
     - -26,955
     - 2.1
     - 86,694
     - 21.7%
     - 66.8%
   * - global route, before repair
     - -65.6
     - -15,929
     - -6.1
     -
     -
     -
   * - global route, repaired
     - -38.3
     - -6,557
     - 8.5
     -
     - 25.2%
     -
   * - detailed route, extracted
     - -20.1
     - -1,363
     - 8.8
     - 91,471
     - 24.5%
     - 67.8%

Global routing ended without overflow, and detailed routing with no
violation of the router's checker. Cells count the standard cells without
taps and fill, and utilization counts cells, taps and macros over the core.

.. code-block:: text

   slow     setup WNS    -20.1 TNS    -1362.6  hold WNS     40.8 TNS        0.0
   fast     setup WNS    160.3 TNS        0.0  hold WNS      8.8 TNS        0.0
   clk_core at slow: 15094 clock pins, early 263.6 to late 357.4 ps, midway 283.0 to 331.1 ps, spread 48.1 ps

Clock tree
----------

Three buffers lead ``clk_core`` 175 um from its pin to the center of the band
under the macro row, at (135.0, 45.5) um, on M6 and M7 at twice the width and
spacing. The tree is built from there. The SRAM clock pins lie at the north
end of the channels, 84 um above the band, so each channel has its own buffer
for its two banks, whose input is the ungated net of the tree that brings the
banks closest to the registers' mean arrival. The arrivals below are those of
the rising edge at the slow corner, over the 15,082 register and 12 SRAM
clock pins of ``clk_core``, after extraction. The spread is taken midway
between early and late arrival, so that it leaves out the 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``route_b``
     - ``route_f``
   * - Insertion delay, latest late arrival (ps)
     - 380
     - 357.4
     - 357.4
   * - Spread of register and SRAM clock pins (ps)
     - 60
     - 49.3
     - 48.1
   * - Spread of register clock pins alone (ps)
     -
     -
     - 45.5

``report_clock_skew`` gives 170 to 190 ps, because it counts the clock gates'
own clock pins, which the tree reaches about 155 ps before the registers.

Scan chains
-----------

The 15,387 scan flops form 16 chains of 961 or 962 flops, cut from the core
in strips of equal count after the first global placement. Each chain runs
north through the west half of its strip and back south through the east
half. The 305 flops of the register domain lie in chains 1, 2 and 15, each as
one run at the head of its chain. No chain ends on a synchronizer's first
stage. SDFH has only QN, so flop k of a chain holds the bit from ``scan_in``
inverted k times. ``scan_chains.tsv`` in the placement folder lists every
position, for the scan shift simulation.

The floorplan check (``REQUIRE_CHAINS=1``) passes on the design as stitched,
and fails on the saved placement, clock tree and routing. It follows a chain greedily
through the first buffer or inverter on a net, and repair puts hold buffers
and inverter pairs on the links beside the functional loads of QN. A copy of
the check that searches each link breadth first through single-input cells
traced all 16 chains at placement and after routing (961 to 962 flops, spread
0.1%).

Failing paths
-------------

Two groups of endpoints miss setup after routing.

* ``scan_en`` to the SE pins of the register domain and of clock gates (21
  registers, worst -20.1 ps, nearly all of the TNS). ``scan_en`` is budgeted
  against the mean arrival of ``clk_core``, which puts about 390 ps of clock
  latency into its input delay, while the crossing bound of 714 ps to
  ``clk_reg`` ignores clock latency. In the functional mode of sign-off
  ``scan_en`` is held at 0, and in shift the register domain runs on
  ``clk_core`` at 10 ns, so these paths exist only in the flow constraints.
* One partial product of the cross-product multiplier in ``u_search``
  (``gen_num_digit[6].gen_den_digit[2].product`` from ``den_kept``), at
  -0.1 ps. On these registers about 520 ps of the 714 ps is logic, and the
  clock reaches them through another clock gate (``u_gate_partial``) than
  their sources, which costs them 20 to 30 ps of skew and derate. At the clock
  tree, on estimated wires, 72 registers missed on data paths (worst
  -64.0 ps), and the repairs after global and detailed routing closed all but
  this one.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_regs.reg_rdata[1]$_SDFF_PP0_ (clocked by clk_reg)
                         214.2  603.6 v input external delay
                         714.0  714.0   max_delay
                         -42.5  671.5   library setup time

Changes between runs
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reason and outcome
   * - ``route_a``
     - fill of all three Vts
     - the first try stopped at fill, which found no filler for the LVT
       cells; detailed routing had ended clean
   * - ``route_b``
     - 60 candidate nets for each SRAM buffer, in place of 30, and the
       extracted parasitics read back into the timer
     - with 30, two SRAMs were clocked 45 ps before the registers; without
       the extraction the last report repeated the global-route estimate
   * - ``route_c``
     - hold margin 20 ps in place of 10, and a repair on the extracted wires
       after detailed routing, with SLVT barred from it
     - at 10 ps, a path from ``scan_in[6]`` missed hold by 4.9 ps at the fast
       corner after extraction; at 20 ps hold was met by 12.2 ps
   * - ``route_d``
     - the trunk's rule given after the tree is built
     - the tree builder had replaced it with its own rule on two of the
       three trunk nets
   * - ``route_e``
     - every clock net above the leaves kept to M6 and M7, not only the trunk
     - 29 registers missed setup on real paths (worst -12.8 ps) against one in
       ``route_d``, so only the trunk keeps to M6 and M7
   * - ``route_f``
     - tool options moved into hooks, and the extraction passed to the timer
       through a SPEF file
     - the figures above

The hold margin of 20 ps costs about 8,000 more hold buffers than 10 ps, most
on the scan links between neighbouring flops.

Not checked
-----------

The sign-off command was not run on the routed design, so its extraction,
shift mode and port skew checks have not seen it. Equivalence was not proved
on the routed netlist. The flow times only the functional mode with a free
``scan_en``, so the hold of the shift paths into and out of the register
domain's runs (three links in all) is checked only by sign-off. The SRAM's
timing comes from its only view, a typical one, so its figures are estimates.
Each stage was run at eight threads alone.
