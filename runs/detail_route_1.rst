Detailed routing of the frozen tile, and a sign-off preview
===========================================================

This run continues ``make signoff`` of the frozen RTL in the checkout of
``runs/frozen_route.rst`` (flow scripts of d19f9cd, make rules of 1309920,
six threads), from the saved global-route database. Only detailed routing
ran again, now at ``ROUTE_THREADS`` 12. Beside it, sign-off's checks that
need no routed wires were run on a copy of the global-route database in a
second checkout, to find what the full run would fail on.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - time (12 threads)
     - violations at the end
   * - first
     - 77 min (13 h of CPU)
     - 45,873
   * - second
     - 105 min
     - 10,575
   * - third
     - stopped at 70% after 53 min
     - 8,891 at 70%

The first pass gave the same 45,873 violations as the run at ten threads.
After the second pass they lay mostly on M3 and M2:

::

   [INFO DRT-0199]   Number of violations = 10575.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    223      0    105      0     33      0      3
   EOL                  0    723      0    208      0    130      0     16      0      2      0
   Metal Spacing       91    222      0   1711      0    301      0     37      0      5      0

The peak memory was 31 GB. Each pass took as long as the first, because the
router reworks every region that holds a violation and the violations were
spread over the logic band. With three passes in four hours, routing could
not converge and leave time for the ECO round and the sign-off run, so the
run was stopped in its third pass. The router writes no database and no
violation map before it ends, so this run left neither.

Sign-off preview
----------------

A second checkout (scripts of 99e677e) took the run's global-route database
as its final database and ran the checks that need no extracted wires:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - placement, size, grid, macros, equiv
     - pass (equiv: 15,362 of 15,362 registers, 4,934 macro inputs, with ``scan_en`` at 0)
     - 1 to 4 min each
   * - gatesim
     - pass, 24 of 24 runs of the bench on the netlist
     - 21 min
   * - structure
     - fail: the two scan lockup latches were not listed
     - 1.5 min
   * - crossings
     - fail: 76 crossings between ``clk`` and ``cfg_clk`` not listed
     - 3 min
   * - rtl
     - fail: 6 outputs, 1,105 registers and 134 tag-macro inputs differ or have no partner
     - 28 min
   * - sdc, constrained, exceptions
     - error: no routed net to extract (expected on this database)
     - 

The lockup latches and the crossings are now listed in
``signoff/llc_tile.toml`` (9e796fd): the request and acknowledge
synchronizers, the main reset into ``cfg_clk``, and the held access and read
data as qualified by the handshake. Structure then passed (7 of 7) and
crossings passed (6 of 6, 76 crossings).

The RTL comparison pairs flops by name, and synthesis had renamed two kinds
of them. ``memory_share`` widened the write ports of ``held_slot``,
``s2_slot_word``, ``older`` and ``same_line``, so that ``memory_map``
numbered their words differently from the RTL (``held_slot[1][b]`` of the
netlist was word 4), and the ``fsm`` pass recoded nine state registers to
one-hot. Every register that reads one of them lost its pair as well.
Synthesis now runs the coarse steps itself, without ``fsm`` and with
``memory -nowiden`` (4135d6a). On a floorplanned database of the new
netlist, ``rtl`` passed (641 of 641 outputs, 15,439 of 15,500 registers
proved and 61 left to 64 random runs with no difference, 4,934 of 4,934
macro inputs), in 754 s. Synthesis gives 64,228 cells and 66,256.8 um2
(was 64,252 and 66,281.2) and 15,325 flops (was 15,362). The CI run
of 4135d6a passed with it: 44.0% utilization, band 53.6%, densest window
68.2% (was 67.9%). The new netlist has not been placed past global
placement, timed or routed yet.

The floorplan fault of sign-off's ``faults`` check patched
``flow/floorplan.tcl``, which made the check rebuild the floorplan and the
global placement inside its copy. The fault now turns the west check strip
in the copied placed database (``tests/faults/rotate_strip.tcl``), and
``faults`` passed 2 of 2 in 71 s.

Layer reserve at global routing
-------------------------------

Since most violations lay on M2 and M3, the global router's reserve on them
was raised on a copy of the clock-tree database (three threads, 50
congestion iterations allowed, functional SDC read so that clock nets keep
to M4 to M7). Every setting cleared all overflow:

.. list-table::
   :header-rows: 1

   * - M2 / M3 / M4 / M5-M7
     - iterations
     - wirelength
     - M2
     - M3
     - vias
     - time
   * - 0.25 / 0.25 / 0.20 / 0.10 (flow until now)
     - 11
     - 1,464,962 um
     - 181,741 um
     - 271,519 um
     - 886,733
     - 7:22
   * - 0.50 / 0.40 / 0.20 / 0.10
     - 12
     - 1,484,179 um
     - 136,428 um
     - 225,767 um
     - 944,897
     - 11:53
   * - 0.65 / 0.50 / 0.20 / 0.10
     - 14
     - 1,508,613 um
     - 97,446 um
     - 203,614 um
     - 1,020,344
     - 13:26
   * - 0.65 / 0.50 / 0.30 / 0.10 (now in the flow)
     - 9
     - 1,495,275 um
     - 98,138 um
     - 201,113 um
     - 1,020,558
     - 10:11
   * - 0.80 / 0.60 / 0.30 / 0.10
     - 15
     - 1,545,543 um
     - 55,022 um
     - 161,335 um
     - 1,164,475
     - 21:17

The kept setting halves the wire on M2 and takes a quarter off M3 for 2.1%
more wire, which goes mostly to M5 and M6 (used 20.5% and 34.6% before). The
15% more vias are mostly stacks at pins (618,220 to 692,924). Whether this
shortens the detailed router's passes, and whether the repair passes at
global routing still fit, is not measured yet.

A ``make signoff`` of 91b898f (new netlist, new reserves, six threads) was
started in a clean checkout late in the session. At detailed placement it
read -57.7 ps and TNS -1.71 ns with an ideal clock (the frozen netlist:
-23.1 ps and -0.27 ns), with 76,964 cells and 12,658 um2. Its worst paths
end in the miss queue's entry state (``u_miss_queue.state``), one of the
registers that ``fsm`` had recoded to one-hot, so the one-hot codes were
worth about 35 ps there. Sign-off's RTL comparison is documented to accept
recoded state machines, so whether ``fsm`` can stay, with only
``memory -nowiden``, is the next thing to test. The run reached the clock
tree (162 hold buffers, hold not met within its margin at
``south_out_flit[119]``) when the session ended.

Not run
-------

Fill, the ECO round, the GDS, the hand-off views, the full sign-off run and
the project's checks of the routed tile did not run, since detailed routing
did not finish.
