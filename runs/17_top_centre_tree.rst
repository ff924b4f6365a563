Run 17: the top at the new outline, with its register tree grown from the centre
================================================================================

The top follows the tile of run 16 at the specification's outline
(391.824 × 261.900 um, 102,619 um², 1.50:1). Run 11's misses were read
class by class and each got a fix in the flow before this run.

.. list-table:: Changes against run 11
   :header-rows: 1

   * - Class
     - Cause seen in run 11
     - Change
   * - Flow against sign-off (R23)
     - ``extract_parasitics`` annotates nothing into the timer (run 16)
     - every extracting stage reads its own SPEF back
   * - Electrical and setup
     - a detoured net of 38.6 fF that the flow never saw
     - the ECO repairs slew, load and fanout before setup
   * - Clock insertion
     - the register tree grew from the corner pin and averaged 531 ps at SS
     - the tree grows from the die centre in SLVT and hangs on the trunk there
   * - Clock slew
     - gated leaves up to 100 um across, 245 ps of slew at TT
     - leaves wider than 30 um are split, with a copy of the driver for each far group
   * - Port skew and input hold
     - leaf balance overshot its target by up to 40 ps
     - 30 ps a buffer, rounded down, three rounds
   * - Hold after the ECO (R22)
     - the ECO changed the trunk's rule before its second route
     - the trunk's double-spacing rule is set in the clock stage
   * - IR drop
     - 14.4 mV on the rails beside an SRAM, with M5 straps 5.376 um apart
     - M5 straps at 2.688 um in the spine
   * - Routing marker
     - the sample banks stood flush, pins of one beside wires to the other
     - the banks stand 4 um apart

Clock stage
-----------

Built from the centre, the spine's leaves came to 505 ps at SS on
placement estimates, against about 565 ps for an LVT tree in the first
trial of this run, and the two levels met after four balance buffers:

.. code-block:: text

   Long leaves: 17 nets split, 25 driver copies and buffers
   Leaf balance round 0: target 505.4 ps, 449 buffers
   Leaf balance round 1: target 508.5 ps, 86 buffers
   Leaf balance round 2: target 508.6 ps, 4 buffers
   Balance global route round 1: spine flops 549.4 ps, tile flops 537.8 ps (pins plus 239.5)
   Balance: 4 buffers at the centre

Three trials stopped in this stage before the run went on. One buffer at
the centre in front of both tile halves drove their 190 um of trunk and
delayed the tiles by 130 ps; each head now gets its own chain beside it.
The tree builder left leaf buffers outside the core, the balance buffers
followed them and the global router stopped (STT-0009); the tree is now
legalised before the balance. A global route of the balance round with 20
iterations ended congested (GRT-0116); the round's route is only an
estimate, so it may now end so.

Through the stages
------------------

With the SPEF read back, the ECO started from the same worst paths that
sign-off reads. Its repair reached +10.6 ps on its own parasitics, but the
second route and its legalisation (cells moved up to 118 um) left long nets
behind, and the swap stage read -170.2 ps before its 913 swaps.

