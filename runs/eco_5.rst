ECO of the routed tile, fifth round: old guides kept, resistance-aware guides for the changed nets
================================================================================================

This round ran ``make signoff THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1`` at
ce288a5 on the routed tile of e0f03c9, with the edits of
``runs/eco_3.rst``. The incremental global router gave the 1,861 changed
nets guides with the route stage's layer adjustments and resistance-aware
layer assignment, every other net kept its guides, and the detailed router
routed the whole tile from them. It is the first ECO round whose tile was
finished and signed off.

.. image:: pictures/eco_5_route.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - step
     - routed tile without the ECO (``runs/signoff_2.rst``)
     - third round (b9fe55f)
     - this round (ce288a5)
   * - guides of the changed nets
     - none changed
     - incremental, layers by congestion alone
     - incremental, resistance-aware
   * - route passes
     - 7 passes to 0
     - 30,590, 4,148, 2,805, 85, 4, 3, 3, 0
     - 32,204, 4,126, 2,778, 124, 7, 0
   * - route time and peak memory
     - 2,440 s
     - 2,477 s, 34.5 GB
     - 2,147 s, 34.5 GB (2,938 s for the stage)
   * - setup at SS, flow, extracted
     - -59.52 ps (TNS -3.48 ns)
     - -359.24 ps (TNS -32.79 ns)
     - -46.65 ps (TNS -0.82 ns)
   * - hold, flow, both modes
     - -16.76 ps
     - -9.64 ps
     - -8.16 ps (TNS -55 ps)

The new write-data net of ``runs/eco_3.rst`` (``net26478``) took 24 guide
boxes and 176 um of guides, against 345 boxes before.

Why the route lost the estimate
-------------------------------

After legalization the ECO estimated -11.69 ps of setup and +5.03 ps of hold,
on extracted wires for unchanged nets and placement estimates for every net
whose cells were added, resized or moved. The worst path of the routed round
is the worst path of the tile without the ECO, from ``bank_read_set[2]`` to
``u_tag_pipeline.s2_victim_address[17]``, with its launch clocked 96 ps after
its capture and a buffer into 61 loads whose far pins see 259 ps of slew::

   place17646/Y (BUFx6f_ASAP7_75t_L)   61 loads   52.5 fF   slew 119.4
   _063700_/B (OR2x2_ASAP7_75t_L)                           slew 259.4   wire 82.5
   u_tag_pipeline.s2_victim_address[17]$_DFF_P_/D                         arrival 1374.0

Sizing resizes the drivers on such paths, and a resized cell's nets lose
their extracted parasitics for a placement estimate, which reads a large net
as faster than its routed wire. The gain that sizing showed on those nets
(-59.52 ps to -25.13 ps) was therefore mostly not real. The endpoints that
still miss are the network interface's response segments (19), the router's
links (18), the miss queue (26) and ``s2_victim_address`` (9).

Not done
--------

A second round, which would repair on this tile's extracted wires, was not
run, since ``ECO_ROUNDS=1`` was given to fit the session. Reading the route
stage's SPEF again after each repair, so that only new nets are estimated,
was not tried.
