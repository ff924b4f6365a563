Run 20: clock gates cloned at their registers
=============================================

The top was built again from its clock stage (flow as of 8257660, 8
threads) on the placement of run 19, with the tile of run 20 below it.
The tile was rebuilt from its clock stage with its scan chains in leaf
order (6a39568) and signs off on its own (below).

Why the gates were cloned
-------------------------

In run 19 each of the spine's 72 clock gates sat where the placer had put
it, beside its enable logic, and drove its registers through a tree of
its own. The largest gated trees were 250 um wide and crossed the SRAM
columns, so their level-one nets were long and slow (R26):

.. code-block:: text

   gate (run 19 placement)              registers   span of the registers
   u_up_link_rx.u_pri_gate              261         224 x 86 um
   u_dn_link_tx.u_message_gate          256         247 x 89 um
   u_chn_feeder.g_entry[0].u_gate       145         172 x 30 um

A gate at the head of such a tree is clocked early. The gate of
``u_chn_feeder.g_entry[0]`` was clocked at 309 ps at SS, 226 ps before
the registers' mean, and ``chn_valid`` lost that time from its 450 ps
input budget. That path was run 19's worst at sign-off (-94.8 ps).

``flow/cts_gates.tcl`` now runs at the top before the tree is built.
Each gate's registers are cut into groups of at most 20, at most 24 um
across, by halving the longer side at the median. Each group gets its own
copy of the gate at its centre, with the same clock, enable and test
enable. The 72 gates became 478, all SLVT ICGx5, and the tree builder
builds trees for ``clk`` and ``hclk`` only (``-clk_nets``), so every gate
drives its group directly. Leaves are at most 16 sinks and 30 um, since
they now carry the gates' clock pins too. A clone computes the same gated
clock as the gate it copies, and sign-off's equiv check passes.

The scan restitch of 6a39568 had a fault that only the top shows. Where a
port buffer on a chain's way to ``scan_out`` also drove logic, the
restitch moved that buffer onto the chain's new last flop, and the logic
moved with it. Sign-off's equiv check failed on 18 registers
(``u_up_link_rx.g_entry[*].head_q[26]`` among them) on the clock stage of
a first trial. The restitch now climbs only through buffers that serve
the path alone, and equiv passes on run 19's tree restitched that way.

On run 19's placement, with placement estimates at SS:

.. list-table:: Clock stage, run 19 against the clones
   :header-rows: 1

   * - Figure
     - Run 19
     - Clones (8257660)
   * - Spine flops, 5th to 95th percentile
     - 496.1 to 558.3 ps
     - 495.5 to 526.6 ps
   * - Latest spine flop
     - 619.5 ps
     - 562.0 ps
   * - Clock slew at the flops, 95th percentile and worst
     - 65.4 and 151.5 ps
     - 40.5 and 69.4 ps
   * - Leaf balance buffers (three rounds)
     - 220, 43, 5
     - 66, 14, 1
   * - Hold buffers of the clock stage's repair
     - 7,364
     - 2,637
   * - Links between leaves on the scan chains
     - 3,729 (chains by location)
     - 872 (chains by leaf)

The spine's tree under the centre now reaches its flops at about 407 ps
on placement estimates, about 100 ps before the tiles' flops. The
balance at the centre therefore delays the spine instead of the tiles,
by 10 buffers.

Through the stages
------------------

