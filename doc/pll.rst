PLL interface
=============

The PLL that makes Ludlow-DST's core clock is a black box. It multiplies
REFCLK (22.5792 MHz) by DIVN / (DIVM + 1), four at the reset values, to the
core clock of 90.3168 MHz. The chip sees it only through its views: an
abstract, a Liberty view at each corner, an LVS black box and a behavioural
model, all generated from the PLL's data sheet figures. The instance
``u_pll`` sits in the southwest corner of the core at (0, 0) to (300, 300),
in core coordinates, with a keep-out to (340, 340). This note gives you the
timing at its pins, how the chip controls it and how it is supplied, for the
integration of the chip and for the day the PLL's own views replace the
black box.

Pins
----

The PLL faces the core on its north and east edges and the analog pads on its
south edge. Positions are in the PLL's own coordinates.

==========  ====  ============================  ============================================
Pin         Dir   Edge, layer                   Connects to
==========  ====  ============================  ============================================
REFCLK      in    east, Metal3, y 20.2          REFCLK pad through two clock tree buffers
CLKOUT      out   east, Metal3, y 289.8         core clock select (``u_clocks.u_mux``)
LOCK        out   east, Metal3, y 270.1         two lock synchronizers, one on REFCLK and
                                                one on the core clock
RESET       in    north, Metal2, x 254.9        CONTROL.PLL_RESET or TEST_MODE
DIVN[5:0]   in    north, Metal2, x 216 to 241   PLL_DIV[5:0] (``u_regs.divn*_reg``)
DIVM[1:0]   in    north, Metal2, x 245 to 250   PLL_DIV[7:6] (``u_regs.divm*_reg``)
AVDD        in    south, TopMetal2, two ports   pads pad_avdd_0 and pad_avdd_1
AVSS        in    south, TopMetal2, two ports   pads pad_avss_0 and pad_avss_1
==========  ====  ============================  ============================================

Reference clock
---------------

REFCLK's pad (sg13g2_IOPadIn) is the first pad east of the four analog pads
on the south edge, so that the PLL's reference pin sees a transition under
0.4 ns. The pad drives the root of the REFCLK clock tree, and the PLL's pin
hangs on the tree's first branch beside the two REFCLK legs of the core clock
select and the head of the REFCLK registers' tree. The pad's own output is
slow, and the two tree buffers bring the edge at the PLL well inside the
limit. Because the tree is rebuilt in every run of the flow, the transition is
measured again on every build (see Measured figures). Note that the falling
edge reaches the PLL later than the rising edge, mostly in the input pad, so
the PLL sees REFCLK's duty cycle slightly changed.

The PLL's Liberty gives REFCLK a max_transition of 0.4 ns at every corner, so
the timer checks the limit in the chip's sign-off as well.

Output clock
------------

The functional constraints create ``clk_core`` on the CLKOUT pin with an
11.072 ns period. The PLL's duty cycle of 45 to 55% and its period jitter of
150 ps are carried by the constraints, not by the PLL's Liberty:

==================================  ===============================================
Constraint on clk_core              Value
==================================  ===============================================
waveform                            rises at 0, falls at 4.982 ns (45% high)
setup uncertainty                   0.33 ns, the 150 ps jitter included
setup uncertainty, fall to rise     0.33 ns + 1.107 ns (the 10% of the period by
                                    which the low phase can be short)
hold uncertainty                    0.05 ns
on-chip variation                   5% on cell and net delays, early and late
==================================  ===============================================

The waveform takes the short high phase, which binds paths from a rising to a
falling edge. Paths from a falling to a rising edge see the short low phase
through the extra setup uncertainty. The forwarded ``clk_dsd`` is generated
from the CLKOUT pin, divided by 32, on the DSDCLK port.

The timer starts ``clk_core`` at CLKOUT with an ideal edge. The PLL's Liberty
gives CLKOUT a drive table, but a clock created on a pin takes no transition
from it, so the first cell of the select sees a sharper edge than the PLL will
drive. With the few femtofarads on CLKOUT this is a small error, and the
figures at CLKOUT are marked as estimates for it.

