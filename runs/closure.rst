Closure of the routed design
============================

The misses of the first sign-off run were taken up in the flow stages where
they arise and in a new ECO stage on the routed database. The netlist is the
synthesized two-lane netlist that the first sign-off run judged. The flow ran
from the floorplan through ``make eco`` in a build folder of its own, at
eight threads, and sign-off judged the result group by group with
``signoff run ... --only``. Three flow runs are recorded: ``close_a`` with
port buffers and routing from M2, ``close_b`` with the new power grid, and
``close_c`` with the grid's via arrays mended and the ECO stage.

Results
-------

Sign-off figures are those of the first whole run on the routed design and
of the ``--only`` runs on ``close_c`` after the ECO. Timing is worst slack at
SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off run
     - ``close_c``
   * - Setup in ``func`` (ps)
     - +2.6 / +108.1 / +160.6
     - +12.5 / +106.4 / +156.6
   * - Hold in ``func`` (ps)
     - +42.6 / +19.9 / +8.5
     - +44.4 / +24.9 / +15.3
   * - Hold in ``shift`` (ps)
     - -69.6 / -55.1 / -46.9
     - +39.2 / +25.1 / +15.7
   * - Inputs that meet logic without a buffer
     - 21
     - 0
   * - Static IR drop, VDD / VSS
     - 3.74% / 4.42%
     - 3.20% / 3.88%
   * - DRC markers beyond a stock block's (98 of 486 windows)
     - 1 (V0.M1.AUX.3)
     - 0
   * - Router violations, opens, shorts
     - none
     - none
   * - Placement, macros, grid, LVS
     - pass
     - pass
   * - Flow setup after routing (slow corner, flow constraints)
     - -20.1 ps
     - +3.5 ps
   * - Routed cells, SLVT share
     - 91,471, 24.5%
     - 89,340, 23.4%
   * - Insertion delay and spread of ``clk_core`` (slow corner)
     - 357.4 ps, 48.1 ps
     - 343.9 ps, 30.0 ps

Hold in shift
-------------

In ``shift`` the register domain is clocked from ``clk_core`` through the
test clock mux, about 60 ps after the core registers. Its flops stand at the
heads of chains 1, 2 and 15, so ``scan_in`` meets them directly, and the
flow's repairs, which time ``func`` alone, never saw these links. The new
stage ``eco`` reads the routed database, times ``func`` and ``shift`` with
sign-off's own constraints at the slow and the fast corner in one session,
and repairs there on extracted wires. Fill is taken out, the routes are
kept open, setup and then hold are repaired, the nets of changed cells lose
their wires, and the router draws only those again.

.. code-block:: text

   shift_slow setup WNS   2927.9 TNS        0.0  hold WNS    -46.7 TNS     -107.2
   shift_fast setup WNS   2964.7 TNS        0.0  hold WNS    -30.7 TNS      -70.7
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 185 hold buffers.
   shift_slow setup WNS   2927.9 TNS        0.0  hold WNS     43.7 TNS        0.0
   shift_fast setup WNS   2964.7 TNS        0.0  hold WNS     17.3 TNS        0.0

The delay on these links is bounded from both sides. In ``func`` the same
``scan_in`` to ``SI`` paths cross into ``clk_reg`` under the crossing bound
of one core period, and the port's budget and the mean clock arrival
already take about 550 ps of the 714 ps. A trial that put one more buffer in
front of each remaining short end without regard to setup took ``func``
setup to -23.7 ps. The ECO therefore repairs in all four scenes at once, and
a buffer that it adds after the repair must leave 40 ps of setup in every
scene. In ``close_c`` no end was left short.

The port buffers below add about 20 ps to each of these links. The repair
added 185 hold buffers, where a trial of the same stage on the first layout
added 466.

Port buffers
------------

Placement repair had buffered most ports, but 21 inputs still met logic
directly, among them the register port, the resets and the three ``scan_in``
ports at register-domain chain heads. Placement now puts a buffer on every
input once the chains are stitched (197 RVT buffers, which later repair may
size), so that ``scan_in`` gets its buffer too. The buffers survive the
later stages, and only the constant ``scan_mode`` and the clock inputs go
without one.

Static IR drop
--------------

The drop was worst at the M4 supply pins of the banks that lie farthest from
a feed point of their net: ``u_mbank_00`` on VSS, 29 um from the nearest VSS
column, and the R0 banks on VDD, 19 um from theirs. The via stacks into the
banks carried their current evenly (at most 0.17 mA of 8.4 mA a stack). Trial
grids were compared with OpenROAD's static analysis on each trial's DEF, with
sign-off's sheet and via resistances, feed points and the power of the first
sign-off run. Halving the resistance of one layer class at a time showed
where the drop lies:

