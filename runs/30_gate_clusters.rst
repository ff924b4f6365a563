Run 30: the top's clock tree with the gates grouped closer
==========================================================

Run 28's top missed setup by up to 137 ps at its swap stage, and its
worst spine paths started at flops whose leaf buffers saw 252 to 262 ps
of slew at SS. The tree builder treats the cloned clock gates as macro
sinks and by default groups them by four over up to 176 um. On the
derived outline that gave 106 groups, the H-tree of ``clk`` stopped at
its third level with 14 groups a region, and each level-3 buffer fed up
to 13 leaf buffers over 88 to 263 um of routed wire (run 28's record has
the paths).

The change
----------

``flow/cts.tcl`` now passes the top's tree builder
``-macro_clustering_size 4 -macro_clustering_max_diameter 20
-num_static_layers 4`` (3b91645). A first setting, eight gates within
30 um as for registers, gave only 56 groups and an H-tree of two levels,
so that clock stage was stopped as soon as its log showed the tree.

Run 30 builds run 28's top again from its clock stage on 3b91645, with
``THREADS=8``. Since ``flow/cts.tcl`` is one of the tile's scripts too,
the tile was built again from its clock stage beside it (12:27 to
13:29). It came out byte-identical to run 28's (the same ``6_final.odb``
and netlist, the same views), since the change touches the top alone. That tile build started at 12:27 on b53fb39's ``flow/cts.tcl``,
which 3b91645 changed again (top only, 12:43), so the tile's clock stage
was due again on 3b91645. Built again from its clock stage on 3b91645
in the next session (20:15 to 21:13), the tile came out byte-identical
once more (the same ``6_final.odb`` and views).

At the clock stage
------------------

.. list-table:: The ``clk`` tree at the top's clock stage
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
     - Run 30
   * - gate groups (sinks after grouping)
     - 117
     - 106
     - 114
   * - H-tree levels, groups a region at the last
     - 4, 8
     - 3, 14
     - 4, 8
   * - level-3 nets, largest / median half-perimeter of their sinks
     - 33.3 / 24.8 um
     - 117.3 / 92.2 um
     - 45.9 / 35.1 um
   * - leaf nets, largest / median half-perimeter
     - 117.1 / 15.1 um
     - 99.7 / 17.5 um
     - 87.2 / 15.0 um
   * - flop arrivals at SS, placement estimates
     - 389.5 to 514.8 ps
     - 372.6 to 583.5 ps
     - 391.6 to 628.6 ps
   * - setup at SS / hold at FF after the tree's repair
     - +0.1 / +7.5 ps
     - −16.7 / +10.0 ps
     - −19.2 / +9.9 ps

The half-perimeters of runs 27 and 28 are read on their routed
databases, run 30's on the clock stage's. The H-tree of ``clk`` is back
to four levels, with level-3 nets of run 27's length. The H-tree keeps
going at 15 groups a region (as in run 27) and stops at 14, so whether
``-num_static_layers 4`` did anything is not seen: the register tree
``clk_regs`` stopped at its second level, as in runs 27 and 28.

The latest flop on placement estimates, the output register
``pe_re[6]``, now reads 628.6 ps, over the 595 ps of the insertion
budget. Those estimates put every clock wire on M5, and the routed top
is what ``scripts/clock_tree.sh`` judges; it is to be read there.

Routing
-------

The global route (530 s) reads −197.1 ps of setup at SS and −52.2 ps of
hold at FF on its own estimates (run 28: −168.3 and −109.8 ps). The
detailed route took 77 minutes and ends with no violation. On its
extraction the ECO stage starts from −191.6 ps of setup at SS and
−52.7 ps of hold at FF (run 28: −132.6 and −74.4 ps). The worst paths
are now inside the residual stage, from ``rho_out[6]`` to
``low_part_i[13..15]`` (−191.6 to −96.2 ps), where an AO21x1 and an
AOI21x1 drive 20.7 and 18.2 fF with 227 and 199 ps of slew and the
launching flop's clock arrives 65 ps after the capturing one's, then
``scaled_z_q[15]`` and ``previous_exponent[0]`` to ``w_prev_q`` (−82 to
−73 ps). The ECO's slew repair and setup repair work on these next.

The ECO stages
--------------

The run went on in the next session from its routing stage, with the
same build and ``THREADS=8``.

