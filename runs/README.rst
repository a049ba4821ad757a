Runs
====

Each row is a flow stage as last run, at the slow corner (1.08 V, 125 C) with
the functional constraints, 5% derates and 0.33 ns setup uncertainty. Clocks
are ideal until the clock tree is built, so hold figures before it are not
judged. Slack is in ns, area is standard-cell area in um2 without fill. The
flow's sessions after the tree load both corners. The rows come from the
release 1.4 build, ``make -j2 signoff`` run in a fresh clone of commit
``27c1bb1`` with an empty build folder (``ludlow/release14.rst``). In that
build the partition's synthesis, placement and global-route probe gave the
same records as in releases 1.1 to 1.3, and every stage from the clock trees
on gave other figures at both levels; how a build lays the design out from
the clock trees on depends on the machine, not only on the tool versions.
The chip's ECO row takes its functional figures from sign-off, since the
flow's last pass reports the shift mode. The rows marked 1.2 are ECO 1's, from the release 1.2
build (commit ``a954578``, ``ludlow/eco1.rst``), which make no longer runs.
The partition's global route is its probe stage on the same placement.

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
     - 273,182 (16,155 cells)
   * - ``dst_engine``
     - placement
     - +1.15
     - 0
     - \-
     - \-
     - \-
     - \-
   * - ``dst_engine``
     - global route (probe)
     - +0.790
     - 0
     - \-
     - 0
     - \-
     - \-
   * - ``dst_engine``
     - clock tree
     - +0.618
     - 0
     - +0.096 (slow), +0.047 (fast)
     - \-
     - \-
     - \-
   * - ``dst_engine``
     - detailed route, extracted
     - +0.466
     - 0
     - +0.306 (slow), +0.005 (fast)
     - 0
     - 0 router markers
     - \-
   * - ``dst_engine``
     - ECO, two passes, extracted
     - +0.336
     - 0
     - +0.307 (slow), +0.053 (fast)
     - \-
     - 0 router markers
     - 409,283
   * - ``dst_engine``
     - sign-off (SIGNOFF PASS)
     - +0.337
     - 0
     - +0.053 (fast)
     - \-
     - kit deck: PASS
     - 409,283
   * - ``ludlow``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 185,357 (10,416 cells)
   * - ``ludlow``
     - clock tree
     - +0.092
     - 0
     - +0.118 (slow), +0.050 (fast)
     - \-
     - \-
     - \-
   * - ``ludlow``
     - global route
     - +0.156
     - 0
     - +0.268 (slow), +0.137 (fast)
     - 0
     - \-
     - \-
   * - ``ludlow``
     - detailed route, extracted
     - -0.664
     - -3.028
     - +0.140 (slow), -0.044 (fast)
     - \-
     - 0 router markers
     - \-
   * - ``ludlow``
     - ECO, four passes, extracted
     - +0.265
     - 0
     - +0.187 (slow), +0.059 (fast)
     - \-
     - 0 router markers
     - 265,929
   * - ``ludlow``
     - sign-off (SIGNOFF OPEN)
     - +0.265
     - 0
     - +0.059 (fast)
     - \-
     - kit deck: PASS
     - 265,929
   * - both
     - flat timing
     - +0.265
     - 0
     - +0.055 (fast)
     - \-
     - \-
     - \-
   * - ``ludlow`` ECO 1 (1.2)
     - patch, extracted
     - +0.235
     - 0
     - -0.052 (slow), -0.083 (fast)
     - \-
     - 0 router markers
     - \-
   * - ``ludlow`` ECO 1 (1.2)
     - functional and shift hold
     - +0.235
     - 0
     - +0.268 (slow), +0.054 (fast)
     - \-
     - 0 router markers
     - 271,160
   * - ``ludlow`` ECO 1 (1.2)
     - sign-off (SIGNOFF OPEN)
     - +0.235
     - 0
     - +0.054 (fast)
     - \-
     - kit deck: PASS
     - 271,160
   * - both, ECO 1 (1.2)
     - flat timing
     - +0.235
     - 0
     - +0.054 (fast)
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
``ludlow/eco1.rst``                    ECO 1, the programmable DSD line order, on
                                       the routed release 1.1 chip: its plan and
                                       goals, the attempts at the nets-rerouted
                                       ceiling, the held routing that met it,
                                       and its sign-off
``ludlow/release13.rst``               the SPI target's release after a loss of lock,
                                       the new chip run, the last ECO pass's sizing,
                                       and release 1.3's sign-off
``ludlow/release14.rst``               the ECOs' count of loads just over their limit,
                                       the delay cells on port paths in the shift
                                       pass, and release 1.4's sign-off
=====================================  ==============================================

RTL freeze
----------

The RTL is frozen as it stands since commit ``ae17230``: the last runs (the
routed chip's timing, coverage at both levels and the core resize to 52%
over the L) called for no RTL change. From now on an RTL change needs a
reason from a report, a review or a failing test. A stronger tri-state pad
for MISO was named as a candidate, but every tri-state pad of the kit has
delay tables to 10 pF, their own pin included. The interface now gives MISO
an 8 pF board load, which its pad meets, and the RTL stays as it is.

Release 1.3 changes the RTL twice, each for a reason of that kind. Commit
``b085fd6`` folds in ECO 1's line map, which release 1.2 had as a patch, and
commit ``70aa64a`` mends the SPI target's release after a loss of lock, which
the ``spi`` run's sweep shows failing before it (design review F1,
``ludlow/release13.rst``).

The stage reports that the flow writes sit beside them: ``synth_cells.txt``,
``floorplan.txt``, ``place_timing.txt`` and ``global_route.txt`` for each
level that has them, and the ECO records ``dst_engine/6_eco*.txt`` and
``ludlow/6_eco*.txt``, with the placed pictures ``dst_engine/place.png``,
``dst_engine/global_route.png`` and ``ludlow/place.png``, and the routed
pictures ``dst_engine/route.png`` and ``ludlow/route.png``.
