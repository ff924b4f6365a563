Run 29: the top's ECO with an incremental route (trial in a clone)
==================================================================

Every ECO stage of the top takes all signal wires off and routes the
whole top again in its guides, 60 to 86 minutes a time on 8 threads. The
trial asked whether the ECO stage (``flow/eco.tcl``) can keep the wires of
the nets that its repair leaves. It ran on run 27's routed top
(``5_2_route.odb``) in a clone on branch ``eco-incremental``, with
``THREADS=4`` while run 28 used two 8-thread sessions on the same 15
cores (load 15 to 19). The change stays on that branch and is not
merged: main's ECO stages still take every signal wire off.

The change
----------

``flow/eco.tcl`` now repairs inside ``global_route -start_incremental``
and ends with ``eco_route`` of ``flow/eco_route.tcl``, as both steps of
the last ECO do. That procedure takes off the wires of the nets on new,
resized or moved cells only, and ``detailed_route`` then routes those
nets first among the kept wires. If the router stops with an error that
names a pin (DRT-1231), that pin's net loses its wires too and the route
runs again. Any other stop, or a third one, takes every signal wire off
as before.

Kept wires need an extraction made elsewhere. ``extract_parasitics``
rewrites every wire of the database that it reads. On run 27's
``5_2_route.odb`` the signal wires held 3,564,209 words (1,583,110 wire
opcodes) before the extraction and 1,597,025 (290,311) after it, in the
same session, and that is how run 14 lost the router's patches. Each ECO stage
therefore starts with ``flow/extract.tcl`` in a session of its own, and
the repair reads that SPEF (``read_extraction``). Its SPEF equals run
27's ``5_3_eco_before.spef`` byte for byte but for the date line.

Two tries stopped in the repair
-------------------------------

The first two tries stopped in ``repair_timing -setup`` after about ten
minutes:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 37 GRT-0703

The second try routed every net globally again before
``-start_incremental`` and stopped the same way. In the global router's
source, GRT-0703 comes from joining the routes of two nets, which it
does when ``repair_timing`` takes a buffer out, so the ECO's setup repair
now runs with ``-skip_buffer_removal``. The third try passed.

The repair now sees the extraction
----------------------------------

Run 27's ECO took the wires off and routed globally before the repair,
and after that the timer no longer read the extraction: the extraction
gave -82.4 ps at SS, and ``repair_timing`` started from -128.2 ps. With
the wires kept, it started from the extraction's -82.4 ps and did much
more work: 829 changed cells against 243.

.. list-table:: ECO stage, run 27 against the trial
   :header-rows: 1

   * - Figure
     - Run 27 (every wire again)
     - Trial (wires kept)
   * - threads
     - 8
     - 4, beside two 8-thread sessions
   * - setup / hold at SS, extraction of ``5_2_route``
     - -82.4 / -10.0 ps
     - -82.4 / -10.0 ps
   * - hold at FF, same extraction
     - -26.9 ps
     - -26.9 ps
   * - ``repair_timing`` setup start / end
     - -128.2 / -60.9 ps
     - -82.4 / -11.2 ps
   * - setup repair
     - 58 resized, 12 buffers, 15 buffers out
     - 465 resized, 38 buffers, 1 clone
   * - hold repair
     - 17 buffers (259 endpoints)
     - 294 buffers (372 endpoints)
   * - new, resized or moved cells
     - 243
     - 829 (443 new, 386 resized)
   * - nets whose wires came off
     - all 36,108 routed signal nets
     - 1,747
   * - repair to the end of the global route
     - about 12 minutes
     - about 33 minutes
   * - pin access
     - 2:27
     - 6:22
   * - pass 0
     - 23:55, 7,010 violations
     - 54:39, 2,708 violations
   * - pass 1
     - 35:29, 948 violations
     - 55:47, 217 violations
   * - pass 2
     - 6:23, 549 violations
     - DRT-1231 after about 3 minutes
   * - detailed route
     - 72:50, 0 violations after pass 7
     - not converged, stopped
   * - stage
     - 86.8 minutes
     - stopped after 150 minutes

Pass 0 routes only the nets without wires, yet every worker of the whole
top still reads its clip and checks it, so it took as much processor time
as run 27's full pass 0 (3:33:50 against 3:03:11, on a loaded machine). The new nets among
the kept wires left 2,708 violations, mostly shorts and end-of-line
keep-outs on M2 and M3, and pass 1 worked on nearly every clip again.

Pass 2 stopped on a flop's scan input:

.. code-block:: text

   [ERROR DRT-1231] Pin u_reduce_tree.g_column\[3\].node_p_q\[11\]$_DFF_P_/SI does not have access point
   ECO: detailed_route stopped: DRT-1231
   ECO: every signal wire taken off (34725 nets)

The error that ``detailed_route`` returns holds only ``DRT-1231``, so the
script found no pin to act on and took the last fallback: every wire
came off and the router started again in the same session, from pin
access. It was stopped there, two and a half hours into the stage, to
keep to the session. ``eco_route`` now keeps the router's log with
``tee -variable`` and reads the pins from it; a stub that fails once
with DRT-1231 showed the pin read back, and ``findITerm`` finds this
pin (net ``_02179_``) in ``5_2_route.odb``, but the fixed script has not
routed.

What was not run
----------------

There is no ``5_3_eco.odb`` and no timing after the route. The retry on
named nets has not run, and a second ``detailed_route`` in one session
after a failed one was seen to start but not to finish. The last ECO
(``flow/eco_last.tcl`` and ``flow/eco_hold.tcl``, which now also read a
separate extraction and keep wires) and the tile's ECO were not run on
the change. At this size the incremental route was slower than routing
every net again: about two hours of detailed route on 4 threads against
73 minutes on 8, with 217 violations left after two passes.
