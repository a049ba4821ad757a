Runs
====

Each row is a flow stage as last run, at the slow corner (1.08 V, 125 C) with
the functional constraints, 5% derates and 0.33 ns setup uncertainty. Clocks
are ideal until the clock tree is built, so hold figures before it are not
judged. Slack is in ns, area is standard-cell area in um2 without fill. The
flow's sessions after the tree load both corners. Every figure comes from
``make signoff`` run from an empty build folder at commit ``2a91720``
(``dst_engine/backend.rst`` and ``ludlow/backend.rst`` give the invocations),
and the partition's global route from its probe stage on the same placement.
The chip's sign-off run and what it leaves open are in ``ludlow/backend.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``dst_engine``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 273,182 (16,163 cells)
   * - ``dst_engine``
     - placement
     - +0.872
     - 0
     - \-
     - \-
     - \-
     - 347,693
   * - ``dst_engine``
     - global route
     - +0.479
     - 0
     - \-
     - 0
     - \-
     - 347,693
   * - ``dst_engine``
     - clock tree
     - +0.166
     - 0
     - +0.127 (slow), +0.050 (fast)
     - \-
     - \-
     - 391,225
   * - ``dst_engine``
     - detailed route, extracted
     - +0.779
     - 0
     - +0.178 (slow), +0.081 (fast)
     - 0
     - 0 router markers
     - \-
   * - ``dst_engine``
     - ECO, two passes, extracted
     - +0.632
     - 0
     - +0.186 (slow), +0.078 (fast)
     - \-
     - 0 router markers
     - 408,561
   * - ``dst_engine``
     - sign-off (SIGNOFF PASS)
     - +0.631
     - 0
     - +0.078 (fast)
     - \-
     - kit deck: PASS
     - 408,561
   * - ``ludlow``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 181,381 (10,154 cells)
   * - ``ludlow``
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 231,909
   * - ``ludlow``
     - clock tree
     - +0.069
     - 0
     - +0.185 (slow), +0.053 (fast)
     - \-
     - \-
     - \-
   * - ``ludlow``
     - global route
     - +0.093
     - 0
     - +0.148 (fast)
     - 0
     - \-
     - \-
   * - ``ludlow``
     - detailed route, extracted
     - -1.367
     - -13.447
     - +0.115 (slow), +0.122 (fast)
     - \-
     - 0 router markers
     - \-
   * - ``ludlow``
     - ECO, four passes, extracted
     - +0.314
     - 0
     - +0.108 (slow), +0.083 (fast)
     - \-
     - 0 router markers
     - 261,707
   * - ``ludlow``
     - sign-off (SIGNOFF OPEN)
     - +0.312
     - 0
     - +0.083 (fast)
     - \-
     - kit deck: PASS
     - 261,707
   * - both
     - flat timing
     - +0.312
     - 0
     - +0.082 (fast)
     - \-
     - \-
     - \-

Records
-------

=====================================  ==============================================
Record                                 What it decided
=====================================  ==============================================
``taps_choice.rst``                    TAPS 49 from the first synthesis counts
``dst_engine/routability.rst``         bank-group trees and channel ports, so the
                                       partition routes globally with no overflow
``ludlow/ring_request.rst``            pipelined ring requests, so the chip's core
                                       clock is met at placement
``bench.rst``                          the testbench and its sign-off run
``dst_engine/backend.rst``             scan chains, clock tree, routing, the clock
                                       pin buffering, the ECO, a clean build's
                                       repeatability and sign-off of the partition
``ludlow/backend.rst``                 the core resize, the gap blockage, scan,
                                       clock trees with shift balancing, routing,
                                       the ECO, flat timing, sign-off and the strict
                                       antenna deck of the chip
``coverage.rst``                       the tests that took coverage over 90% and the
                                       bench under 40 s
``tests/power/README.rst``             the chip's own gate simulation, power and
                                       IR-drop estimate
=====================================  ==============================================

RTL freeze
----------

The RTL is frozen as it stands since commit ``ae17230``: the last runs (the
routed chip's timing, coverage at both levels and the core resize to 52%
over the L) called for no RTL change. From now on an RTL change needs a
reason from a report, a review or a failing test. A stronger tri-state pad
for MISO was named as a candidate, but every tri-state pad of the kit has
delay tables to 10 pF and a larger pin capacitance with more drive, so none
meets MISO's load (``signoff/pending``), and the RTL stays as it is.

The stage reports that the flow writes sit beside them: ``synth_cells.txt``,
``floorplan.txt``, ``place_timing.txt`` and ``global_route.txt`` for each
level that has them, and the ECO records ``dst_engine/6_eco*.txt`` and
``ludlow/6_eco*.txt``, with the placed pictures ``dst_engine/place.png``,
``dst_engine/global_route.png`` and ``ludlow/place.png``, and the routed
pictures ``dst_engine/route.png`` and ``ludlow/route.png``.
