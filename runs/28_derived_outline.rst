Run 28: make signoff from an empty build on the derived outline
================================================================

``make signoff`` (``THREADS=8``, ``scripts/signoff_all.sh``) started at
06:34 on ca3f68f with an empty ``build/``: the outline derived again from
run 27's tile at 58%, and the tile's useful skew bounded by its latest
clock (run 27).

The tile
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - build, synthesis to views (54 minutes, 06:34 to 07:28)
     - ECO input −22.8 ps at SS (extracted); latest clock 255.1 ps, 26
       flops behind one more buffer and 29 kept; 873 hold buffers; swap
       stage 270 cells to SLVT, +11.6 ps setup at SS, +7.4 ps hold at FF;
       the same figures as run 27's trial of the branch in a clone
   * - ``scripts/check_floorplan det_tile``
     - FLOORPLAN CHECK PASS: utilization 58.0% of 6,282 um², 6 chains,
       longest 377 flops
   * - ``scripts/slvt_share.py``
     - SLVT PASS, 18.4% (5,135 of 27,858)
   * - ``scripts/tile_clock_spread.tcl``
     - 50.0 / 37.0 / 31.1 ps at SS / TT / FF
   * - ``scripts/cell_breakdown.sh``
     - 27,858 placed cells without taps and end caps (28,869 with them,
       3,645.3 um²; 25,070 synthesized, 3,102.2 um²): 26 skew buffers,
       873 hold buffers
   * - ``signoff run signoff/det_tile.toml -j 6 --record`` (own
       ``--out``, beside the top's placement, 07:31 to 07:48)
     - ``SIGNOFF PASS det_tile: 27 passed``; setup +11.6 ps at SS, hold
       +8.8 ps; die 6,628.9 um², core 6,281.8 um², cell area 3,615.8 um²,
       power 8.34 mW, wire length 89,582 um; its figures are now the
       tile's rows of ``runs/signoff.csv``, so that the tile's sign-off in
       this ``make signoff`` compares its record with them

The flow's own final report on the tile (``6_final_setup.txt`` and
``6_final_hold.txt``) reads +11.64 ps of setup at SS and +7.35 ps of
hold at FF, within 0.1 and 1.4 ps of sign-off's figures.

The tile on the derived outline signs off with the same margins as the
first outline's (+11.9 / +9.3 ps in run 27) and passes the utilization
check, so the pending row ``utilization`` is removed.

The tile's density
------------------

The routed tile's picture still leaves its north-west corner empty. The
map by 10.1 × 9.7 um bin (``scripts/density_map.tcl``, whole output in
``runs/det_tile_density.txt``) reads the same as run 16's in run 19:

.. code-block:: text

   placed (53.4% of the core)                  routed, fill and taps left out (57.6%)
     0.0  0.0  9.6 51.2 46.9 45.5 51.0 19.2     0.0  0.0  9.6 51.2 47.6 49.1 54.6 22.2
     0.0  9.2 22.1 63.1 63.5 58.0 57.7 52.1     0.0  9.4 22.1 64.0 66.7 59.4 62.1 57.7
     0.7 45.3 57.5 64.8 64.4 59.9 66.0 57.7     0.7 46.9 60.7 71.2 71.3 62.1 77.1 64.9
    ...                                         ...
    62.1 69.7 65.3 66.9 66.6 66.4 65.1 64.7    69.2 73.3 71.2 75.6 74.0 77.9 78.1 75.9

The placer fills each bin to about its target density of 0.65 and puts
the sixth of the core that this leaves free farthest from the pins, all
of which lie on the south edge. The global route reports no overflow on
any layer (23.6% of the M2 to M5 tracks used, 45.8% on M2), so the
clustering costs no routability, and the reason for keeping it is now
written in the physical plan (review R30).

The top
-------

The top's build started at 07:28: floorplan 378.000 × 254.340 um
(1.49:1), placement done at 07:43, clock stage at 07:58 with −16.7 ps
setup at SS and +10.0 ps hold at FF in the flow's report (run 27's top
at the same stage: +0.1 / +7.5 ps). The build was resumed in a later
session from its global route (08:23 to 08:36).

Its detailed route stopped while reading the guides:

.. code-block:: text

   [ERROR DRT-0222] Pin load_slew12592/Y is not visited by any guide

