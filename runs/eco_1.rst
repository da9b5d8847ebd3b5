ECO of the routed tile, first complete round
============================================

This round ran ``make eco THREADS=4 ROUTE_THREADS=12`` at bcc3d2a on the
routed tile of ``make signoff`` at e0f03c9 (``runs/signoff_2.rst``), whose
stages up to detailed routing kept their stamps. It was the first ECO round
to finish its detailed route. It left the tile far worse than it found it,
and the stage failed on its own marker check, as it must.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before the edits
     - setup -59.52 ps, TNS -3,477 ps; hold -16.76 ps in both modes
   * - clock-pin slew
     - 10 drivers stepped up in two passes (``ICGx5`` to ``ICGx5p33DC``
       and one to ``ICGx6p67DC``, one ``ICGx4`` to ``ICGx5``)
   * - slew, 20% margin
     - 233 buffers in 240 nets, 12 cells resized
   * - setup by sizing, then buffering
     - 261 and 61 cells resized (248 of them to a faster Vt), 3 buffers
   * - useful skew
     - 7 clock buffers; 3,519 registers on port paths kept their clock
   * - hold, functional then shift mode
     - 136 delay cells, every hold check met (estimate); the shift mode
       found nothing left to repair
   * - legalization
     - with every unchanged cell locked, 28 cells (the upsized gate copies
       among them) found no site; freeing 10,982 nearby cells failed too;
       freeing 41,446 placed them, 117 of the 693 new or resized cells
       more than 5 um from where repair put them (up to 38.9 um)
   * - incremental route
     - 2,112 nets; ``DRT-1231`` in the third pass on
       ``u_router.u_local_input.entry_flit[717]/D`` (net
       ``inject_flit[141]``), whose wires the stage then took off before
       routing again; the second route stayed at 329 markers from its
       seventh pass to its last; 3,084 s in all, 36.1 GB peak
   * - after the route
     - setup -427.97 ps, TNS -37,827 ps; hold -4.81 ps in both modes

The markers of the second route were 102 end-of-line keep-outs, 93 cut
spacings, 76 shorts, 32 metal spacings, 23 end-of-line spacings and 3
rechecks, 163 of them on M2 and 54 on V5. 311 lay on nets that the ECO had
routed again.

Cause
-----

The band had no room for the new cells near their nets. Of the 117 cells
moved over 5 um, 54 were ``BUFx12f`` and 29 ``BUFx16f`` from slew repair,
and 63 of those moved over 10 um. The worst path after the route runs from
``west_in_flit[91]`` through such a buffer and a hold cell that landed
13.1 um from its register::

   1  24.38  109.35   58.85   945.12 ^ west_in_flit[91] (in)
   4  54.71   25.89   62.97  1008.09 ^ wire11238/Y (BUFx16f_ASAP7_75t_R)
   1  31.03  745.09  569.57  1577.66 ^ hold26827/Y (HB4xp67_ASAP7_75t_R)
              784.85   97.07  1674.72 ^ u_router.g_link[3].u_input.entry_flit[91]$_DFF_P_/D

Repair had timed each new cell where it put it, and nothing timed the tile
again between legalization and the route.

Fix
---

b3e29e8 keeps ``BUFx12``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` out of the
ECO's repairs and reports setup and hold after legalization, on estimated
wires for the changed nets, before the route starts. It also lets a port
register take a skew buffer while its clock stays within 30 ps of the mean
of the port registers at SS and FF.

The round of b3e29e8 stopped before its route: the buffering pass after
sizing, which had placed three buffers in the round above, now stopped the
incremental global router (``GRT-0703``). b4e6ad6 repairs setup by sizing
alone and leaves the rest to useful skew.
