Run 25: make signoff from an empty build on a new machine (stopped)
===================================================================

The build cache of runs 21 to 24 was gone with the machine, so ``make
signoff`` (``THREADS=8``, ``scripts/signoff_all.sh``) was started on
4bb89b9 with an empty ``build/``, the flow of run 24.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``det_tile`` build (84 minutes, with other work on the machine)
     - finish stage +10.0 ps setup at SS, +8.0 ps hold at FF (run 24's
       tile: +10.0 / +8.2 at sign-off); useful skew 34 BUFx4 on 17 fuse
       leaves, then 296 flops behind a BUFx2; 3,567 new, resized or
       moved cells in the ECO
   * - ``det_tile`` clock spread (``scripts/tile_clock_spread.tcl``)
     - 117.1 / 84.2 / 65.4 ps at SS / TT / FF; nine tenths of the flops
       within 36.2 ps at SS, the rest the fuse products and results
   * - ``speke_det`` build
     - through the routing stage (detailed route 83 minutes); stopped in
       the ECO stage after 75 minutes
   * - flat clock tree of the routed top before its ECO stages
       (``scripts/clock_tree.sh`` on ``5_3_eco_before.spef``)
     - skew 126.9 / 92.7 / 72.7 ps at SS / TT / FF, insertion 549.8 ps
       at SS, port registers on ``clk`` 48.7 ps at SS

The run was stopped 4 hours 42 minutes after its start, with the top's ECO, last
ECO, sign-off and checks still ahead (about three more hours with the
machine shared). By then run 26 on the same machine had shown that the
fuse multiply-add in two steps takes the tile's spread from 117.1 to 47.7
ps at SS, and its top was in its ECO stage; the cores went to that run.
So this run gives no sign-off figure, and ``make signoff`` in a single
invocation from an empty build remains to be shown: run 23 started from
an empty build but was stopped and started again twice, and run 24 ran
over run 23's build.