.. list-table:: The top of run 30 by stage (the flow's figures, ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Run 28 at the same stage
   * - ECO input, extracted
     - −191.6
     - −52.7
     - −132.6 / −74.4
   * - ECO repair, its own figures at its end
     - +1.0
     - +10.1
     - not kept
   * - after the ECO's route (528 cells changed), extracted
     - −97.6
     - −30.1
     - −235.3 / −49.8
   * - swap (502 cells to SLVT)
     - −44.0
     - −30.1
     - −137.3 / −49.8

The ECO stage took 89 minutes, 69 of them in its detailed route, which
ends with no violation. Its slew repair buffered 40 nets and its setup
repair took 48 buffers out, resized 169 cells (123 of them to a faster
threshold) and inserted 14 buffers. The residual stage's paths are
mended by these physical changes: ``rho_out[5]`` to ``low_part_i[14]``
reads +4.8 ps after the swap (−191.6 ps at the ECO input). After the
swap, the misses are input paths of the channel port: ``chn_data[31]``
into ``u_chn_feeder.g_entry[0].beat_q[31]`` at −44.0 ps of setup, and
``chn_data[114]``, ``[104]``, ``[67]`` and others at −22.6 to −30.1 ps
of hold at FF. These port registers sit 98 ps from the mean clock
arrival on the routed top (``scripts/clock_tree.sh`` on the ECO
input, SS: skew 157.8 ps, insertion 548.1 ps at ``pe_re[6]``, under the
595 ps budget). The last ECO repairs on its own extraction from here.

The last ECO
------------

.. list-table:: The top of run 30 in its last ECO (the flow's figures, extracted, ps)
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
   * - input (the swap stage)
     - −44.0
     - −30.1
   * - first step: clock, slew and setup repaired and routed
     - +13.9
     - −31.5
   * - second step: 246 hold buffers on the last clock route, routed again (finish stage)
     - −122.8
     - −17.6

The first step (68 minutes) buffered 35 of 41 nets over 272 ps of slew
on the extracted wires and mended setup, to +13.9 ps at SS. Its
port-register step found 469 port registers with the worst 94.9 ps from
the mean arrival and could move none of the ``u_chn_feeder`` beat
registers nearer the mean (95.1 ps after it). The second step (103
minutes) repaired hold at FF on the extraction of the last clock route,
with 246 hold buffers on 79 endpoints, 759 new cells in all, and routed
every net again.

Its finish stage misses setup at SS on 20 channel input paths, from
``chn_data[30]`` and ``chn_data[51]`` into both beat registers
(−122.8 to −119.4 ps), then ``chn_data[96]``, ``[5]``, ``[100]`` and
others (−76.2 to −55.8 ps). Each runs through the hold buffers of the
second step: on ``chn_data[30]`` a BUFx2 drives 35.4 fF at 184 ps of
slew and the next buffer takes 170 ps, and the capturing flop's clock
comes 46 ps before the reference register's. Hold at FF still misses
by up to 17.6 ps on other channel bits (``chn_data[115]``, ``[124]``,
``[111]``). The input window of these registers (450 ps of input delay
at SS from the reference arrival, and the hold need at FF) is narrowed
by their clock, which sits up to 95 ps from the mean, and a hold buffer
sized at FF costs about twice its delay at SS. The top is not signed off
on this build; the cause is the clock arrival of the port registers
(issue class 3), not the residual stage.

Sign-off's timing check alone (``signoff run --only slack``, 5 minutes)
on the finish stage reads setup at SS −119.4 ps on the same path
(``chn_data[30]``, 27 of 12,005 endpoints) and hold at FF −15.9 ps
(``chn_data[115]``, 9 endpoints): 3.4 and 1.7 ps from the flow's own
figures (class 1 asks within 5 ps). It also misses setup at TT by
16.4 ps on 4 endpoints and hold at SS and TT by 1.6 and 10.6 ps, in both
modes. The whole sign-off was not run on this build.

``scripts/clock_tree.sh`` on the finish stage:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (limit 595 ps)
     - Flat skew (limit 100 ps)
     - Port registers on ``clk`` from the mean (limit 45 ps)
   * - SS
     - 541.7 ps at ``pe_re[6]``
     - 148.1 ps
     - 93.3 ps at ``u_smp_feeder.beat_data[26]``
   * - TT
     - 434.9 ps
     - 129.5 ps
     - 85.9 ps
   * - FF
     - 373.2 ps
     - 117.9 ps
     - 81.5 ps

The top's own flops span 393.6 to 541.7 ps at SS and the tiles' 406.3 to
468.3 ps; the earliest top flop is ``u_smp_feeder.g_slot_re[1].re_q[5]``
and the latest are register-tree flops at the die edges, which run 32
addresses. The tile's own spread (62.0 ps at SS) is within the target,
so the flat skew is now the top's.

``scripts/flat_timing.sh`` on the finish stage (FLAT TIMING FAIL, 2):
every stage of the 16-cycle path and every tile's accumulator loop
passes at SS and FF (worst stage setup +11.5 ps at SS in stage 14, worst
hold +8.4 ps at FF in stage 9; loops +65.9 / +29.3 ps), and the whole
top misses on the same channel inputs as sign-off, setup −134.9 ps at SS
and hold −16.7 ps at FF. The residual stage's 11 and 12 read +32.6 and
+31.8 ps of setup at SS over both levels.
