Speke-DET integration notes
===========================

Speke-DET is delivered as one hard macro, ``speke_det``, on ASAP7.
Eight placed copies of the user tile ``det_tile`` and a spine with eight
SRAMs sit inside it, and the chip sees only the macro's pins, its M8 and
M9 supply straps and its timing models.
These notes give what the chip needs to place, power, clock, constrain and
test the macro.
Figures name the run that produced them: run 17 is the latest routed top,
at the final outline, and run 16 the signed-off tile. The tables of the
hand-off SDC's reference arrivals and slacks still come from run 11.
The top is not signed off, and the open items are listed at the end.

Macro
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (run 17)
     - 391.824 × 261.900 um in the abstract (102,619 um², 1.50:1)
   * - Class and orientation
     - ``CLASS BLOCK`` without a ``SYMMETRY`` statement, so placers keep
       it at R0
   * - Signal layers
     - M1 to M7, pins on M6 (west and east) and M7 (north and south)
   * - Supply layers
     - M8 and M9, supply pins on both
   * - Obstructions
     - the whole outline on every layer from M1 to M7 (run 17 abstract),
       none on M8 and M9, which hold only the supply pins

The pin sides follow the chip's data flow.
Samples and the upstream link enter on the west, channel rows on the north,
the downstream link leaves on the east, and AHB-Lite, scan, resets and
clocks are on the south.
The ``clk`` pin sits at the south-west corner, where the chip's clock spine
arrives, so the macro must keep this orientation.

The abstract obstructs the full outline on M1 to M7, so the chip routes
nothing across the macro there and reaches each pin from outside its edge.
On M8 and M9 the chip may route between the macro's supply straps.
The macro asks for no halo of its own, because every standard cell inside
it stays within its core, 1.08 um inside the outline.
The chip must, however, leave routing room along each edge for the pins on
it, which are placed as close as 0.128 um apart on every edge.

Pins
----

