Run 22: the last ECO on the extracted wires, and the top's first SIGNOFF PASS
============================================================================

Run 22 is run 21a's top with a new last ECO stage: ``make LEVEL=speke_det
THREADS=8 handoff`` on run 21a's build, which kept every stage up to the
swaps and ran ``5_5_eco_last``, ``6_final``, GDS, views and hand-off
again, on 539a3db's ``flow/eco_last.tcl``. The tile is run 21's, unchanged.
A first try of the stage, on the same script without the tiles' hold
derate, was lost after its detailed route, because the script file was
edited while the stage was still reading it.

Causes found on run 21a
-----------------------

All three of run 21a's sign-off misses were read from its routed database
in an OpenROAD session with the final SPEF.

* **Flow against sign-off on inputs.** The SDC's port budgets count from
  the register nearest the mean clock arrival (``at_mean_arrival``). The
  flow read its SDC once, on placement estimates, and kept that register
  (``pri_data[145]``, 457.2 ps at SS) after reading the SPEF. Sign-off
  chooses on the extracted wires: ``u_chn_feeder.g_entry[1].beat_q[132]``
  at 472.3 ps. With the SDC read again after the SPEF, the flow reads
  ``chn_valid`` into the gate copy's enable at −6.0 ps (sign-off −6.2 ps)
  instead of +9.1 ps, and hold at FF at +3.1 ps (sign-off +1.9 ps).
* **Port registers.** Sign-off's set of 473 port registers was found again
  (every register that an input other than clocks, resets and scan
  controls reaches, and every register that drives an output); its worst,
  ``u_chn_b0.read_data[68]`` at 58.8 ps, matches. Of the 72 that lay over
  40 ps at SS, 69 hang under the port-register branch ``clkbuf_regs_0_``,
  whose port registers span −4.4 to +53.3 ps from the mean at SS (−1.3 to
  +48.5 ps at FF); none lies early. The other three are scan chain ends on
  copies of the SRAM read-data gates, 52 to 59 ps late behind slow leaves.
* **Slew.** ``repair_design`` in the ECO stages judges nets on its own wire
  estimate. The worst pin, ``u_reduce_tree.g_column[3].node_p_i[16]/D``
  at 0.506 ns, ends a 122 um net from ``wire11075`` (BUFx6f) with 54.7 fF
  of extracted wire; the next is a NAND2x1 driving 24 fF over 70 um.

What the stage does now
-----------------------

``flow/eco_last.tcl``, in this order, after the extraction:

#. reads the SDC again, so that the port budgets count from the register
   that sign-off picks;
#. gives each flop over 65 ps of clock slew a clock buffer of its own
   (2 flops, as in run 21a);
#. **port registers to the mean**: takes out a delay buffer above a
   branch whose port registers lie late, while every port register below
   it stays within 30 ps of the mean at SS and FF (``delaybuf_2_``, above
   117 port registers, about 20 ps), and moves each port register still
   over 30 ps on a clock gate copy to the nearest copy of the same gate
   (same enable and test enable drivers through buffers) that brings it
   within 25 ps (3 scan chain ends, 7.7 to 16.6 um away). The flow's worst
   port register went from 60.4 to 33.9 ps;
#. **slew on the extracted wires**: each load pin over 85% of the 320 ps
   limit gets, with the net's other loads beyond 30 um of the driver, a
   BUFx6f a third of the way from the driver: 63 nets, 61 buffered, 2
   with their misses near the driver left to ``repair_design``;
#. ``repair_design`` with a 10% margin, setup to 10 ps (the ``chn_valid``
   enable path at −4.3 ps, mended by one upsize), the gate useful-skew
   step (no gate this time);
#. hold to 10 ps with a 10% early derate on the tiles instead of the
   SDC's 5%, since the tiles' timing views read tile-to-spine hold about
   12 ps better than the flat timing: 686 endpoints, −55.4 to −23.9 ps
   with 63 buffers (RSZ-0064), then 23 buffers of the stage's own in three
   rounds; the SDC's derate comes back before the route;
#. legalises the 1,161 new, resized or moved cells, routes their 1,986
   nets globally again and all nets in detail inside their guides: clean
   after 35 minutes (40 minutes for the stage, beside another build).