.. list-table::
   :header-rows: 1

   * - Change to the first grid
     - VSS drop
   * - none
     - 4.42%
   * - M9 at half its resistance
     - 3.12%
   * - M8 at half its resistance
     - 3.69%
   * - V4 to V8 at half their resistance
     - 4.08%
   * - M4 to M7 at half their resistance
     - 4.31%
   * - three cuts in each stack to the rails and banks
     - 4.38%
   * - M8 over the banks 0.48 um in place of 0.36 um
     - 4.39%

M9 carries most of the drop. Straps under 0.5 um wide may stand 0.04 um
apart by the technology LEF, where wider ones need 0.5 um, so straps of
0.46 um at a pitch of 1.2 um cover 38% of M9 for each net, against 33% for
0.96 um straps at 2.92 um. The gap of 0.14 um stays clear of the deck's
120 nm rule for straps with short ends. M8 grew to 0.40 um in the core,
which still clears the other net's stacks one row away by 50 nm, and to
0.48 um over the banks.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - first grid
     - 3.74%
     - 4.42%
   * - ``close_c`` grid, trial estimate
     - 2.94%
     - 3.63%
   * - ``close_c``, sign-off
     - 3.20%
     - 3.88%

The narrow straps first left 55,124 V8 cut spacing markers in ``close_b``.
Each M8 to M9 array of four columns stood beside the single V8 cut of the
rail stack at the same crossing. The arrays now keep to three by three cuts,
so that their middle cut is the stack's own, and ``close_c`` routed clean.
With more straps there are more stacks, and global routing finds 7% fewer
tracks on M3, 9% on M4, 17% on M5, 20% on M6 and 11% on M7. It still ended
without overflow, at 23% use on the fullest layer (M4).

Sign-off reads more than the trials. The trials fed each point over a
square of 0.96 um, and sign-off feeds it over a square as wide as the strap
under it, now 0.46 um. On the ``close_c`` layout the trial method reads
3.70% on VSS against sign-off's 3.88%. The worst points are still ``u_mbank_00`` on VSS (27.1 mV) and ``u_mbank_10`` on
VDD (22.4 mV).

.. code-block:: text

   fail drop/VDD: 3.2047 % (at most 3), 22.4 mV at u_mbank_10.u_ram (81.982, 130.704)
   fail drop/VSS: 3.8761 % (at most 3), 27.1 mV at u_mbank_00.u_ram (11.546, 130.704)

Both rails stay over the specification's 3%. The grid has no further room on
M8 and M9 under their rules: M9 straps of 0.5 um and more need 0.5 um of
space and cover no more of the layer, wider M8 straps in the core would meet
the other net's stacks, and M8 straps on every rail (0.15 um) gained 0.14
points in a trial.

Each bank draws 5.9 mW in sign-off's power figure, the 2 mW of the
specification's IR assumption on top of about 3.9 mW from the bank's
Liberty, nearly all of it on the clock pin. With 2 mW for each bank, the
trial of this grid reads 1.50% on VDD and 1.71% on VSS.

DRC
---

The marker V0.M1.AUX.3 came from an M1 jog of the router over a cell's V0.
The flow routed signals from M1, where the platform's own setup starts at
M2. Routing now starts at M2, and M1 keeps only the router's pin access:
``close_c`` has no M1 wire outside its VIA12 landings. The deck ran on the
same share of windows (98 of 486) and found nothing beyond the rules that
stock blocks break. Those markers rose from 78,930 to 162,727, most of them
in the rules that the grid's stacks break (M8.W.2, V4.M5.AUX.2, V5.M6.AUX.2,
V7.M8.AUX.2), since the narrow straps bring 2.4 times as many stacks.

Flow setup figure
-----------------

All failing ends of the flow's own timing after routing were ``scan_en``
into the register domain (31 registers, worst -13.5 ps in ``close_a``). The flow
constraints leave ``scan_en`` free, and it arrives against the crossing
bound of one core period with the mean ``clk_core`` latency in its input
delay. That setup exists in neither mode of sign-off: ``func`` holds
``scan_en`` at 0, and ``shift`` clocks the register domain from ``clk_core``
at 10 ns. The flow constraints now declare these setup paths false, and the
flow's figure after routing reads the real paths, +3.5 ps in ``close_c``.

Not checked
-----------

Sign-off ran on ``close_c`` only in the groups above: timing with
electrical, routing, DRC, static IR with the power it needs, and placement,
macros, grid and LVS. The timing run read the constraints of a later
revision, which name the port ``s_vol_tuser`` that this netlist lacks, so
its ``sdc`` check failed on that name alone. The power and IR run read the
RTL of the netlist's own revision. Equivalence of the ECO netlist with the
RTL, the gate-level simulations, the scan shift simulation and the Vt mix
after recovery were not run on this layout. DRC covered 98 of the 486
windows. The SRAM has only a typical timing view, so its paths and power are
estimates, and its drop rests on that power.
