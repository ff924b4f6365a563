Run 21: both levels from an empty build, with a last ECO on routed wires
=========================================================================

Both levels were built from an empty ``build/`` on a new machine (8
threads): the tile with ``make LEVEL=det_tile final views`` on d011b2f's
flow, the top with ``make LEVEL=speke_det final handoff``, both from
committed files. The top ran through its swap stage on e9ad7c8. That make
was then stopped and started again on 6b62ed0, so that the last ECO stage
ran on the script committed there; make kept every stage whose inputs had
not changed. The stop left the old stage's process running beside the new
one until both ended, writing the same log and database; the database
holds the 6b62ed0 script's own cells (18 ``eco_hold`` buffers), and
``make`` on that build with 6b62ed0's script rebuilds nothing. Run 21a is the top with the last ECO of 6b62ed0,
run 21b the same build with the last ECO of the commit named in its
section.

Tile
----

The tile came out equal to run 20's: its whole sign-off run ends
``SIGNOFF PASS det_tile: 28 passed`` with setup +10.1 ps, hold +8.3 ps,
cell area 3,946.2 um² and 9.007 mW, the figures of run 20 to the last
digit, and its views are byte for byte those of the run before its
``6_final`` stage was redone for a comment change. It took 43 minutes
from synthesis to views. The run was repeated with ``--record``, which
wrote the tile's rows of ``signoff.csv``.

The last ECO stage
------------------

``flow/eco_last.tcl`` (stage ``5_5_eco_last``, top only) follows the
swaps. Run 20 had tried it with an incremental detailed route, which
stopped on ``checkConnectivity break`` in nets that it had not touched.
Now only the nets of new, resized or moved cells get new global routes
(``global_route -start_incremental`` and ``-end_incremental``), every
signal wire is then taken off, and the detailed router routes all nets
again inside their guides. Its steps:

* each flop whose clock slew is over 65 ps at SS gets a clock buffer of
  its own beside it;
* slew, load and fanout are repaired with a margin, then setup to 10 ps;
* a clock gate whose enable is within reach of missing, while every path
  that leaves its registers has 40 ps to spare, waits behind one small
  buffer;
* hold is repaired at SS and FF, and each endpoint that
  ``repair_timing`` leaves (RSZ-0064) gets a buffer of its own ahead of
  its pin, beside its register, where setup at SS has 30 ps to spare;
* unchanged cells are locked while the new ones are legalised.

On the routed tile, in a scratch copy and with a 25 ps hold margin for
the test, the stage added 2,456 hold buffers and its route ended clean in
7.7 minutes at 4 threads; hold at FF moved from +25.0 to +20.7 ps in that
route.

Top, stage by stage (run 21a)
-----------------------------

Flow figures in ps, on the flow's extraction where the wires are routed;
setup at SS, hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS / FF
     - Note
   * - clock stage, after repair
     - −18.3
     - +26.6 / +8.6
     - 2,434 hold buffers (run 20: −54.3, on run 19's placement)
   * - global route
     - −127.0
     - −17.9 / −37.0
     -
   * - detailed route, extracted
     - −141.7
     - −14.0 / −30.5
     - clean after 38 minutes
   * - ECO, after its repair
     - +11.1
     - −3.4 at the worst
     - RSZ-0064 against its 10 ps margin
   * - ECO's second route (swap stage, before)
     - −213.3
     - −33.2 / −50.6
     - a reset-synchronizer path into the ``u_up_link_rx`` gate copies' enables, through an AO21x1 at 548 ps of slew
   * - swap stage, after
     - −143.3
     - −33.2 / −50.6
     -
   * - last ECO, after its repair
     - +10.3
     - 45 slew misses mended, 2 flops with their own clock buffer, hold −50.6 to −20.7 by ``repair_timing`` and then 18 buffers of its own
     -
   * - final, after the last route
     - +4.3
     - +14.1 / −0.1
     - the route ended clean; 36 minutes for the stage

The ECO's second route is the stage that moves the top most (R22): its
new global route from scratch took setup from +11.1 to −213.3 ps and hold
at FF from −3.4 to −50.6 ps. The last ECO's route, inside kept guides,
moved setup by 6 ps and hold at FF by about 10 ps.

Sign-off of run 21a
-------------------

``signoff run signoff/speke_det.toml -j 8``, after the tile's run on the
same tile GDS, ends ``SIGNOFF OPEN speke_det (not signed off): 26
passed; open: slack, clocks, electrical, record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21a
   * - Setup at SS
     - −8.2 ps, 4 endpoints
     - −6.2 ps, 4 endpoints (``chn_valid`` into
       ``u_chn_feeder.g_entry[1].u_gate.u_icg_clone_15/ENA``); TT and
       FF pass
   * - Hold at FF / TT / SS
     - −33.9 / −25.3 / −5.1 ps
     - +1.9 / +14.6 / +27.3 ps: passes in both modes at every corner
   * - Data slew
     - 0.455 ns on 52 pins, 25.2 fF on one
     - 0.506 ns on 5 pins at SS (1 at TT and FF), no load over
   * - Clock slew at TT
     - 152 ps on 3 flops
     - passes
   * - Port skew on ``clk``
     - passes
     - 58.8 / 53.9 / 51.5 ps at SS / TT / FF (limit 45.2) on 30 / 39 /
       48 of 473 port registers
   * - IR drop, power at TT
     - 1.50%, 137.4 mW
     - 1.50%, 137.8 mW
   * - Routing, DRC, LVS
     - clean
     - clean

The flow's final report reads setup 10.5 ps better than sign-off (+4.3
against −6.2 ps), over the 5 ps bar of the flow-against-sign-off class.
Its worst path is a register path (``row_re[14]``), while sign-off's is
the input ``chn_valid``, which the flow read at +10.3 ps after its repair:
the gap lies on the input budgets, which each tool measures from its own
mean arrival. Hold at FF agrees within 2 ps (−0.1 against +1.9 ps).