Flow figures (ps)
-----------------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS / FF
   * - last ECO, before (SDC read on the SPEF)
     - −143.3
     - −33.2 / −50.6
   * - final, after the last route (finish stage, SDC read once)
     - +10.3
     - +19.1 / −1.3 (``smp_re[4]`` into ``u_smp_feeder.beat_re[4]``)

The finish stage still reads its SDC once, on estimates; read again on
the final SPEF, the same path is +3.3 ps. Sign-off's setup (+10.3 ps)
equals the flow's final figure, and its worst hold at FF (+2.5 ps, a scan
link into ``u_up_link_rx.in_data_q[6]/SI``) reads +3.0 ps in a session on
the final SPEF with the SDC read again.

Sign-off
--------

``signoff run signoff/speke_det.toml -j 8`` on 539a3db, with the tile's
recorded run on the same tile GDS: the first whole run ended with 29
checks passed and ``slack``, ``clocks`` and ``electrical`` failing only on
their pending rows ("nothing fails under the pending row"). With those
rows removed, the run with ``--record`` ends ``SIGNOFF PASS speke_det: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record`` and
wrote the top's rows of ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21a
     - Run 22
   * - Setup at SS / TT / FF
     - −6.2 ps (4 endpoints)
     - +10.3 / +107.8 / +151.0 ps
   * - Hold at SS / TT / FF, both modes
     - +27.3 / +14.6 / +1.9 ps
     - +25.7 / +15.2 / +2.5 ps (FF: a scan link into
       ``u_up_link_rx.in_data_q[6]/SI``)
   * - Data slew, worst
     - 0.506 ns, 5 pins over
     - 0.2945 ns, none over (limit 0.32)
   * - Clock slew at TT
     - passes
     - 54.3 ps (limit 60)
   * - Port skew on ``clk`` at SS / TT / FF
     - 58.8 / 53.9 / 51.5 ps, 30 / 39 / 48 over
     - 34.4 / 37.6 / 40.5 ps, none over (limit 45.2)
   * - IR drop, power at TT
     - 1.50%, 137.8 mW
     - 1.50%, 137.7 mW
   * - Placed cells, cell area
     - 36,164
     - 35,836, 5,058.8 um²
   * - Routing, DRC, LVS
     - clean
     - clean

``scripts/cell_breakdown.sh`` on run 22: 3,654 hold buffers from
``repair_timing`` and 23 from the last ECO (run 21a: 4,028 and 18), 61
slew buffers and 2 clock buffers of the last ECO. The script first
stopped on the 61 ``eco_slew_`` buffers as an unknown class, which is
what it is for; the class is now listed.

Own checks on run 22
--------------------

* ``scripts/clock_tree.sh`` fails: insertion passes (513.4 ps at SS);
  skew 124.4 ps at SS and 100.1 ps at TT (89.9 at FF), the tile's useful
  skew (R28); port registers on ``clk`` 48.3 / 48.9 / 49.8 ps at SS / TT
  / FF from the script's mean (limit 45), which counts the tiles' flops,
  against 34.4 / 37.6 / 40.5 ps at sign-off from the spine's own mean.
* ``scripts/flat_timing.sh`` fails on one figure: hold at FF on all
  paths, −7.2 ps, ``smp_re[4]`` into ``u_smp_feeder.beat_re[4]``, which
  sign-off passes. The flat mean, with the tiles' flops, picks another
  reference register for the port budgets, 10.5 ps earlier. Setup passes
  on all paths (+9.7 ps at SS) and every stage and loop passes, the
  tile-to-spine hold of run 21a (−6.8 ps) included.
* ``scripts/scan_shift.sh --stage 6_final speke_det``: the shift passes,
  the trace still fails on the 12 chains that the clock stage reorders
  (this build's clock stage is run 21's).

Left open
---------

* The margins are thin: hold at FF +2.5 ps, port skew at FF 4.7 ps under
  its limit.
* Input hold in the flat timing: endpoints that an input reaches now keep
  20 ps in the last ECO's own hold buffers (c225e14 on the rebuild line,
  not in this build).
* R28 (flat skew) is unchanged.