Where the clock enters the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CLKOUT drives only the core clock select, whose five cells are fixed in a row
at (344, 286), just outside the keep-out and beside the pin. The clock passes
the select's test mux (``u_pll_test_mux``), the PLL side's two tree buffers,
the PLL gate (``u_pll_gate``), the merge (``u_clock_or``) and the scan mux
(``u_test_mux``), and then the core tree's root buffer. From there the tree
feeds the chip's registers and SRAMs, and the partition's clock pin through a
buffer of its own. The serializer's DSD registers sit behind their clock gate,
which the flow moves up the tree until those registers arrive near the mean of
the core registers. DSDCLK comes from the serializer's divider register on a
leaf of the tree.

Measured figures gives the insertion delay from CLKOUT to the chip's registers
and SRAMs, to the partition's pin, and on to the DSD and DSDCLK pads' output
pins, where the board sees the clock. The arrivals inside the partition are
in the flat timing check's clock report (``flow/check/clock_report.tcl``),
since the chip sees the partition through its timing view.

Divider inputs
--------------

DIVN and DIVM come straight from the PLL_DIV register, and RESET from the
PLL_RESET bit of CONTROL (``u_regs.pll_reset_reg``), ORed with TEST_MODE. The
PLL's Liberty has no setup or hold check on RESET, DIVN or DIVM, so no path
into them is timed. The register file keeps them quiet instead:

* PLL_DIV takes a write only while PLL_RESET is 1. Otherwise the write is
  ignored, so the dividers never change under a running PLL.
* PLL_RESET resets to 1 and can be set only while CLK_SEL is 0 before the
  write, so the PLL is never reset while it clocks the core.
* PLL_DIV is reset only by RST_N and keeps its value through a loss of lock.
  It resets to DIVN = 4 and DIVM = 0.

In test mode the divider registers are scan flops and shift with the chains,
but TEST_MODE holds RESET high after PLL_RESET's register. The scan shift
simulation checks RESET at every REFCLK edge in test mode.

Lock
----

LOCK is asynchronous to every clock. Its Liberty arc starts from REFCLK, since
the lock detector counts reference edges. It is taken through two two-flop
synchronizers. ``u_clocks.u_lock_ref_sync`` on REFCLK feeds the LOCK pin
through one more REFCLK register and watches for a loss of lock.
``u_clocks.u_lock_sync`` on the core clock gives STATUS.LOCK and the
interlocks of CONTROL. The constraints bound the path from the PLL's LOCK pin
to both synchronizers' first flops at one core period and check no hold on
it.

Under a stricter copy of the kit's antenna deck, which counts no diode that
only a higher metal joins, the first flop of the REFCLK synchronizer reads
246 against a limit of 200 on its LOCK input. The kit's own deck passes. The
read-me at the top of the repository lists this under What is closed and what
is open.

Loss of lock
~~~~~~~~~~~~

If the synchronized LOCK falls while the PLL is selected, the loss-of-lock
register (``u_clocks.lock_fail_reg``) sets three or four REFCLK edges after
LOCK falls, as its synchronizer resolves. It clears the PLL side of the clock
select at once, without waiting for a PLL edge, and resets the core logic as
RST_N would, PLL_DIV, IRQ_ENABLE and the LOCK_LOST flag excepted. The REFCLK
side takes over through its own synchronizer, and the core leaves reset on
REFCLK. CONTROL returns to its reset value, so the PLL is held in reset, and
LOCK_LOST is set in IRQ_STATUS. You then start the bring-up again from the
release of the PLL reset.

Until the register sets, the core runs on whatever CLKOUT delivers. If the
PLL still toggles, the forced switch can cut one PLL pulse short, and the core
is reset at that instant. In test mode a loss of lock is ignored.

REFCLK bypass
-------------

REFCLK can clock the core in place of the PLL in two ways:

* In bring-up, CLK_SEL is 0 and the glitch-free select passes REFCLK through
  its REFCLK gate (``u_ref_gate``). The core runs at a quarter of the rate,
  and RUN cannot be set, so no byte is taken and nothing is played. The functional
  constraints cut this leg, because the PLL leg's shorter period bounds every
  core path.
* In test mode, TEST_MODE turns the scan mux after the select to REFCLK and
  clocks the select's PLL side from REFCLK through its own test mux, so every
  register shifts on the scan clock at 20 MHz. The shift constraints time this
  path with REFCLK as ``clk_scan``, and the PLL is held in reset.

