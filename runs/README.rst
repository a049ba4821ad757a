Runs
====

Each row is a flow stage as last run, at the slow corner (1.08 V, 125 C) with
the functional constraints, 5% derates and 0.33 ns setup uncertainty. Clocks
are ideal until the clock tree is built, so hold figures before it are not
judged. Slack is in ns, area is standard-cell area in um2 without fill. The
flow's sessions after the tree load both corners; "one corner" marks a
session with one. The partition's figures come from commits ``5c7389a`` to
``e875a9b``, and the chip's routed figures from commit ``a8a8895``. The
chip's sign-off run and what it leaves open are in ``ludlow/backend.rst``.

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
     - 270,582 (16,163 cells)
   * - ``dst_engine``
     - placement
     - +0.686
     - 0
     - \-
     - \-
     - \-
     - 337,560
   * - ``dst_engine``
     - global route
     - +0.256
     - 0
     - \-
     - 0
     - \-
     - 337,560
   * - ``dst_engine``
     - clock tree
     - +0.324
     - 0
     - +0.193 (slow), +0.051 (fast)
     - \-
     - \-
     - \-
   * - ``dst_engine``
     - detailed route, extracted
     - +0.385
     - 0
     - +0.031 (slow), -0.014 (fast)
     - 0
     - 0 router markers
     - 408,899
   * - ``dst_engine``
     - ECO, two passes, extracted
     - +0.888
     - 0
     - +0.206 (slow), +0.051 (fast)
     - \-
     - 0 router markers
     - 422,274
   * - ``dst_engine``
     - sign-off (SIGNOFF PASS)
     - +0.883
     - 0
     - +0.049 (fast)
     - \-
     - kit deck: PASS
     - 422,274
   * - ``ludlow``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 178,336 (10,062 cells)
   * - ``ludlow``
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 232,142
   * - ``ludlow``
     - clock tree, one corner
     - +0.196
     - 0
     - +0.031 (slow), +0.051 (fast)
     - \-
     - \-
     - \-
   * - ``ludlow``
     - global route
     - +0.266
     - 0
     - +0.119 (fast)
     - 0
     - \-
     - \-
   * - ``ludlow``
     - detailed route, extracted
     - -0.901
     - -10.184
     - +0.364 (slow), +0.113 (fast)
     - \-
     - 0 router markers
     - \-
   * - ``ludlow``
     - ECO, four passes, extracted
     - +0.185
     - 0
     - +0.341 (slow, shift), +0.059 (fast)
     - \-
     - 0 router markers
     - 263,369
   * - ``ludlow``
     - sign-off (SIGNOFF OPEN)
     - +0.185
     - 0
     - +0.059 (fast)
     - \-
     - kit deck: PASS
     - 263,369
   * - both
     - flat timing
     - +0.185
     - 0
     - +0.059 (fast)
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
                                       pin buffering, the ECO and sign-off of the
                                       partition
``ludlow/backend.rst``                 the core resize, the gap blockage, scan,
                                       clock trees with shift balancing, routing,
                                       the ECO, flat timing and sign-off of the chip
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
