Run 01: first synthesis and placement at D = 8
==============================================

The first full-size synthesis of both levels used ``RE_INTERLEAVE`` = 8,
the planned depth.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Placed cells (no taps)
     - WNS at SS
   * - det_tile
     - 23,421
     - 2,528
     - 26,243
     - −37.9 ps
   * - speke_det (tiles as black boxes)
     - 23,329
     - 4,651
     -
     -

The placed tile came to 26,243 cells against the estimate of 21,000, and
every depth from 6 to 12 only adds slot state, so the nearest accepted
depth is the smallest.
``RE_INTERLEAVE`` was set to 6, which removes two slots' estimates, priors
and messages (about 330 flops and their multiplexers) from each tile.
Throughput does not depend on D, and the bench still measures 64.00 cycles
per RE.

The top's own logic is also well above its estimate of 16,000 cells.
Most of it is the residual unit, whose four wide multipliers and the two
multiplies of the residual-word decode are fixed by the bit-exact
arithmetic.
The locked cell limit (32,000, so at most 48,000 synthesized) is not at
risk.