Analog supply
-------------

The PLL runs from its own supply, AVDD and AVSS, which feeds nothing else and
is kept off the core grid. Two AVDD and two AVSS pads (sg13g2_IOPadAnalog) sit
at the west end of the south edge, each placed under one of the PLL's four
supply ports. Each pad feeds its port straight up: a via stack from the pad's
Metal3 pin to TopMetal1 beside the pad, TopMetal1 under the core ring's
TopMetal2, and a TopMetal2 plate from the gap between ring and core onto the
port. The core ring stands 14 um off the core to leave room for these plates.

The PLL draws 5 mA from AVDD in operation. Its Liberty enters this as leakage
on AVDD. The static drop on AVDD and AVSS is to be taken from the estimate of
``tests/power/ir_drop.sh``, which solves the analog path from its pads to the
PLL's ports.

No cell is placed in the keep-out, no fill is drawn over the PLL or within
40 um of it on any layer, and no core strap crosses it.

LVS black box
-------------

The PLL's CDL view is an empty subcircuit ``pll`` with its 14 ports: REFCLK,
RESET, DIVN<5:0>, DIVM<1:0>, CLKOUT, LOCK, AVDD and AVSS. LVS therefore checks
every connection to the PLL's pins and nothing inside it. The black-box layout
holds the outline (prBoundary) and the abstract's pin shapes with their
labels, and no device.

The PLL's own layout must replace the black-box cell ``pll`` in the stream,
and LVS must then run with the PLL's transistor netlist in place of the empty
subcircuit. Until then DRC and LVS say nothing about the PLL's inside or about
its guard ring.

Views against the requirements
------------------------------

Each figure of the requirements was read from the views in ``views/pll`` and,
for routing, from the final chip database.

=======================  ===================  =========================================  ================================
Figure                   Required             In the views                               Where
=======================  ===================  =========================================  ================================
REFCLK transition        under 0.4 ns         a max_transition of 0.4 ns on REFCLK at    Liberty pin REFCLK, and
                                              every corner, which the timer checks       Measured figures
output duty cycle        45 to 55%            a comment on CLKOUT only, since Liberty    Liberty comment, functional
                                              has no attribute for it. The behavioural   constraints, model
                                              model runs at exactly 50%.
jitter                   150 ps               a comment on CLKOUT only. The model has    Liberty comment, functional
                                              none.                                      constraints (0.33 ns)
AVDD current             5 mA                 leakage on AVDD of 5.4, 6.0 and 6.6 mW,    Liberty leakage_power on AVDD
                                              which is 5 mA at 1.08, 1.20 and 1.32 V
size                     about 300 x 300 um   a 300 x 300 um outline (area 90,000 um2)   abstract SIZE and pins,
                         with its guard ring  with no guard ring of its own, so the      Liberty area
                                              outline is taken to include it. The
                                              second AVSS port reaches x 304, 4 um
                                              past the east edge.
no core routing over it  on any layer         obstructions over the whole outline on     abstract OBS, final chip
                                              Metal1 to TopMetal2, open only at the      database (Measured figures)
                                              pins. The final database has no wire,
                                              via, strap or cell over it.
=======================  ===================  =========================================  ================================

Three findings go back to the PLL's supplier. The duty cycle and the jitter
live only in the constraints, so the PLL's characterized views must be checked
against the 45% high phase and the 0.33 ns setup uncertainty when they arrive.
The AVSS port that crosses the outline lies in the keep-out and touches nothing
else in the chip, but the black-box layout writer warns about it on every run,
and the PLL's own layout must place that port where the abstract does.

Measured figures
----------------

You regenerate the figures after a new build with::

    make pll-report BUILD_COMMIT=<commit that built the database>

The target reads the final chip database and sign-off's parasitics as they
stand and starts no flow stage. It runs one OpenROAD session a corner and
stops without writing the figures when an input is missing, a value cannot be
read, the transition at REFCLK or the load on CLKOUT is over the PLL's limit,
or anything lies over the PLL but the analog supply's plates and the wires
that end on the PLL's own pins.

.. include:: pll_figures.inc
