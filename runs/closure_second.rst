Bank clock gating and feed pattern
==================================

The second whole sign-off run left the static IR drop open, 3.29% on VDD and
4.19% on VSS against the specification's 3%, with the worst points at the M4
supply pins of ``u_mbank_10`` and ``u_mbank_00``. Its worst setup path in
``func`` at SS (+3.2 ps) ran from ``scan_in[1]`` through four hold buffers
of ``shift`` into ``rst_reg``/SI. This record covers the trial layouts that
decided the fixes, all built from the working tree in a build folder of
their own (``t1``) at eight threads, and the closing run from a clean
checkout.

Where the drop builds up
------------------------

The flow's own analysis (``make ir-grid``) was written for this and first
reproduced sign-off on the layout of 7fecf5e: 3.22% and 4.13% with its own
feed boxes, and exactly 3.29% and 4.19% with boxes of sign-off's size. The
same layout, one change at a time, with the power of the second sign-off
run and 2 mW added to each SRAM:

.. list-table::
   :header-rows: 1

   * - Change
     - VDD
     - VSS
   * - none
     - 3.22%
     - 4.13%
   * - M9 at half its resistance
     - 2.20%
     - 2.93%
   * - M8 at half its resistance
     - 2.85%
     - 3.47%
   * - V4 to V8 at half their resistance
     - 2.98%
     - 3.85%
   * - M4 to M7 at half their resistance
     - 3.06%
     - 3.97%
   * - both rails on one grid centred on the die
     - 2.89%
     - 2.76%
   * - bank clocks gated (estimated power, 69.4 mW)
     - 1.84%
     - 2.41%
   * - both
     - 1.64%
     - 1.57%

The drop builds up in M9 along the straps (7 to 8 mV of 23 to 29 mV), then
in M8 between them. On the worst VSS path (28.9 mV) the bank's own pin
stripe and one-cut stack take about 5 mV, and the grid from the bank's edge
to the feed point the rest. The worst standard cell already read 3.22% on
VSS, so wider stacks into the banks could not close the drop alone. The
worst stack carried 0.147 mA across 40 ohm (5.9 mV); two cuts a level would
save 2 to 3 mV, and the first closure's trial of three cuts in every stack
gained 0.04 points. The stacks keep one cut.

Three causes were confirmed:

- The feed pattern differed by rail. VDD's columns started 20 um in and
  VSS's 40 um in, so VSS had 24 points against 28 and its first column lay
  40 um from ``u_mbank_00``, and no row lay within 28 um of the north edge,
  along which the whole macro row stands. Both rails now take one grid of 7
  columns by 5 rows at a 40 um pitch, centred on the die, each point on the
  nearest M9 strap of its own net (``scripts/ir_sources.py``). The pattern
  is stated in the integration notes as a requirement on the chip.
- Every bank's clock ran in every cycle. The SRAM's view charges 1.345 pJ
  on each clock edge, so each bank drew about 3.8 mW of clock power and
  5.9 mW with the 2 mW of the IR assumption. Each bank's clock now passes a
  clock gate on its access enable (design review, items 10 to 12). On the
  sign-off workload the moving banks are accessed in 13.3% of cycles and
  the fixed banks in 5.0 to 5.3%, and their Liberty power fell to 0.64 mW
  and 0.32 to 0.33 mW.
- The stacks into the banks were refuted as a cause, as above.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ``t1a``
     - gates in the RTL, clock script unchanged
     - The clock script took the macro pins off the gated nets and hung
       them on the free tree, so every gate drove nothing. Found by the
       read of the RTL change; the sign-off run on it was stopped.
   * - ``t1b``
     - gates taken off the clock before the tree and tapped after it
     - At ``ICGx1`` the banks' clock arrived at 447 to 470 ps against a
       register mean of 327 ps. Stopped at the clock tree.
   * - ``t1c``, ``t1d``
     - gates at ``ICGx4``, beside each bank's clock pin
     - Banks at 315 to 347 ps. The ECO ended at -0.2 ps on the
       ``s_vol_tuser`` to ``s_vol_tready`` feedthrough, with SLVT allowed in
       its setup repair and with a weaker area weight in the repair; neither
       changed it, and both were taken out again.
   * - ``t1d``, sign-off
     - ``--only slack,electrical,clocks,equiv,power,ir``
     - Setup in ``func`` +9.2 / +97.0 / +122.2 ps (SS/TT/FF), hold +10.3 ps
       (``shift`` at FF); equivalence passes; 68.7 mW on the workload
       (109.5 mW before); drop 1.67% on VDD and 1.54% on VSS, which fails
       only because the pending row no longer covered a failing item.
   * - ``t1e``
     - the ECO reads its wires and defines its scenes before each mode's SDC
     - The feedthrough reads +7.8 ps on the routed database where it read
       +1.3 ps, and the ECO ends at +1.7 ps setup and +16.2 ps hold.

The trials ran from the working tree, which then held uncommitted flow
files. Their figures decided the changes and are not the closing figures.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1490 s
           fail pending/*: nothing fails under the pending row vsr*:ir:*: remove the row
           note: static, with ideal supplies: VDD at the 35 points of power.sources; VSS at the 35 points of power.sources

Scan chain ends
---------------

Each chain now starts and ends on a core-domain flop, with the
register-domain run behind the first one. The floorplan check traces the
head and tail of every chain to its clock and fails on a register-domain
end. On the layout of 7fecf5e it failed on four chains:

.. code-block:: text

   FAIL chain_ends  4 chain ends in the register domain {scan_in[14] u_reg_reset_sync.first_stage_n$_DFF_P_} {scan_in[15] u_status_cdc.dst_data\[27\]$_DFF_P_} {scan_in[1] rst_reg$_DFF_P_} {scan_in[2] u_status_cdc.dst_data\[10\]$_DFF_P_}

On ``t1d`` no scan link is among the worst setup paths in ``func``. The worst
ran from ``u_gather.s3_fixed[2]`` into a product register of the first lane
(+9.2 ps at SS), and the port path of ``m_blend_tready`` into
``u_blender.fill`` followed at +10.3 ps. The correlator's products and the
port budgets now limit the clock.

Flow against sign-off
---------------------

The Vt recovery read +10.1 ps on the ``s_vol_tuser`` to
``u_loader.u_near_gate`` enable path where sign-off read +2.7 ps. Two causes
of about equal size were found by changing one thing at a time on the
recovered layout of 7fecf5e:

.. list-table::
   :header-rows: 1

   * - Session
     - Slack (ps)
   * - flow as it was (own wires, three corners, SDC before scenes)
     - +10.10
   * - sign-off's wires
     - +6.59
   * - sign-off's wires, SDC after scenes
     - +2.94
   * - own wires, SDC after scenes (flow as fixed)
     - +6.81
   * - sign-off
     - +2.75

The SDC takes the reference register of the port budgets from the clock
arrivals of the scenes that exist when it is read. Read before the scenes,
it measured the default scene, with the fast delays and no wires, and chose
a register 3 to 4 ps off the slow mean. Both ECO stages now define their
scenes, with the extracted wires, before each mode's SDC. The remaining 3.5
to 4.9 ps on this path is the flow's extraction against sign-off's, which no
option of the extractor moved; over the 2,034 endpoints under 30 ps the flow
reads setup 4.9 ps worse than sign-off on average and up to 5.5 ps better
on some, which the recovery's margin of 10 ps covers.

Not run here
------------

The trials had no whole sign-off run, no DRC, LVS, gate-level simulation,
mutants or coverage. The drop figures are estimates, because the SRAM has no
layout and its power is Liberty's plus the specification's 2 mW.