.. list-table:: Top of run 17 (flow's own reports, SS setup, hold SS / FF)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - clock stage, after repair
     - placement
     - -26.7
     - +13.2 / +9.8 (6,514 hold buffers)
   * - global route, before repair
     - global route
     - -136.7
     - -96.3 / -102.6
   * - ECO, before repair
     - extracted, read back
     - -72.8
     - -97.4 / -103.8
   * - ECO, after repair
     - estimates for touched nets
     - +10.6
     - -91.8 (6 hold buffers, RSZ-0064)
   * - swap stage, before swaps
     - extracted, read back
     - -170.2
     - -111.6 / -116.9
   * - final
     - extracted, read back
     - -149.0
     - -111.6 / -116.9

The ECO's hold repair stopped after 6 buffers, so the change of R22 could
not be judged on hold. The hold misses come from the tree itself (R26):
a leaf of ``u_dn_link_tx`` waits behind a level-one net of its gated tree
that spans 79 × 86 um, from one SLVT BUFx12 on the spine's centre line to
eight leaf delay chains at the spine's top and bottom rows, beside the
tile pins whose outputs these registers take (0.42 ns of slew at the
chains' inputs at TT). That wire takes 200 ps at SS and 164 ps at FF, so
these leaves scale badly with the corner:

.. code-block:: text

   ss  clkbuf_1_1_0_u_dn_link_tx.message_clk  out 360.6   (net 79 x 86 um)
   ss  clkbuf_leaf_delay_0_30313738           out 562.3
   ff  clkbuf_1_1_0_u_dn_link_tx.message_clk  out 237.9
   ff  clkbuf_leaf_delay_0_30313738           out 401.7

Detailed routing left 105 markers after 20 passes and 106 after the ECO's
10, all but one along the north tiles' pin edge, where the spine's VSS
straps, now twice as many, end 0.1 um below the tile pins (R25). A halo of
1.08 um on the tiles' macro grid ends them 2.3 um below the edge on this
floorplan; it is not yet in the flow.

Sign-off and the project's checks
---------------------------------

The whole sign-off run (``signoff run signoff/speke_det.toml -j 10``,
about 25 minutes) against run 11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 17
   * - Die
     - 397.0 × 265.1 um
     - 391.8 × 261.9 um (102,619 um²)
   * - Setup at SS
     - -174.9 ps, 104 endpoints, 7.45 ns
     - -159.3 ps, 9 endpoints, 0.52 ns (flow -149.0 ps)
   * - Hold at FF
     - -88.2 ps, 1,372 endpoints
     - -121.0 ps, 801 endpoints (flow -116.9 ps)
   * - Data slew
     - 0.622 ns on 99 pins
     - 0.521 ns on 79 pins
   * - Clock slew at TT
     - 245 ps on 263 flops
     - 367 ps on 454 flops
   * - Port skew on clk at SS
     - 80.8 ps
     - 100.3 ps
   * - IR drop
     - 2.05%
     - 1.50% (10.5 mV)
   * - Routing
     - 1 marker at the sample banks
     - 106 markers at the north tiles' pins, 53 of them shorts, and 10
       DRC markers (M5.AUX.3) there
   * - Power at TT
     - 137.6 mW
     - 139.8 mW
   * - Flat insertion at SS (``scripts/clock_tree.sh``)
     - 630.3 ps (tiles)
     - 601.5 ps (spine), tiles 561.1 ps
   * - Flat skew at SS
     - 144.1 ps
     - 178.3 ps
   * - Placed cells
     - 42,477
     - 42,517, SLVT 12.6%

The flow's final hold lies within 5 ps of sign-off's at SS and FF, and
its setup 10.3 ps off at SS, on the input path of ``chn_data[50]``, which
the flow times with the same SDC. That difference was not traced.
Flat timing (``scripts/flat_timing.sh``) reads -149.1 ps of setup and
-127.5 ps of hold at FF, and the eight accumulator loops pass (+42.3 ps
setup, +25.9 ps hold at FF).
The outline goal, IR drop, placement, macros, LVS apart from the short,
and the other checks pass. The first run's verdict also failed ``ir`` on
a pending row left from run 11. With that row removed and rows for DRC,
LVS and routing added, the run was made again and ends ``SIGNOFF OPEN
speke_det (not signed off): 23 passed; open: routing, drc, lvs, slack,
clocks, electrical, record``, with the same figures.

What this run decided: the extraction read back makes the flow's numbers
sign-off's, the outline holds, the grid meets the IR limit, and the tiles'
flops now meet the insertion cap. The clock tree of this run is worse
than run 11's on slew, skew and hold, and its long unbuffered branches
are the cause that was read, so the next attempt on the clock class keeps
the centre root and the SLVT tree, gives long clock branches repeaters,
and balances the levels at SS and FF together. Whether the driver copies
of the split leaves add to it was not checked.
