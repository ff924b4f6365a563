Run 16: the tile at the specification's outline, and what the flow's extraction timed
=====================================================================================

The outline joined the limits as goals on die area: at most 7,280 um² for
the tile and 103,000 um² for the top. The tile's floorplan now takes the
specification's core (84.55 × 81.77 um at 58%) and rounds it down to whole
sites and double rows, which gives a core of 84.240 × 81.540 um and a die
of 86.400 × 83.700 um (7,231.7 um², before 87.696 × 85.320 um). The
synthesized cells fill 46.0% of it. Pins, taps and the rest of the flow
are as in run 15.

Extraction never reached the timer
----------------------------------

Review item R23 asked why the top's final stage read +64.7 ps on a path
that sign-off and the flow's own SPEF put at -174.9 ps. The answer came
from the tile. After ``extract_parasitics`` on the routed tile, with no
estimate made before it, 22,940 of the 31,911 nets read no wire
capacitance at all in the timer; after ``write_spef`` and ``read_spef`` in
the same session every one of them had its extracted value.

.. code-block:: text

   DIFF _00000_ insession 0.00 spef 6.24 fF
   DIFF _00005_ insession 0.00 spef 11.03 fF
   nets 31911 differ 22940 (in-session zero 22940)

So in this OpenROAD build ``extract_parasitics`` fills only the SPEF
writer. Each stage before it had called ``estimate_parasitics
-placement``, and the timer kept those estimates, so every "extracted"
figure of the flow up to run 15 was a placement estimate. On the tile the
estimate runs about 10% over the extraction in capacitance (median ratio
0.86, tenth and ninetieth percentiles 0.57 and 1.13), which is why the
tile's flow and sign-off agreed within a few ps. At the top the net out of
``_44016_`` kept its estimate of 9.8 fF, where the router's detour gave
it 38.6 fF.

Every stage that extracts (ECO, swap choice and final) now writes its SPEF
and reads it back through ``extract_stage`` in
``flow/open_clocked.tcl``, so it times and repairs what sign-off reads.
The nets that a repair touches are estimated again from placement, which
reads them somewhat slow: in this run the ECO's repair reported -37.9 ps
at its end, while the extraction after its route read -2.3 ps.

A leaf balance that did not hold
--------------------------------

A first build of this run also gave the tile the spine's leaf balance
(every leaf net early of the latest tenth waits behind buffers), which
narrowed its placement-estimate arrivals to 247.6 to 279.5 ps. Routed and
extracted, the fuse products then arrived 49 ps before their operands,
and the ECO started from -113.6 ps at SS. The balance counts on placement
estimates of the delay buffers, which the extraction does not bear out,
so the tile keeps its tree as built and the balance stays at the top.

.. code-block:: text

   4_1_cts  fuse_m_q[0]/CLK 262.6   operand_b[13]/CLK 275.6   (placement)
   5_1_grt  fuse_m_q[0]/CLK 269.5   operand_b[13]/CLK 283.0   (global route)
   ECO      fuse_m_q[0]/CLK 213.9   operand_b[13]/CLK 263.0   (extracted)

Figures
-------

.. list-table:: Tile of run 16 (flow's own reports, SS setup, hold SS / FF)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ECO, before repair
     - extracted, read back
     - -66.4
     - +24.2 / +5.5
   * - ECO, after repair
     - estimates for touched nets
     - -37.9
     - +10.0
   * - swap stage, before swaps
     - extracted, read back
     - -2.3
     - +24.7 / +5.4
   * - final, after 176 swaps
     - extracted, read back
     - +10.1
     - +23.2 / +5.4

The routed tile holds 4,052 um² of cells in its core, 59% by the flow's
report.

The whole sign-off run (``signoff run signoff/det_tile.toml -j 4
--record``) passes all 27 checks, the die-area goal included, and agrees
with the flow's final report to within 1 ps:

.. list-table:: Tile sign-off, run 16 against run 15
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Die
     - 87.696 × 85.320 um
     - 86.400 × 83.700 um (7,231.7 um²)
   * - Utilization, routed
     - 56.4%
     - 59.0%
   * - Setup at SS
     - +2.2 ps
     - +10.1 ps (flow +10.1 ps)
   * - Hold at FF / SS
     - +3.9 ps
     - +6.3 / +23.2 ps (flow +5.4 / +23.2 ps)
   * - Placed cells
     - 32,331
     - 32,724
   * - Power at TT
     - 8.87 mW
     - 9.00 mW
   * - Clock skew (sign-off's figure)
     - not recorded
     - 120.5 ps, within the tile's own 40 ps budget only for the
       unskewed flops

.. code-block:: text

   PASS  slack        30 of 30 items passed, 306 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
