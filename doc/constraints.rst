Constraints
===========

Speke-DET runs on two asynchronous clocks, ``clk`` for the datapath and
``hclk`` for AHB-Lite, in two modes, ``func`` and ``shift``.
Each level has one SDC file for each mode in ``constraints/``:
``det_tile_func.sdc`` and ``det_tile_shift.sdc`` for the tile, and
``speke_det_func.sdc`` and ``speke_det_shift.sdc`` for the top.
They are written in ps and fF, the units of the ASAP7 Liberty files.
The flow reads the ``func`` files, and sign-off reads both.
Each file sets its clocks first, then the derates, case analysis, drivers and
loads, then the port delays interface by interface, and last the exceptions.

Clocks and derates
------------------

The clocks, their periods and their uncertainties are those of the
specification.
``clk`` and ``hclk`` keep their names in both modes, and in ``shift`` both
run at 5000 ps.
On-chip variation is a derate of 5% early and late on every cell and net.
The three SRAM masters (``fakeram_256x128``, ``fakeram7_256x32`` and
``fakeram7_256x34``) have a typical Liberty view only, so their cells get
10% instead, and every figure that rests on them is an estimate.

Top-level port budgets
----------------------

The budgets are the specification's, and each applies in both directions, so
a ready or credit output gets the same figure as the inputs of its
interface.
Every delay counts from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off's ``sdc.tcl``), which is the ideal
clock edge before the tree is built.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Maximum delay, in and out
   * - Samples
     - ``smp_*``
     - ``clk``
     - 320 ps
   * - Channel rows
     - ``chn_*``
     - ``clk``
     - 450 ps
   * - Upstream link
     - ``up_*``
     - ``clk``
     - 500 ps
   * - Downstream link
     - ``dn_*``
     - ``clk``
     - 450 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 900 ps

The minimum delays are 0, so hold at a port is checked as if the
neighbour's flop changed its output right at the mean clock edge.
In ``shift`` the functional ports keep these delays, which are easy at
5000 ps.

Tile port budgets
-----------------

Every functional tile port has a flop on the tile side, and the spine
drives or samples it with a flop of its own, so each crossing of the tile
edge is one full cycle of wire.
At 904.2 ps less 27 ps of setup uncertainty, that cycle holds 877 ps.
It is split between the outside of the tile (the spine's flop and its
wire to the tile pin) and the inside (the wire from the pin to the tile's
port flop and its setup time).

We sized both parts from the slow-corner LVT Liberty and the platform's
wire estimates.
A scan flop (``SDFHx1``) has 49 ps from clock to output and 28 ps of setup.
A ``BUFx4`` driving 100 um of M5 (19 ohm and 0.17 fF per um) takes about
55 ps, and the wire adds about 13 ps, so a repeated route costs about 70 ps
per 100 um.

.. list-table::
   :header-rows: 1

   * - Part
     - Path
     - Estimate
     - Budget
   * - Outside
     - spine flop, then up to 300 um of repeated route to the farthest pin
       (channel slices from copy A to column 3, and the wₘ and ρₘ broadcast
       from the spine centre), with a third more for the broadcast tree and
       detours
     - about 340 ps
     - 630 ps
   * - Inside
     - input buffer, a few um of wire and the port flop's setup, or the port
       flop's clock to output and an output buffer
     - about 80 ps
     - 247 ps

So the tile's ports get an input and output delay of 630 ps, and the tile
keeps 247 ps.
The tile's views are written once and placed eight times, so its share is
fixed now and generous enough for port flops that sit a few rows away from
the edge.
The rest of the slack goes to the spine, whose routes depend on the top's
floorplan (the first placed top is 392 um wide) and can come out at nearly
twice our estimate before they fail.
The minimum delays are 0, which leaves the spine flop's own clock to output
(27 ps at the fast corner) as hold margin.
The tile's ``rst_n`` comes from the spine's reset pipeline and has the same
budget.
These budgets are not locked, so they stand in ``signoff/det_tile.toml``
as its ``[[timing.port]]`` entries.

The tile's clock port is driven by a ``BUFx4`` in its SDC like every other
input.
The flow writes the tile's timing views from a copy of the SDC without the
drivers, because the timing model would count the clock's driver into every
arc.

Scan
----

In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis.
In ``shift`` both are held at 1, so every scan flop takes its scan input,
every clock gate is open, and the reset synchronizers are bypassed.
No reset is held by case analysis in either mode.

In ``shift`` the tester has 2000 ps of each 5000 ps cycle at the top's
``scan_in`` and ``scan_out`` ports.
The tile assumes 2500 ps outside its own scan ports, which leaves the top
500 ps for the route from its port to the tile pin.
Nothing is captured from the scan ports at speed, but in ``func`` they are
still timed, so that no path is left unconstrained.
The tile's scan ports then get the same 630 ps as its other ports, and the
top's get 300 ps, less than any interface budget, which leaves room for the
route from the south edge to the farthest tile.
A chain starts at ``scan_in`` and ends at ``scan_out`` of the same index,
and no chain mixes ``clk`` and ``hclk``, so both ports of a chain are timed
against the clock of its flops.
The flow assigns the top's chains to the two domains by their flop counts,
so the SDC finds that clock itself, by following the chain from
``scan_in`` through buffers to the first flop or tile.

Resets and crossings
--------------------

``rst_n`` and ``hresetn`` are asynchronous inputs.
Each goes only to the first stage of its ``reset_sync``, which synchronizes
both assertion and release.
Neither has an input delay. Each is bounded by ``set_max_delay
-ignore_clock_latency`` to one period of the clock that samples it, and its
hold check is cut.
In ``shift`` the raw resets bypass the synchronizers, and the tester holds
them still while shifting, so they are bounded to one shift period.

``clk`` and ``hclk`` are asynchronous.
Configuration and status cross by request and acknowledge handshakes, whose
data is held in a transfer register until the synchronized request has been
seen at the other side.
The request itself takes at least one destination cycle through its
synchronizer, so a bound of one ``clk`` period (904.2 ps) on every path
between the two clocks keeps the data ahead of it in either direction.
We use bounded crossings instead of clock groups, because clock groups
would leave these paths without any bound.

Exceptions
----------

Every exception has its reason in a comment right above it.
The table lists them for the top. The tile has only its case analysis.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - ``func``
     - Scan is idle in functional operation.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - ``shift``
     - Every flop shifts, every clock gate is open, and the resets bypass
       their synchronizers.
   * - ``set_max_delay`` of 904.2 ps (``rst_n``) and 2000 ps (``hresetn``),
       with ``set_false_path -hold``
     - ``func``
     - Asynchronous inputs, sampled only by the first synchronizer stage.
   * - ``set_max_delay`` of 5000 ps on both resets, with
       ``set_false_path -hold``
     - ``shift``
     - The tester holds the resets still while shifting.
   * - ``set_max_delay`` of 904.2 ps between ``clk`` and ``hclk``, both
       ways, with ``set_false_path -hold``
     - ``func``
     - Handshake data is held until the synchronized request arrives.
   * - ``set_max_delay`` of 5000 ps between ``clk`` and ``hclk``, both
       ways, with ``set_false_path -hold``
     - ``shift``
     - No chain crosses between the clocks, and functional data is not
       captured while shifting.
