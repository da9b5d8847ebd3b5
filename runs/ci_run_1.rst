First CI run
============

The CI checks (``bash .ci/run``) ran on a clean clone of commit fa7b7f5 with an empty home folder and six threads. They took about 37 minutes: synthesis 124 s, floorplan 18 s, power grid 17 s, taps 13 s, global placement 1,450 s, the constraint and supply checks 57 s, signoff's early checks about 3 minutes.

Signoff's source checks passed the design check and left the bench and mutants open on the malformed-packet run, which commit 0b2c6f8 then fixed. On commit a0cf7ec the same checks give::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 335 s

The flow's own checks passed: no unconstrained endpoint, every SDC object found in both modes, 22 legal macros, no unconnected supply pin, both nets of the power grid connected. Signoff's early checks passed (lock, placement with taps, exceptions, constrained, sdc). The floorplan check failed on two items::

    FAIL utilization: 64.2% (12439 of 19376 um2), bar 40 to 50%
    FAIL band_density: 80.2% (9237 of 11516 um2 of rows from y 86.2 to 173.0), budget 70%
    PASS keep_outs: 22 macros, 0 rows within 1.08 um
    PASS pin_edges: 1336 pins, 0 misplaced
    PASS macro_orientations: 22 of 22 as planned
    PASS routing_layers: M2 to M7, 0 nets or pins above M7
    PASS m7_share: 1600 of 4755 tracks kept (33.6%), 0 straps in them

The placed design has 79,068 cells (timing-driven placement's repair adds buffers), 79.4% LVT, 20.6% RVT and no SLVT. The standard cells need 12,439 um2 with taps, where the plan estimated about 8,500 um2, so the trial outline of 300 by 255 um gives 64% utilization and the logic band runs at 80%. Both misses are listed in ``signoff/pending``. The outline is set for 44% utilization at RTL freeze, from the placed area of the frozen RTL, and the band's density then falls with it.

Global placement at 24 minutes takes most of the CI time. Not checked in this run: timing (the early checks judge constraints only), hold, and routing.

Second CI run
-------------

The same checks on a clean clone of commit 1cfcc9c, with the project's locked limits beside it and the data rows split by segment half, passed in about 35 minutes. Signoff's lock, design, bench (15 of 15 items) and mutants checks passed, and so did the flow's own checks and signoff's early checks. The floorplan check found the new macro orientations as planned and left its two misses pending::

    FAIL utilization: 62.9% (12179 of 19376 um2), bar 40 to 50%
    FAIL band_density: 78.8% (9071 of 11516 um2 of rows from y 86.2 to 173.0), budget 70%
    check_floorplan: 0 failed, 2 pending
