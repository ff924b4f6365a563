Run 27: make signoff from an empty build on the two-step fuse tile
===================================================================

``make signoff`` (``THREADS=8``, ``scripts/signoff_all.sh``) was started on
a79458b with an empty ``build/`` at 00:35, the first run of the whole
flow, sign-off and checks on the fuse unit's two-step multiply-add (run
26).

The tile
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - build, synthesis to views (57 minutes)
     - synthesis 34 s; global route −100.5 ps → repaired to −51.4 ps at
       SS; ECO input −6.7 ps at SS (extracted); 42 flops behind one more
       buffer; swap stage +11.9 ps setup at SS, +8.8 ps hold at FF; the
       same figures as run 26's tile, built at 6 threads
   * - ``signoff run signoff/det_tile.toml -j 6 --record`` (own
       ``--out``, run beside the top's ECO stage, 17 minutes)
     - ``SIGNOFF PASS det_tile: 27 passed``; setup +11.9 ps at SS, hold
       +9.3 ps; cell area 3,644.9 um², power 8.39 mW, wire length
       91,740 um, 25,070 synthesized cells; the same two mutant
       survivors as since run 06 (97 and 100); its figures are now the
       tile's rows of ``runs/signoff.csv``
   * - ``scripts/cell_breakdown.sh``
     - 28,160 placed cells without taps and end caps (29,220 with
       them): 21,701 logic, 2,258 scan flops, 65 clock gates, 561 clock
       tree cells and dummy loads, 10 delay and 42 skew buffers, 942 hold
       buffers, 250 port buffers, 1,846 placement buffers, 90 repair
       buffers, 404 rebuffers, splits and clones
   * - ``scripts/tile_clock_spread.tcl``
     - 47.7 / 35.5 / 29.1 ps at SS / TT / FF (as run 26)
   * - ``scripts/slvt_share.py``
     - SLVT PASS, 17.1% (4,827 of 28,160)
   * - ``scripts/check_floorplan det_tile``
     - FLOORPLAN CHECK FAIL on utilization alone: 53.5% of the 6,869 um²
       core, against the band of 56 to 60% around the specification's
       58%; pins, scan (6 chains, longest 377) and the rest pass

The tile's cells shrank by 7.6% of their area with the two-step fuse
(3,644.9 um² against 3,946.2 in run 24), but its core is still the one
sized from run 05's tile, so the tile now stands 4.5 points under its
utilization target. The fix is a smaller outline; see below.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage (finished at)
     - Setup SS / hold FF (ps), flow's report
   * - synthesis and floorplan (01:33), placement (01:46)
     -
   * - clock tree (02:03)
     - +0.1 / +7.5 (``clk`` group)
   * - global route (02:09)
     - hold −19.8 at FF before the route's repair
   * - detailed route (03:18, 69 minutes)
     -
   * - ECO, extracted input (04:44, 86 minutes)
     - −82.4 / −26.9 (run 26: −82.4 at SS); 243 new, resized or moved
       cells
   * - swap (04:48)
     - −31.0 / −41.5; 718 cells to SLVT
   * - last ECO, first step (stopped at 05:56)
     - port registers 46.1 ps → 32.5 ps from the mean, one port leaf;
       396 new, resized or moved cells; its detailed route was in its
       second iteration (1,779 violations at 90%)

The run was stopped there, 5 hours 21 minutes after its start. Each of
the top's four detailed routes (the routing stage, the ECO and both steps
of the last ECO, which take every signal wire off and route all nets
again) took 60 to 70 minutes on this machine, so the top's build alone
would have ended after about 7 hours, and its sign-off and the checks
after the session's end. Its tile cannot pass the utilization check
either way, so the cores went to the outline derived again (below). This
run gives no sign-off figure for the top.

The outline derived again (branch ``tile-58``)
----------------------------------------------

``flow/outline.tcl`` now sizes the tile's core from run 27's routed tile:
3,675.8 um² of standard cells, taps and end caps at 58% is a core of
6,337.6 um², kept at the first outline's shape, so 80.95 × 78.29 um,
built as 80.78 × 77.76 um (a die of 82.94 × 79.92 um, 6,628.9 um²). The
top's floorplan on that tile's abstract is 378.0 × 254.3 um (1.49:1,
96,140 um²), channels 7.8 to 8.2 um, and ``scripts/check_floorplan``
passes its outline, channel, pin, clock-corner and macro items (its scan
and layer items wait for the later stages). Both stay inside the goals on
the die areas.

The tile on the branch was built from run 27's synthesis (the same
netlist) to GDS in a clone at 4 threads, beside run 27's top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27, first outline
     - Branch, derived outline (4 threads)
   * - setup at SS after placement (ideal clocks)
     - −0.6 ps
     - −0.1 ps
   * - setup at SS, global route, after repair
     - −51.4 ps
     - −43.2 ps, no overflow
   * - setup at SS, ECO input (extracted)
     - −6.7 ps
     - −22.8 ps
   * - useful skew in the ECO
     - 42 flops
     - 55 flops
   * - setup / hold at the finish stage (SS / FF)
     - +11.9 / +8.8 ps
     - +10.7 / +7.5 ps
   * - detailed route violations
     - 0
     - 0
   * - placed cells, taps and end caps out
     - 28,160
     - 27,869
   * - utilization (``scripts/check_floorplan``)
     - 53.5% (fails)
     - 58.0% of 6,282 um² (passes)
   * - SLVT share
     - 17.1%
     - 18.0%
   * - flop clock spread SS / TT / FF
     - 47.7 / 35.5 / 29.1 ps
     - 68.8 / 49.2 / 37.7 ps

The smaller tile closes, but its flops spread 21 ps wider at SS: 13 more
flops wait behind the ECO's useful-skew buffer, and the latest of them
(``new_estimate_q[2]``, 257.0 ps) comes 17 ps after run 27's latest. The
top on run 26's tile read a flat skew of 86.3 ps at SS with 13.7 ps to
spare, so this spread would likely take it over 100 ps. The ECO's useful
skew is therefore now bounded: a flop whose clock comes within 20 ps (one
buffer) of the tile's latest clock keeps its clock (``flow/eco.tcl``).

The same clone then ran the tile again from its ECO stage with that
bound, at 8 threads: the latest clock read 255.1 ps (late, at SS) before
the buffers, 26 of the 55 candidates got one and 29 kept their clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived outline, unbounded skew
     - Derived outline, bounded skew
   * - repair after the skew, estimated (SS)
     - not kept
     - −12.6 ps (``new_estimate_i[0]``); 74 hold buffers
   * - setup / hold at the swap stage (SS / FF)
     - +10.7 / +7.5 ps
     - +11.6 / +7.4 ps (270 cells to SLVT)
   * - flop clock spread SS / TT / FF
     - 68.8 / 49.2 / 37.7 ps
     - 50.0 / 37.0 / 31.1 ps
   * - utilization, SLVT share, detailed route
     - 58.0%, 18.0%, 0 violations
     - 58.0%, 18.4%, 0 violations

Both changes are merged into main (ca3f68f), and ``make signoff``
(``THREADS=8``) from an empty build on ca3f68f started at 06:34 as run
28. The tile's rows in ``runs/signoff.csv`` are run 27's, of the first
outline, so the new tile's sign-off fails its record check until its
figures are recorded.

The clone's ``flow/eco_route.tcl`` now also prints the new, resized and
moved cells of each ECO route apart, for the hold step's count (770
changed cells for 172 buffers in run 24) that is still not traced.
