Run 26: the fuse multiply-add in two steps (tile), against the flat skew
========================================================================

The flat skew (R28) fails at SS in every top since run 17 (178.3 ps in run
17, 126.0 ps in run 20, 136.7 ps in run 24; limit 100 ps). The top's own
tree was the first cause and was taken on twice: the register tree grown
from the die centre at its sinks (runs 17 and 18) and every clock gate
cloned at its registers (run 20), which brought the spine's flops within
69.8 ps of each other at SS. What is left is the tile's own spread. In
run 25's tile (the flow of run 24, rebuilt from an empty build) it reads,
with ``scripts/tile_clock_spread.tcl`` on the tile's netlist and SPEF:

.. code-block:: text

   TILE CLOCK SPREAD ss: 2200 flops
        0%   200.0 ps  u_fwd_mult.product_ii[2]$_DFF_P_/CLK
       90%   236.2 ps  u_qam_denoiser.p_i[5]$_DFF_P_/CLK
       95%   287.1 ps  fuse_m_q[4]$_DFF_P_/CLK
      100%   317.1 ps  u_fuse_unit.n_q[0]$_DFF_P_/CLK
     spread 117.1 ps

Nine tenths of the flops lie within 36.2 ps; the last tenth are the fuse
unit's products and results, whose leaf clocks wait behind two BUFx4 each
(the ECO's useful skew) because the multiply-add from ``operand_a`` and
``operand_b`` into them, with its rounding and saturation, does not fit
one cycle: 866 ps at SS after synthesis, before any wire or clock (a 2.1
ps margin), and −120.4 ps at the global route stage of run 25's tile.
So the skew target needs a faster fuse path. Two attempts were made on it
in this run.

Attempt 1: a faster multiplier from synthesis
---------------------------------------------

Yosys can map ``$mul`` to a radix-4 Booth multiplier with a compressor
tree (``synth -booth``) and turn adder chains into trees
(``-arith_tree``), which should be faster than its default array. Each
option was given to ``flow/synth.tcl`` in a scratch copy (not committed),
and the synthesized tile was timed at SS with ideal clocks and no wires
(OpenSTA, ``constraints/det_tile_func.sdc``):

.. list-table:: Synthesized tile, worst slack into the fuse results (ps)
   :header-rows: 1

   * - Options
     - Fuse results
     - Whole tile
     - Area (um²)
   * - none (the flow)
     - +2.1
     - +2.1
     - 3,162.2
   * - ``-booth``
     - −200.2
     - −206.2 (denoiser)
     - 2,930.5
   * - ``-booth -arith_tree``
     - −172.4
     - −175.3 (denoiser)
     - 2,983.8
   * - ``-arith_tree``
     - −57.8
     - −63.2 (denoiser)
     - 3,069.5

A tile built with ``-booth`` (6 threads) read −249.0 ps at SS at the
global route stage, against −120.4 ps for run 25's tile, and was stopped
there. Both options are slower here, the Booth multiplier by about 200
ps, so synthesis gives no faster fuse path.

Attempt 2: the multiply-add over two steps (RTL)
------------------------------------------------

The unit's operand steps 2 to 11 each start one multiply-add. Once the
mean products (mu s) are loaded at steps 4 and 5, ahead of s·ν, every
result is read by an operand step at least three steps after its own
operands were loaded (r and mu s by n, sn by f, n by m), so the
multiply-add can take two steps and leave a step for the operand mux. In the change (``fuse-split`` branch, 3736e33 to 68a4c75):

* the first step registers a·b_low + addend and a·b_high, with b_low and
  b_high the bytes of ``operand_b``; the second adds them (weight 256 for
  the high one), rounds and saturates into the result's register, which is
  exact in 41 bits;
* the steps load the mean products at 4 and 5 and s·ν at 6; results are
  registered at steps 4 to 13, and ``done`` comes one cycle later than
  before: a request at most every 14 cycles, inside the slot interval of
  16, and the fuse and the denoiser still end well within the 68 cycles
  that the schedule gives them at D = 6;
* the ECO no longer puts the fuse products and results behind two BUFx4.
  Its second round (a BUFx2 for a flop within the margin whose own
  outgoing paths keep 40 ps) stays. With the fuse multiply in two steps,
  the tile's ECO crashed in its first resize in the global router's
  callback (``grt::GlobalRouter::addDirtyNet``, signal 11), as the top's
  had in run 11, so the ECO now takes the wires off and routes globally
  before its repair at both levels, as it did at the top alone.

``scripts/tile_clock_spread.tcl`` is a report for the run records, not a
check: it takes each flop's arrival midway between its early and late
paths, as ``scripts/clock_tree.sh`` does, and it stops with an error where
no ``clk`` is defined (seen with an empty SDC) or a flop has no arrival.

The numbers of the spec are unchanged. The top bench (12 tests) and the
tile bench pass on the change. The same bench with the high product
shifted by 7 instead of 8 failed its first four tests, so the bench sees
this arithmetic.

.. list-table:: Tile, run 25 (one step) against run 26 (two steps)
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - synthesis, worst slack, ideal clocks, no wires
     - +2.1 ps (fuse result ``n_i``)
     - +83.8 ps (denoiser ``new_estimate``); fuse +122.2 ps
   * - synthesized cells (sign-off)
     - 25,779 recorded
     - 25,070
   * - setup at SS, global route stage, before repair
     - −120.4 ps
     - −51.4 ps (denoiser)
   * - setup at SS, ECO input (extracted)
     - −75.0 ps
     - −6.7 ps
   * - useful skew in the ECO
     - 34 BUFx4 on 17 leaves, then 296 flops behind a BUFx2
     - 42 flops behind a BUFx2
   * - setup / hold at the finish stage (SS / FF)
     - +10.0 / +8.0 ps
     - +11.9 / +8.8 ps
   * - placed cells, taps and end caps out (``scripts/cell_breakdown.sh``)
     - 31,703 (4,335 placement buffers, 330 skew buffers)
     - 28,160 (1,846 placement buffers, 42 skew buffers)
   * - flop clock spread SS / TT / FF
     - 117.1 / 84.2 / 65.4 ps
     - 47.7 / 35.5 / 29.1 ps

The tile of run 26 was signed off on its own (``signoff run
signoff/det_tile.toml -j 6`` in a clone of the branch, 6 threads): 27
checks passed, setup +11.9 ps at SS, hold +9.3 ps, cell area 3,644.9 um²
(recorded 3,946.2), power 8.39 mW (recorded 9.01), and the same two
mutant survivors as every tile since run 06 (97 and 100, both without an
effect on the tile's outputs). The record check failed, as it must: the
figures are not those of runs/signoff.csv.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 182 s
   PASS  equiv        5 of 5 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 898 s
   FAIL  record       11 of 16 items passed, 0 s
           fail cell_area_um2: 3644.9, recorded as 3946.2 (within 78.9)
   figures: ... setup_slack_ns=0.011888 hold_slack_ns=0.009346 ...
   SIGNOFF FAIL det_tile (not signed off): 27 passed; failed: record

The top on the new tile
-----------------------

The branch's top was built from its sources on the new tile (``make
LEVEL=speke_det final handoff``, 6 threads, in the same clone) up to its
routing stage; its ECO input extraction (``5_3_eco_before.spef``) and a
netlist written from ``5_2_route.odb`` were read by
``scripts/clock_tree.sh``, and so were those of run 25's top at the same
stage (one-step tile, the flow of run 24):

.. list-table:: Flat clock tree of the routed top before its ECO stages
   :header-rows: 1

   * - Figure (limit)
     - Run 25
     - Run 26
   * - skew SS / TT / FF (100 ps)
     - 126.9 / 92.7 / 72.7
     - 86.3 / 64.6 / 57.2
   * - insertion at SS (595 ps)
     - 549.8 (a tile's ``n_q``)
     - 468.2 (a tile's denoiser ``p_q``)
   * - port registers on ``clk`` SS / TT / FF (45 ps)
     - 48.7 / 47.2 / 47.0
     - 53.5 / 39.7 / 30.9

.. code-block:: text

   PASS  ss insertion: 468.2 at u_tile_6/u_qam_denoiser.p_q[9]$_DFF_P_/CLK, limit 595
   PASS  ss skew: 86.3 from u_residual_unit.g_bypass[1].entry_q[2]$_DFF_P_/CLK, limit 100
   FAIL  ss port registers on clk: 53.5 from the mean 436.7 at u_chn_feeder.g_entry[0].beat_q[15]$_DFF_P_/CLK (453 registers), limit 45

The port registers are balanced by the top's last ECO, which took them
from 48.7 to 34.9 ps at SS in run 24; the stages from the ECO on had not
run when this record was written. The skew now passes at every corner
with 13.7 ps to spare at SS, and the spine's flops (381.9 to 455.6 ps at
SS) are earlier than the tile's (410.6 to 468.2 ps): the top's tree still
aims at the mean insertion of the tile's views.

What this leaves
----------------

The change is merged into main (ca69288). The flat skew at the routed
stage now passes, but the top's ECO stages, its sign-off and the project's
checks have not run on this tile, and the tile's record in
``runs/signoff.csv`` is that of the one-step tile, so the tile's own
sign-off fails its record check until ``make signoff`` from an empty build
gives the new figures and they are recorded. Until then the figures of
the README's table come from runs 21 and 24 (f52287b), and the pending
row for the clock tree stays.
