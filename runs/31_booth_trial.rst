Run 31: the residual stage's product in Booth digits (trial, not merged)
========================================================================

Run 30's ECO input missed setup by 191.6 ps at SS from ``rho_out[6]`` to
``low_part_i[14]``. Stage 11 sums each byte's product with ``z`` as nine
rows and, for the low byte, the rounding constant; the synthesized path
ran through ten XOR gates of the carry-save tree before the final adder,
and even at placement with ideal clocks it had only +32.0 ps (run 28).
The issue's rule mends in the RTL only what still misses by more than
about 5% of the period after the physical fixes, so this was tried on a
branch while run 30's ECO stages ran.

The change
----------

Branch ``residual-mend`` (68ff825, not merged):

* ``rtl/booth_mult.sv``: ``booth_recode`` turns a byte into five radix-4
  Booth digits; ``booth_mult`` sums five rows and one row that holds the
  negation ones and the rounding constant, six rows in three carry-save
  levels instead of five.
* ``rtl/residual_unit.sv``: both bytes of ``rho`` are recoded at stage 10
  and registered beside ``rho_out`` (30 flops); stage 11 takes its four
  products from them. Four assertions compare the products with the
  plain ones in every bench run. The latency and the 16-cycle bound are
  unchanged.
* ``tb/booth_mult_tb.sv`` (``make -f tb/sim.mk sim-booth``): every byte
  against every signed 16-bit value, with and without rounding
  (33,554,432 products), no error; with ``+bad`` it fails.

The top's bench passes its twelve runs with the assertions on, and the
sign-off command's lock, design, bench, coverage and mutant checks pass
on the branch (5 passed). A product with the rounding constant removed
fails the first assertion in the ``qpsk`` run.

Results
-------

The top was built from synthesis on the branch with run 30's tile views
and ``THREADS=8``, beside run 30's ECO stages, and stopped after its
global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30 (main)
     - Run 31 (branch)
   * - synthesized cells
     - 26,457
     - 25,886
   * - stage 11 at placement, ideal clocks
     - ``low_part_i`` +32.0 ps (run 28's placement)
     - over +100 ps (not in the report, which lists the registers under +100 ps)
   * - worst register at placement, ideal clocks
     - +6.3 ps (``u_res_1`` write data)
     - +3.0 ps (``scaled_z_q``)
   * - setup at SS / hold at FF after the tree's repair
     - −19.2 / +9.9 ps
     - −67.9 / +8.1 ps
   * - setup at SS, global route, its estimates
     - −197.1 ps (``rho_out`` to ``low_part_i``)
     - −168.7 ps (``product_i`` to the bypass words, stage 10)

The stage-11 paths left the worst lists, but the top's worst path moved
to stage 10 and to the reduction tree (``node_p_i`` to ``sum_p_i``,
−149.6 ps) with about the same miss. After the tree's repair the worst
path, ``rho[14]`` to a bypass word, ran through eleven hold buffers that
the clock stage's hold repair had put on ``rho``'s net, whose other
loads are the stage-10 registers.

Meanwhile run 30's ECO stages mended the same stage-11 path by physical
changes (+4.8 ps after its swap stage). By the issue's rule the RTL
stays as it is, and the trial was stopped after its global route. The
branch is kept for the case that a later run misses there by more than
45 ps after its ECOs.

Found on the way
----------------

The Booth bench first counted 0 products. Verilator 5.046's lifetime pass
loses a write made under a timing control inside a nested loop or a
branch. The benches are now built with ``-fno-life`` (listed in the
README with what was checked).