The five slew pins are on nets that the repair left untouched and the
last route made longer, such as the 123 um wire from ``wire11075``
(BUFx6f) to ``u_reduce_tree.g_column[3].node_p_i[16]`` and the 70 um net
of the NAND2x1 ``_24183_``; the flow's own report after the route reads
the same slews.

The port registers that miss are late ones: the ``up_data`` inputs'
``u_up_link_rx.in_data_q`` (45 to 50 ps after the mean at SS), the
``smp_data`` beats, ``dn_valid`` and ``dn_first`` (51 ps), and the first
or last flops of three scan chains (52 to 59 ps). The earliest is 28.6 ps
before the mean. The trunk balanced the port registers to the mean on
placement estimates (run 20: within 36.6 ps); the ECO's second route
moved them.

Own checks on run 21a:

* ``scripts/clock_tree.sh``: insertion passes (513.7 ps at SS, limit
  595); skew 124.5 ps at SS and 100.6 ps at TT (limit 100; 90.8 at FF),
  the tile's own spread with its useful skew (R28); port registers on
  ``clk`` 69.5 / 62.8 / 61.5 ps from their own mean at SS / TT / FF
  (limit 45); ``hclk`` passes.
* ``scripts/flat_timing.sh``: setup passes on all paths (+4.1 ps at SS)
  and in every stage and loop; hold at FF misses by 6.8 ps on all paths
  (``u_tile_3/msg_data[12]`` into ``u_dn_link_tx.message_q[108]``) and by
  6.7 ps in stage 6 (``u_tile_7/fwd_p_i[10]`` into
  ``u_reduce_tree.g_column[3].node_p_i[11]``), paths that sign-off reads
  at +1.9 ps through the tile's timing view.

* ``scripts/check_floorplan`` and ``scripts/slvt_share.py`` pass at both
  levels (top SLVT 13.1%, tile 21.8%), and ``scripts/xcheck_reset.sh``
  passes.
* ``scripts/scan_shift.sh --stage 6_final speke_det`` fails (480 s): the
  shift passes, a pattern out of all 60 chains after 480 load cycles with
  every unload bit known, but the trace finds 12 chains that differ from
  the flow's chain report. ``flow/scan_restitch.tcl`` reorders the chains
  in leaf order at the clock stage (since run 20) and does not write
  ``reports/scan_chains.txt`` again, so the report is the placement
  stage's order. No run of this check on run 20 is recorded.

Cells
-----

``scripts/cell_breakdown.sh`` on run 21a's routed top counts 36,164
standard cells without taps, end caps and fill (run 20: 35,167); hold
buffers 4,028 from ``repair_timing`` and 18 from the last ECO (run 20:
3,066), clock gates 492.

Run 21b: a wider reach for the last ECO, reverted
-------------------------------------------------

On the same swap stage, the last ECO ran once more with three changes
(6a7325b and 68069f1): slew and load margins of 25%, a hold margin of
15 ps, and the useful-skew buffer for every gate whose enable was within
20 ps of missing rather than missing. Seven gates got the buffer, the
route again ended clean, and the flow's final report read setup +2.9 ps
and hold -9.2 / -14.5 ps at SS / FF. Sign-off (same tile run) ends
``SIGNOFF OPEN speke_det (not signed off): 26 passed; open: slack, clocks,
electrical, record``:

* setup passes at every corner (+7.5 ps at SS, on ``row_re[5]``);
* hold misses on one endpoint, the input ``chn_data[106]`` into
  ``u_chn_feeder.g_entry[1].beat_q[106]``, by 3.3 ps at FF and 0.9 ps at
  TT: the buffer ahead of that entry's gate clocks its registers 31 ps
  later, and the input paths into them lost that much hold;
* the same five slew pins (0.504 ns at worst): the 25% margin mended none
  of them, since they already missed on the swap stage's extraction and
  ``repair_design`` passed them (about 0.36 to 0.50 ns there);
* port skew 59.5 ps at SS on 23 port registers.

A delayed gate trades the enable's setup for the hold of every input
path into its registers, which the flow cannot buffer where the input
budget leaves no setup to spare, so the enable wants a register in the
RTL instead. The last ECO went back to 6b62ed0 (97c5135) and run 21a
stands as the top's build; ``make`` on run 21a's build with the reverted
script rebuilt nothing but the hand-off views.
