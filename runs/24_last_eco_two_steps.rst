Run 24: the last ECO in two steps, hold on the last clock route
================================================================

Run 23's top failed sign-off on hold at FF (-3.0 ps on 2 endpoints). Its
last ECO changed the clock by hand (clock buffers of their own beside far
registers, a delay buffer out above the late port registers, a register
moved to another copy of its gate, a sibling leaf), repaired hold before
its route on estimates of the nets that it had just made, and the route
then moved those two endpoints by about 13 ps.

The change (f52287b)
--------------------

The stage ``5_5_eco_last`` now runs two scripts, as the swap stage does:

* ``flow/eco_last.tcl`` mends the clock, slew and setup as before, and
  routes (``5_5_1_eco_last.odb``); it no longer repairs hold;
* ``flow/eco_hold.tcl`` extracts that route, the last that changes the
  clock, reads the SPEF and the SDC again, repairs hold with the tiles
  derated to 0.90 early (``repair_timing -hold``, 10 ps margin), gives
  each endpoint still under 10 ps (20 ps from an input) a buffer of its
  own, and routes again (``5_5_eco_last.odb``). It changes no clock net.
  Each endpoint now keeps the whole margin, not half of it, since its
  route takes every signal wire off and routes the clock nets again too.

Both share the legalising and routing in ``flow/eco_route.tcl``. The tile
does not run the stage, so its stamps did not change.

The build
---------

A clone of 5ab8512 with an empty ``build/`` ran ``make`` (``THREADS=8``)
for the tile to its views and the top to its swap stage. Its
``5_4_swap.odb`` is byte-identical to run 23's, and every report of the
stages before it equals run 23's. The clone was not taken further.
``make LEVEL=speke_det final handoff`` on f52287b then ran in run 23's
build, where make rebuilt only the top's last ECO and the stages after it:
35 minutes for the first step, 37 for the second.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold SS / FF
   * - first step, before (SDC read on the SPEF of the swap stage)
     - +3.9
     - −11.0 / −34.4
   * - second step, before (SPEF of the first step's route)
     - +11.9
     - +8.2 / −22.1 (597 endpoints under the margin)
   * - hold repair
     - 
     - 133 buffers from ``repair_timing``, 39 of the stage's own
   * - final, after the second route (finish stage)
     - +2.5
     - +29.2 / +3.7 (``bp_h[62]`` into ``u_chn_b0.read_pending/SI``)

The second route moved the worst hold at FF from +10 to +3.7 ps, the
routing noise that the whole margin is kept for. Setup fell from the first
step's +10 ps margin to +2.5 ps (``u_dn_link_tx.in_active_q`` into
``count_sent[15]``), through the second route and the hold buffers.

Sign-off
--------

``signoff run signoff/speke_det.toml -j 8`` on f52287b, after the tile's
recorded run on the same tile GDS: 29 checks passed and ``record`` failed
on the figures of run 22's build (wire length 508,677 um against 528,670,
excepted endpoints 1,452 against 1,458). Run again with ``--record``, it
ends ``SIGNOFF PASS speke_det: 29 passed`` and wrote the top's rows of
``signoff.csv``. The make signoff below compared its record with them
(``runs/speke_det_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Setup at SS / TT / FF
     - +7.1 ps at SS
     - +2.5 / +122.3 / +164.9 ps
   * - Hold at SS / TT / FF, both modes
     - −3.0 ps at FF (2 endpoints)
     - +29.2 / +16.2 / +5.2 ps (FF: ``u_chn_b0.read_pending/SI``)
   * - Data slew, worst
     - passes
     - 0.2756 ns at SS, none over (limit 0.32)
   * - Clock slew at TT
     - passes
     - 51.2 ps (limit 60)
   * - Port skew on ``clk`` at SS / TT / FF
     - passes
     - 38.3 / 38.8 / 39.6 ps, none of 472 over (limit 45.2)
   * - IR drop, power at TT
     - 
     - 1.50%, 137.5 mW
   * - Placed cells, wire length
     - 35,535, 509,010 um
     - 35,592, 508,677 um
   * - Routing, DRC, LVS
     - clean
     - clean

make signoff
------------

``make signoff`` (``THREADS=8``, ``scripts/signoff_all.sh``) on the flow of
f52287b over this build, after the top's rows were recorded: make found
both levels up to date (it writes the hand-off constraints again), and
every step passed but the clock tree.

.. code-block:: text

   PASS  det_tile build (1 s)
   PASS  speke_det build (133 s)
   PASS  det_tile signoff (361 s)
   PASS  speke_det signoff (1811 s)
   PASS  det_tile floorplan and scan (4 s)
   PASS  speke_det floorplan and scan (11 s)
   PASS  det_tile SLVT share (1 s)
   PASS  speke_det SLVT share (5 s)
   PASS  scan shift (523 s)
   PASS  four-state reset (13 s)
   FAIL  clock tree (211 s), see build/signoff_all/clock_tree.log
   PASS  flat timing (240 s)
   1 failed

The tile: ``SIGNOFF PASS det_tile: 28 passed`` (setup +10.0 ps, hold
+8.2 ps, record compared). The top: ``SIGNOFF PASS speke_det: 30 passed``,
its record compared with the rows of the run above. SLVT share 21.9% in
the tile and 13.6% at the top; 60 chains traced and shifted; the
four-state reset check passes.

Own checks on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/flat_timing.sh``
     - FLAT TIMING PASS: setup +2.5 ps at SS, hold +3.7 ps at FF on the
       same path as the flow, +22.6 at SS; every stage and all eight
       tiles' accumulator loops pass (``runs/speke_det_flat_timing.txt``)
   * - ``scripts/clock_tree.sh``
     - fails on skew only: 136.7 ps at SS and 101.8 at TT (81.1 at FF),
       the tile's useful skew (R28); insertion 569.1 ps at SS (limit
       595); port registers on ``clk`` 34.9 / 37.0 / 38.6 ps, on
       ``hclk`` 39.7 / 29.7 / 24.0 ps (limit 45)
   * - ``scripts/scan_shift.sh``, ``scripts/check_floorplan``,
       ``scripts/slvt_share.py``
     - pass

``scripts/cell_breakdown.sh`` on this build counts 43,518 standard cells
without fill (35,592 without taps and end caps): 3,379 hold buffers from
``repair_timing`` (run 22: 3,654) and 39 of the last ECO's own, 11 clock
buffers, 22 slew buffers and one port leaf of the last ECO.

Left open
---------

* The margins are thin: setup +2.5 ps at SS, hold +5.2 ps at FF.
* The second step's report counts 770 new, resized or moved cells for its
  172 buffers; which cells moved besides the new buffers was not traced.
* The flat skew (R28) still fails.