The pin order is kept in ``doc/speke_det_pins.csv``.
It is written by ``scripts/pin_order.py`` from the routed database and
gives one row per signal pin: direction, edge, offset along the edge in um
(from the south end of the west and east edges and from the west end of the
north and south edges, at the pin's centre), layer and interface.
The committed file comes from run 17.
``scripts/check_floorplan --pins`` holds every row against a database and
against the required pin sides to 0.01 um.

.. list-table:: Pins by interface (run 11, the same in run 17 apart from the offsets)
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Offsets (um)
   * - Samples
     - ``smp_*``
     - 52
     - west
     - M6
     - 147.7 to 163.8
   * - Upstream link
     - ``up_*``
     - 53
     - west
     - M6
     - 94.8 to 158.0
   * - Channel rows
     - ``chn_*``
     - 147
     - north
     - M7
     - 102.0 to 284.8
   * - Downstream link
     - ``dn_*``
     - 53
     - east
     - M6
     - 160.5 to 173.5
   * - AHB-Lite
     - ``ahb_*``
     - 94
     - south
     - M7
     - 11.3 to 375.9
   * - Scan
     - ``scan_*``
     - 122
     - south
     - M7
     - 12.8 to 384.6
   * - Clocks
     - ``clk``, ``hclk``
     - 2
     - south
     - M7
     - 9.7 and 224.1
   * - Resets
     - ``rst_n``, ``hresetn``
     - 2
     - south
     - M7
     - 214.4 and 216.0

The function of every port is specified in the interface document
(Speke-DET interface, section Top-level ports).

Power
-----

``VDD`` and ``VSS`` are the only supplies.
Each comes out as vertical M9 straps and horizontal M8 straps, 1.6 um wide
at a pitch of 6.4 um, 102 shapes a net in the abstract of run 17 (61 of
them on M9).
``VSS`` straps start at x = 1.88 um and ``VDD`` straps at x = 3.88 um, so
the two nets alternate 2 um apart.
The chip's grid connects to these straps from M9.

Inside the macro the grid runs on M1 and M2 rails, M5 straps (0.12 um),
M6 straps (0.288 um at 10.8 um), M7 straps (0.544 um at 12.8 um) and a mesh
of 1.6 um straps at 6.4 um on M8 and M9.
M6 lands on the tiles' M5 supply pins, and M5 straps over the SRAMs land
on their M4 pins.
The spine's M5 straps stand at 2.688 um, half the tile's pitch, since at
the tile's pitch run 11 dropped 2.05% beside an SRAM.

Static IR drop is limited to 3% of each rail for the whole macro, measured
from its M9 pins.
Since the drops of the levels add, the 3% is shared out inside the macro:
1% to the tile and 2% to the top.
The whole 3% is therefore spent inside the macro, and any drop in the
chip's own grid up to the M9 straps comes on top of it, to be budgeted by
the chip.
The SRAMs are taken to draw 4 mW for each 256x128 and 1.5 mW for each
smaller macro.

.. list-table:: IR drop (static)
   :header-rows: 1

   * - Level
     - Limit
     - Measured
   * - ``det_tile``
     - 1%
     - 0.27% (sign-off, run 16)
   * - ``speke_det``
     - 2%
     - 1.50% on ``VDD``, 10.5 mV (sign-off, run 17)

The sign-off of run 17 reports 139.8 mW for the macro at TT.
It rests on the assumed SRAM powers, so it is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - south edge, 9.7 um from the south-west corner, M7
     - 904.2 ps (1105.92 MHz)
     - 5000 ps
     - 27 ps, 8 ps
   * - ``hclk``
     - south edge, 224.1 um from the west, M7
     - 2000 ps (500 MHz), asynchronous to ``clk``
     - 5000 ps
     - 60 ps, 8 ps

``clk`` is buffered inside the macro from its pin to every flop, the
tiles' flops included, and ``hclk`` to the flops of the AHB-Lite
registers.
The insertion delay is limited to 595 ps and the skew to 100 ps at every
corner.
The table gives the clock arrival at the flops measured flat through both
levels by ``scripts/clock_tree.sh`` on the routed netlists and SPEF of
run 17, taken midway between the early and late paths of each flop.
Skew is the spread between the earliest and the latest flop.

.. list-table:: Clock arrival at the flops (ps, run 17)
   :header-rows: 1

   * - Corner
     - Clock
     - Flops
     - Earliest
     - Mean
     - Latest (insertion)
     - Skew
   * - SS
     - ``clk``
     - 22,168
     - 423.1
     - 463.8
     - 601.5
     - 178.3
   * - TT
     - ``clk``
     - 22,168
     - 328.6
     - 360.1
     - 485.2
     - 156.6
   * - FF
     - ``clk``
     - 22,168
     - 273.5
     - 300.2
     - 418.4
     - 144.9
   * - SS
     - ``hclk``
     - 210
     - 174.1
     - 180.5
     - 198.2
     - 24.1
   * - TT
     - ``hclk``
     - 210
     - 131.1
     - 136.9
     - 152.5
     - 21.4
   * - FF
     - ``hclk``
     - 210
     - 107.1
     - 112.7
     - 127.5
     - 20.4

So at SS the ``clk`` insertion misses its limit by 6.5 ps, on spine flops
of the downstream link, and the ``clk`` skew misses at every corner.
``hclk`` meets both.
The timing models carry the tree as the minimum and maximum clock tree
paths of each clock pin.
For ``clk`` these are 222.3 and 601.5 ps at SS, 181.9 and 490.0 ps at TT,
and 160.3 and 428.1 ps at FF (run 17 views).
The chip should balance its own flops to the mean arrival above, since the
port budgets count from it.

Port timing
-----------

Every port budget counts from the rising edge of its clock as it arrives at
the macro's registers, at the mean arrival of that clock's flops.
An input budget is the time after that edge at which the data reaches the
pin at the latest, and an output budget the time that the chip needs
between the pin and its own capturing flop.
The minimum delays are 0, so hold is checked as if the chip's flop changed
its output at that same mean edge.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF.

.. list-table:: Port budgets (the specification's, both directions)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock and edge
     - Budget, ``func``
     - Budget, ``shift``
   * - Samples
     - ``smp_*``
     - ``clk``, rising
     - 320 ps
     - 320 ps
   * - Channel rows
     - ``chn_*``
     - ``clk``, rising
     - 450 ps
     - 450 ps
   * - Upstream link
     - ``up_*``
     - ``clk``, rising
     - 500 ps
     - 500 ps
   * - Downstream link
     - ``dn_*``
     - ``clk``, rising
     - 450 ps
     - 450 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``, rising
     - 900 ps
     - 900 ps
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - the clock of the chain's flops, rising
     - 300 ps
     - 2000 ps for the tester
   * - Resets
     - ``rst_n``, ``hresetn``
     - none
     - at most one period of ``clk`` or ``hclk`` to the first synchronizer
       stage, no hold check
     - at most 5000 ps, no hold check

``scan_en`` and ``scan_mode`` are held at 0 in ``func`` and at 1 in
``shift`` by case analysis, so they carry no delay.
Paths between ``clk`` and ``hclk`` are bounded to one ``clk`` period in
``func`` and to 5000 ps in ``shift``, and their hold is not checked.
The reason for each exception is given in the Constraints document
(section Exceptions).

The hand-off SDC files (below) stand alone: they hold no procedure,
variable or sourced file, so the mean arrival is written into each port
delay as a number.
An input delay adds the late arrival of the reference flop to its maximum
and the early one to its minimum, and an output delay subtracts them.
For example, at SS in ``func`` a sample input must reach its pin
320 + 565.3 = 885.3 ps after the ``clk`` edge at the ``clk`` pin.

.. list-table:: Reference arrivals in the hand-off SDC (ps, SS, run 11)
   :header-rows: 1

   * - Mode
     - Clock
     - Reference flop
     - Early
     - Late
   * - ``func``
     - ``clk``
     - ``pri_data[94]``
     - 497.8
     - 565.3
   * - ``func``
     - ``hclk``
     - ``u_ahb_regs.prior_q[31]``
     - 188.6
     - 217.8
   * - ``shift``
     - ``clk``
     - ``u_smp_0.read_pending``
     - 548.9
     - 618.9
   * - ``shift``
     - ``hclk``
     - ``u_ahb_regs.req_q``
     - 195.7
     - 220.9

``shift`` measures its own mean under its own case analysis, so its
reference flops differ.
Read with the routed netlist and SPEF of run 11 in a fresh STA session,
these files give the same worst slacks at SS as the flow's own SDC in its
OpenROAD session, to 0.001 ps.

.. list-table:: Worst slack at SS with the hand-off SDC (ps, run 11, estimates)
   :header-rows: 1

   * - Mode
     - Clock
     - Setup
     - Hold
   * - ``func``
     - ``clk``
     - −174.9
     - −79.5
   * - ``func``
     - ``hclk``
     - 416.8
     - 20.5
   * - ``shift``
     - ``clk``
     - 2486.4
     - −1.2
   * - ``shift``
     - ``hclk``
     - 3419.9
     - 35.6

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain,
both active low.
Each may be asserted and released at any time, because each is
synchronized inside the macro for both its assertion and its release, so
the logic and the outputs change only at clock edges.
The clock must run while its reset is asserted, and a reset must stay low
for at least 8 cycles of its clock.
The ready, credit and active outputs fall at the edge at which the
synchronized reset falls, and the logic behind them is reset at the next
edge, so no port accepts a transfer while that logic is in reset.
The tiles receive the synchronized ``rst_n`` through two more flops.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every RE not yet sent downstream is discarded, both links drop
       (``up_active`` and ``dn_tx_active`` fall), and the configuration
       shadow is cleared. After the release the ``clk`` side requests a
       reload of the configuration and starts no batch until it arrives.
   * - ``hresetn``
     - The AHB-Lite registers return to their reset values and
       ``ahb_hreadyout`` is low, so an access waits for the end of the
       reset. The ``clk`` side keeps its shadow and goes on with it.

The order of the two resets is free.
If ``rst_n`` is released first, its reload request, a level, is served
once ``hresetn`` has ended.
If ``hresetn`` is released first, a configuration write that reaches the
``clk`` side during ``rst_n`` is acknowledged without a load, and the
reload after ``rst_n`` fetches it again.
At power-up both resets are asserted with both clocks running.
After both are released, software writes ``NOISE`` and ``PRIOR`` and then
``CTRL`` with ``EN`` set, and the first batch starts once the shadow is
loaded and its inputs have arrived.
``scan_mode`` and ``scan_en`` must be held low in functional operation,
because ``scan_mode`` bypasses the reset synchronizers.

Scan
----

Every flop except the four of the two reset synchronizers is a scan flop,
and every clock gate has its test enable on ``scan_en``.
There are 60 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and no
chain mixes ``clk`` and ``hclk``.
Shifting runs at 200 MHz (5000 ps) on both clocks, with ``scan_en`` and
``scan_mode`` high, and the tester has 2000 ps of each cycle at the scan
ports.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
   * - 48, six through each tile k
     - ``scan_in[6k]`` to ``scan_in[6k+5]``
     - ``clk``
     - 366 or 367 (tile of run 15)
   * - 11 in the spine
     - ``scan_in[48]`` to ``scan_in[58]``
     - ``clk``
     - 415, and 416 on ``scan_in[58]`` (run 11)
   * - 1 in the spine
     - ``scan_in[59]``
     - ``hclk``
     - 208 (run 11)

That makes 17,600 scan flops in the tiles and 4,774 in the spine, at most
416 on a chain against the limit of 500.
The shift simulation (``scripts/scan_shift.sh``) passes through every chain
of the placed top of run 08. It has not been run on the routed top of
run 11, and it uses zero-delay cell models, so it checks no hold or lockup
timing.

Views
-----

``make final handoff LEVEL=speke_det`` writes the views into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
     - Modes
   * - Layout
     - ``speke_det.gds``
     - all
     - all
   * - Abstract
     - ``speke_det.lef``
     - all
     - all
   * - Timing models
     - ``speke_det_ss.lib``, ``speke_det_tt.lib``, ``speke_det_ff.lib``
     - one each
     - ``func``
   * - Netlist
     - ``speke_det.v``, without fill and tap cells
     - all
     - all
   * - Parasitics
     - ``speke_det.spef``
     - one extraction, since the kit has one set of rules
     - all
   * - Constraints
     - ``speke_det_func.sdc``, ``speke_det_shift.sdc``
     - reference arrivals of SS
     - one each
   * - Pin order
     - ``doc/speke_det_pins.csv``
     - all
     - all

The timing models are written with the routed tree propagated, without
derates and without the input drivers, so the chip applies its own OCV and
drivers.
They list ``VDD`` and ``VSS`` as plain inputs of zero capacitance rather
than as supply pins.
``build/handoff`` also holds ``speke_det_ss.sdc``, ``speke_det_tt.sdc`` and
``speke_det_ff.sdc``, the copies of the flow's SDC from which the models
were written.
They need the sign-off helpers and are not meant for the chip.
``scripts/handoff_readback.sh`` reads the kit's LEFs, the abstract and the
three models back in a fresh OpenROAD session and checks the macro, its
pins, supplies, obstructions and clock pins.
It passes on the views of run 17. It fails on those of run 11, whose
supply pins lie on M9 alone and whose abstract obstructs M8 and M9 too.

Estimates
---------

The three SRAM masters have a typical Liberty view only, which serves
every corner with a 10% derate instead of 5%.
Every figure that involves their timing is therefore an estimate: the
setup and hold slacks above, the timing models' arcs into and out of the
spine, and the reference arrivals, whose trees include the SRAM clock pins.
Power and IR drop rest on the assumed SRAM powers and are estimates as
well.

Open items
----------

The macro is not signed off.
The items below are open at run 17, and each stands with its figure in
the sign-off's list of pending items unless noted otherwise.

* Setup misses by 159.3 ps at SS on 9 endpoints, worst on the input
  ``chn_data[50]``.
* Hold misses by 121.0 ps at FF on 801 endpoints, worst from the tiles
  into the downstream link's message registers.
* Data slew reaches 0.521 ns at SS on 79 pins.
* Clock slew reaches 367 ps at TT on 454 spine flops, and the ``clk`` port
  registers lie up to 100.3 ps from the mean arrival against 45 ps.
* ``clk`` insertion is 601.5 ps at SS against 595 ps, and its skew 178.3,
  156.6 and 144.9 ps at SS, TT and FF against 100 ps.
* 106 routing markers, 53 of them shorts, lie where the spine's supply
  straps end below the north tiles' pins.
* Hold in ``shift`` missed by 1.2 ps at SS on ``dn_active`` and
  ``dn_credit`` with the hand-off SDC of run 11 (not in the pending list).
* The hand-off SDC carries the SS arrivals only. Hold at FF needs the FF
  arrivals, which the same generator writes with ``CORNER=ff``, but the
  hand-off does not yet include them.
* The minimum clock tree path of ``clk`` in run 11's SS model (277.1 ps)
  lay below the TT one (353.8 ps), and the cause was not found. In run 17
  the order is as expected (222.3 ps at SS, 181.9 ps at TT).
* The timing models list ``VDD`` and ``VSS`` as plain inputs.
* ``scan_en`` is a constant in both modes, so the switch from shift to
  capture is not timed.
