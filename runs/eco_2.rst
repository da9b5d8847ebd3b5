ECO of the routed tile, second complete round
=============================================

This round ran ``make eco THREADS=4 ROUTE_THREADS=12`` at b4e6ad6 on the
same routed tile of e0f03c9 as ``runs/eco_1.rst``: wide buffers left out of
every repair, setup by sizing alone, useful skew for port registers near the
mean, and a timing report after legalization. Its repairs met their aims on
estimated wires, and its route then failed in the same way as the first
round's.

.. list-table::
   :header-rows: 1

   * - step
     - first round (bcc3d2a)
     - this round (b4e6ad6)
   * - clock drivers stepped up
     - 10
     - 10
   * - slew buffers
     - 233 in 240 nets
     - 229 in 240 nets, none wider than ``BUFx10``
   * - cells resized for setup
     - 322 and 3 buffers
     - 261
   * - skew buffers
     - 7
     - 13
   * - hold delay cells
     - 136
     - 136
   * - new or resized cells moved over 5 um in legalization
     - 117, up to 38.9 um
     - 119, up to 37.2 um, 77 of them ``BUFx10``
   * - after legalization, new wires estimated
     - not reported
     - setup -11.69 ps (TNS -38.47 ps), hold +5.03 ps in both modes
   * - nets routed again
     - 2,112
     - 1,861
   * - route
     - ``DRT-1231`` in pass 2, then 329 markers from pass 7 on
     - ``DRT-1231`` in pass 2, then 483 markers from pass 6 on
   * - route time and memory
     - 3,084 s, 36.1 GB
     - 3,572 s, 35.9 GB
   * - after the route, extracted
     - setup -427.97 ps, hold -4.81 ps
     - setup -389.45 ps (TNS -40.28 ns), hold -9.98 ps

The stop came on the same pin that stopped the ECO of the previous build::

   [ERROR DRT-1231] Pin u_router.g_link\[3\].u_input.entry_flit\[181\]$_DFF_P_/SI does not have access point
   eco: u_router.g_link\[3\].u_input.entry_flit\[181\]$_DFF_P_/SI has no access point, its net _014044_ is routed again

The first route had 17,192 markers after its first pass and 483 after its
second. The second route went 17,685, 969, 712, 491 and then held exactly 483
for its remaining 58 passes. Of those, 168 were end-of-line keep-outs, 121
shorts, 103 cut spacings, 46 metal spacings, 31 end-of-line spacings and 13
rechecks. 196 were on M2, and 465 were on nets that the ECO had routed again.
264 of them lay in the tag group, between x 40 um and 120 um and y 120 um and
200 um, where the channels between the tag macros are 6.9 um wide.

Cause
-----

Two causes are seen, and neither is settled.

- The second route ends on the count that the first route reached in its
  second pass and never leaves it, which suggests that the stopped route left
  wires in the database that the second one treats as fixed. The stage takes
  the wires off only the one net named by ``DRT-1231``.
- The band still has no room for the slew buffers: 77 ``BUFx10`` moved over
  5 um. The worst path after the route passes ``wire26478`` (a new
  ``BUFx10`` into 91.92 fF) and a ``BUFx24`` that reads 558 ps, which points
  at broken wiring on a net with markers more than at a slow cell.

Not done
--------

The tile of this round was not finished or signed off, since its route
left markers. A round that takes off the wires of every net that the stopped
route touched, and one that legalizes the slew buffers before the route with
their nets timed again, were not run.

7b15c89 keeps each round's edited database (``12_eco_N_edits.odb``) before
its route, so that the route can be tried again alone, in a session of its
own, with the wires of ``_014044_`` taken off before the first pass.
