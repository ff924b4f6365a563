Run 03: the spare cycle for w = ρ·z
===================================

The top was placed again (``make place LEVEL=speke_det``, 8 threads, with
the tile views of run 02) after three changes: ρ·z split over edges 11 and
12 of the residual path, which now takes its 16 allowed cycles; the channel
input registers written straight from the port; and the reset
synchronizer's flops held between the residual banks during global
placement, since an intermediate run had placed them at the south-west
corner and left the gated outputs on the east and north edges 60 ps short.

The stages that failed in run 02 now pass: the broadcast registers of w
have about +155 ps and the channel input registers about +84 ps.
TNS fell from −1,829 to −1,161 ps, but WNS is now set by the masked-RE
counter:

.. code-block:: text

   u_loop_sched.masked_total[13]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  848.79 1101.04 -252.25 (VIOLATED)
   u_loop_sched.masked_total[15]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  848.91 1097.06 -248.14 (VIOLATED)

The path is a 16-bit increment of about 20 gates, but its cells are strung
out over the spine with four long-wire buffers of 66 to 137 ps each, so the
placement, not the logic, is at fault.
Giving the counter a register of its own apart from its status copy did
not pull it together, and the cause was not found in this run.
Its cells are the next thing to look at, for example by keeping the whole
scheduler in a region at the spine centre.

Not run: the floorplan and scan checks on this database, and anything
after placement.
