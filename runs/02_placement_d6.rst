Run 02: both levels placed at D = 6
===================================

Both levels were synthesized, floorplanned, gridded, scanned and placed at
D = 6 with ``make place LEVEL=det_tile``, ``make tile-views`` and
``make place LEVEL=speke_det`` (8 threads).

Tile
----

The tile is 87.7 × 85.3 um, placed at 52% utilization of its core, with
29,568 cells, 2,200 scan flops in 6 chains (longest 367) and 14.4% SLVT.
The tile RTL had grown since run 01 (parallel-prefix accumulators and the
fuse and denoiser as finished), so the placed count went up despite the
smaller depth.
Setup is −43.2 ps (TNS −4,057 ps), inside the 45 ps aimed at for this
stage.
The worst paths are the fuse unit's multiply and round into ``fuse_m_*``
and the denoiser's estimate update, both sequential units with spare
cycles, so they can be split if routing makes them worse.
Hold at FF is −11.8 ps on the port registers, with ideal clocks, which the
tree and hold repair will settle.

Top
---

The die is 397.0 × 265.1 um (1.50:1), with the tiles in two rows of four and
the spine between them.
Setup is −66.4 ps (TNS −2,357 ps).
The report of the worst endpoints reads:

.. code-block:: text

   bp_w_i[4]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)  852.99  906.30  -53.31 (VIOLATED)
   bp_w_i[5]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)  853.05  906.04  -52.99 (VIOLATED)
   ...
   u_chn_feeder.in_beat[104]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.36  874.86  -36.50 (VIOLATED)

The worst stage is w = ρ·z with its rounding and saturation, which goes
straight into the broadcast registers of edge 11.
Its cells are already SLVT, so the fix is in the RTL: the residual path has
one spare cycle (15 of the 16 allowed), and the multiply is split over two
edges in the next run.

The layout picture shows the spine's logic gathered west of copy A and
around the spine centre, with the east end almost empty, which matches the
data flow: the feeders and column nodes 0 and 1 sit west, and only the
column nodes 2 and 3 and ``dn_link_tx`` lie east.

Not run
-------

Clock trees, routing, extraction and sign-off timing were not run, so the
slacks above rest on ideal clocks and placement parasitics.