``load_slew12592`` is a buffer that placement's ``repair_design`` put on
a scan link, ahead of a second buffer, ``wire12591``, that fed the next
flop's scan input. When the clock stage stitched the chains again in leaf
order, it removed the buffers left driving nothing in name order, so
``load_slew12592`` was judged while ``wire12591`` still hung on its
output and kept, with no load, once ``wire12591`` went. The global router
gave the one-pin net a guide to where the load had stood, and the
detailed router stopped on it. Run 27's placement had no such string of
two buffers (0 buffers removed).

``flow/scan_restitch.tcl`` now repeats the removal until it finds none
(d4f740c). The clock stage then removed 4 link buffers instead of 3,
and the top's database holds no net with a driver and no load. The
change restamped the tile's clock stage as well: the tile was built again
from it on d4f740c (08:49 to 09:57, beside the top) and came out
byte-identical to the first build (the same ``6_final.odb`` and netlist,
the same views), since its restitch removes no buffer. Its sign-off of
ca3f68f therefore stands for d4f740c. The top was built again from its
clock stage (4_1_cts from 08:49, global route done at 09:19). On
global-route estimates it reads −168.3 ps setup at SS and −109.8 ps hold
at FF (−228.1 and −90.7 ps before the change; run 27: −100.5 and
−19.8 ps). The worst path before the change was the residual stage's,
from ``previous_exponent`` to ``w_prev_q``, launched by a flop whose
clock those estimates put at 562 ps; the ECO stage repairs on the
extraction instead.

The ECO stages
~~~~~~~~~~~~~~

.. list-table:: The top of run 28 by stage (the flow's figures, ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Run 27 at the same stage
   * - clock tree, placement estimates
     - −16.7
     - +10.0
     - +0.1 / +7.5
   * - global route, its estimates
     - −168.3
     - −109.8
     - −100.5 / −19.8
   * - ECO input, extracted
     - −132.6
     - −74.4
     - −82.4 / −26.9
   * - after the ECO's route (839 cells changed), extracted
     - −235.3
     - −49.8
     - −129.5 / −41.5
   * - swap (818 cells to SLVT)
     - −137.3
     - −49.8
     - −31.0 / −41.5

The detailed route took 82 minutes and ended with no violation. The
last ECO's first step stopped in its setup repair, after it had
buffered 77 of the 98 nets over 272 ps of slew on the extracted wires:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_last.tcl, 458 GRT-0703

The repair's first move takes buffers out, and inside the incremental
global route that joins two nets' routes. The same stop was met in the
trial of run 29. The last ECO's setup repairs now keep their buffers
(08192ea).

The clock tree is the cause of the larger misses. The worst setup
paths (residual stage 8, ``previous_exponent[0]`` to ``w_prev_q``, −108
ps at the swap stage) start at a flop whose leaf buffer switches 136 ps after its level-3
buffer, against 31 ps on the capturing side:

.. code-block:: text

     13   54.92   32.11   38.13  326.76 ^ clkbuf_3_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
      4    8.92   33.09  136.08  462.83 ^ clkbuf_leaf_93_clk/Y (BUFx8_ASAP7_75t_SL)

The five leaf buffers on the far side of ``clknet_3_1_0_clk`` see 252
to 262 ps of slew at SS at their inputs, 3.3 to 4.1 kOhm from the
driver. The tree builder treats the cloned clock gates as macro sinks
and groups them by four over up to 176 um. On the derived outline that
gave 106 groups against run 27's 117, the H-tree stopped at its third
level (14 groups a region, under its stop of 15), and each level-3
buffer fed up to 13 leaf buffers. Routed, the eight level-3 nets are 88
to 263 um long (run 27's four-level tree: 13 to 85 um). The top's tree
now groups the gates like registers, at most 8 within 30 um (b53fb39),
and the top is built again from its clock stage as run 30. The tile's
clock stage was restamped too and is built again beside it.

Other misses at the swap stage: ``scan_in[36]`` to the scan input of
``u_tile_6`` (−137.3 ps, a north tile fed from the south edge), where a
hold buffer drives 50.1 fF over the spine with 250 ps of slew; the last
ECO's slew repair on the extracted wires had started to buffer such nets
when it stopped. Run 28's top gives no sign-off figure.
