Run 23: make signoff from an empty build on the merged flow
==========================================================

``make signoff`` (``THREADS=8``, ``scripts/signoff_all.sh``) in a clean
checkout with an empty ``build/``: both levels from their sources to GDS,
the sign-off run of each, and the project's own checks. The flow is that
of the merge 695b3fc: the SDC read again after each SPEF
(``flow/open_clocked.tcl``), the chain report written after the restitch
(``flow/scan_restitch.tcl``), and the last ECO of b03214c. The make was
stopped twice when the top reached its last ECO stage, and started again
on the script committed at that moment (c225e14, then b03214c); make kept
every earlier stage, whose inputs had not changed. The checkout lay
outside the project's usual place, so sign-off's ``lock`` check had
nothing to compare (N/A).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``det_tile`` build and sign-off
     - SIGNOFF PASS, 27 passed; setup +10.0 ps, hold +8.2 ps, 3,946.3
       um², 9.009 mW, within the recorded figures
   * - ``speke_det`` build
     - 45 minutes for the last ECO and all after it
   * - ``speke_det`` sign-off
     - SIGNOFF FAIL, 27 passed; failed: slack and record
   * - hold at FF, both modes
     - −3.0 ps on 2 of 11,950 endpoints: the scan link
       ``u_chn_a0.read_data[121]`` into ``u_chn_a0.read_data[126]/SI``,
       whose flop has a clock buffer of its own from the last ECO (38 ps
       at FF behind a 23 fF gate-copy net), and one into
       ``u_chn_b0.read_pending`` (−0.1 ps) on the port-register branch
   * - setup at SS
     - +7.1 ps
   * - port skew, clock slew, data slew, IR drop, DRC, LVS, routing
     - pass (``clocks`` 16 of 16)
   * - record
     - wire length 509,010 um against the recorded 528,670 (more than 2%),
       excepted endpoints 1,452 against 1,458
   * - floorplan, SLVT (tile 21.9%, top 13.7%), four-state reset
     - pass
   * - ``scripts/scan_shift.sh``
     - SCAN PASS: trace and shift of all 60 chains, now that the
       restitch writes the chain report
   * - ``scripts/clock_tree.sh``
     - fails on skew only: 136.3 ps at SS, 101.3 ps at TT (80.7 at FF),
       the tile's useful skew (R28); insertion 568.8 ps at SS (limit
       595); port registers pass (38.7 / 39.9 / 41.0 ps)
   * - ``scripts/flat_timing.sh``
     - fails on one figure: hold at FF −3.5 ps on all paths, the same
       scan link; setup passes (+7.1 ps at SS), input hold passes
       (inputs now keep 20 ps in the last ECO)

The last ECO on this build: one delay buffer out above 119 port
registers, eight flops' own clock buffers on a new sibling of their leaf
(``eco_port_leaf_0``), one scan chain end moved to another gate copy
(worst port register 69.7 to 34.0 ps in the flow), 22 slow nets
buffered, hold repaired to +10 ps with 220 buffers and 38 of the stage's
own. Its route then moved the two endpoints above by about 13 ps. The
nets that the stage makes by hand (the delay buffer's merged net, the
flops' own clock buffer outputs) carry no parasitics until the route,
which is the likely cause; it was not traced further.

A trial on the same swap stage that kept 20 ps on every scan input
instead inserted 3,565 buffers in three rounds and was stopped.

The top of run 22 stays the signed-off top. Run 23's build stands under
``build/`` for the next run, which starts from its last ECO.