.. list-table:: Top (flow's own reports, setup at SS, hold at SS / FF, ps)
   :header-rows: 1

   * - Stage
     - Run 19 setup
     - Run 19 hold
     - Run 20 setup
     - Run 20 hold
   * - clock stage, after repair
     - -34.8
     - +14.2 / -18.2
     - -54.3
     - +23.3 / +7.3
   * - global route
     - -203.0
     - -139.6 / -171.7
     - -238.8
     - -3.2 / -27.5
   * - ECO, extracted, before repair
     - -173.9
     - -142.3 / -156.3
     - -223.2
     - -19.3 / -43.2
   * - ECO, after repair
     - +10.3
     - -25.3
     - +10.6
     - +10.0 (35 hold buffers)
   * - swap stage, before and after the swaps
     - -133.4, then -96.4 (1,259 swaps)
     - -83.9 / -121.8
     - -99.8, then -1.6 (574 swaps)
     - -5.1 / -36.2
   * - final
     - -96.4
     - -83.9 / -121.8
     - -1.7
     - -5.1 / -36.2

Setup at the global route is worse than in run 19. The worst paths start
at flops whose outputs drive 36 to 42 fF at up to 461 ps of slew, since
the repair before the global route runs on placement estimates. The ECO's
repair on extracted wires mends them. The ECO changed 485 cells (run 19:
2,352), and its second route ended clean after 7 passes. That route still
moved hold by about 45 ps at FF (R22), against about 100 ps in run 19.

Sign-off of the build through the swap stage
--------------------------------------------

The whole run recorded in ``speke_det_signoff.txt`` (``signoff run
signoff/speke_det.toml -j 8``, after the tile's own run on the same tile
GDS, with the pending rows of 14abe32) ends ``SIGNOFF OPEN speke_det
(not signed off): 26 passed; open: slack, clocks, electrical, record``:

.. list-table:: Top, sign-off
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Setup at SS
     - -94.8 ps, 67 endpoints
     - -8.2 ps, 4 endpoints (``chn_valid`` into the enable of
       ``u_chn_feeder.g_entry[1].u_gate.u_icg_clone_8``)
   * - Hold at FF / TT / SS
     - -122.3 ps at FF, 1,433 endpoints
     - -33.9 / -25.3 / -5.1 ps, 73 / 27 / 1 endpoints
   * - Data slew at SS, load
     - 0.701 ns on 79 pins, 48.4 fF
     - 0.455 ns on 52 pins, 25.2 fF on one pin (limit 23.04)
   * - Clock slew at TT
     - 291 ps on 583 flops
     - 152 ps on 3 flops (``u_chn_b1.read_pending``, far from its leaf
       driver)
   * - Port skew on ``clk``
     - 152.6 ps
     - passes
   * - Routing, DRC, LVS
     - clean
     - clean
   * - IR drop, power at TT
     - 1.50%, 139.6 mW
     - 1.50% (10.5 mV at ``u_tile_6``), 137.4 mW

Two earlier whole runs of the top on the same layout ended SIGNOFF FAIL
on the check ``levels``, with the same figures otherwise. In the first,
make had rebuilt the tile once more after the tile's own run, and no run
of the tile had judged the new GDS. In the second, the tile's run was
started at the same time as the top's and had not finished when the top
read it. Without the tile's run the top counts no power for the tiles
(65.4 mW in those runs). The tile's run must end before the top's
starts, as ``make signoff`` orders them.

``scripts/clock_tree.sh`` on that build passes insertion (560.6 ps at SS,
on ``u_tile_4/u_fuse_unit.n_q[0]``; run 19: 670.4 ps) and the port
registers (36.6 ps from the mean at SS; run 19: 177.0 ps). Flat skew
passes at TT (92.6 ps) and FF (72.5 ps) and misses at SS (126.0 ps,
limit 100). The spine's flops span 435.9 to 505.7 ps at SS, and the
tile's span 434.5 to 560.6 ps, its useful skew included (R28).
``scripts/flat_timing.sh`` passes setup in every stage of the 16-cycle
path, and all eight accumulator loops. It misses hold at FF in stage 6
(-7.5 ps) and stage 12 (-17.9 ps), and on all paths the same setup and
hold as sign-off (-8.5 ps setup at SS, -36.2 ps hold at FF).

A last ECO, tried and dropped
-----------------------------

The misses that remain after the ECO's second route are local: a few
hundred hold endpoints, slew on nets that the route lengthened, three
flops that the legaliser left far from their leaf driver, and one clock
gate enable. A further stage after the swaps (``flow/eco_last.tcl`` in
46d6de2) extracted the routed top, repaired on the SPEF and routed again
only the nets that the repair had touched (``global_route
-start_incremental`` and ``-end_incremental``, then ``detailed_route`` on
the routed top). Its steps were these:

* each flop whose clock slew is over 65 ps at SS gets a buffer of its own
  beside it;
* slew, load and fanout are repaired, then setup to a 5 ps margin;
* a clock gate whose enable still misses setup waits behind one small
  buffer, if every path that leaves its registers has 40 ps to spare;
* hold is repaired to a 5 ps margin at SS and FF.

On run 20's routed top, in a scratch copy of the build, the stage gave 4
flops a clock buffer of their own, repaired 19 slew violations, delayed
two gates (``u_chn_feeder.g_entry[1]`` and one of ``u_up_link_rx``) by a
buffer and read +11.5 ps of setup at SS after its setup repair, and met
hold at +5.1 ps with 262 hold buffers. It changed 293 cells and routed
561 nets again. Its detailed route had not finished when this record was
written.

The route did not finish. After 35 minutes in its first pass
``detailed_route`` stopped on ``checkConnectivity break`` for dozens of
nets (``_06489_``, ``smp_data[12]`` and others) with ``Objs not visited``
on existing segments, so the stage was taken out of the flow again, and
the build of this record is the one through the swap stage. A hold repair
alone in the same stage (34 hold buffers, 478 nets) was stopped in its
first routing pass when the wider repair above was started, so it was not
judged either.

Cells
-----

``scripts/cell_breakdown.sh`` on the routed top of run 20 (before the last
ECO) against its synthesized netlist counts 35,167 standard cells without
taps, end caps and fill (run 19: 42,260). Hold buffers fell from 9,609 to
3,066, and the clock gates grew from 72 to 478:

.. code-block:: text

   class                  made by                   cells    area um2
   clock gates            synthesis                   478       153.3
   clock tree buffers     clock_tree_synthesis        222        40.9
   leaf delay buffers     clock trunk                  81         8.3
   hold buffers           repair_timing -hold        3066       223.5
   wire repeaters         repair_design              2219       362.7
   placement buffers      global_placement           2535       214.9
