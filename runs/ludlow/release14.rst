Release 1.4: two sign-off misses of release 1.3's flow on the release build's machine
=====================================================================================

Release 1.4 builds release 1.3's RTL, testbench, constraints and sign-off
configuration with two mended flow steps. A build of release 1.3 (commit
``1f2ba23``) from an empty build folder on the machine of the release build
(OpenROAD 26Q2, Yosys 0.69, signoff 1.6d) did not repeat release 1.3's
records. Its placements were the same, but its clock trees and everything
after them differed: the partition's clock-tree setup slack read +0.618 ns
at the slow corner, against +0.450 ns in release 1.3. Sign-off then failed at
both levels:

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place3925/X 300.7 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place3925/X 300.7 fF (at most 300)
    SIGNOFF FAIL dst_engine (not signed off): 28 passed; failed: electrical

    FAIL  slack        53 of 54 items passed
            fail hold/shift/slow_1p08V_125C: -0.16283 ns (at least 0), MOSI to u_spi.shift_in[0]_reg/D; 2 of 5711 endpoints miss, by 0.2257 ns in all

The chip's run was made by hand on that build's layout, since ``make`` stops
after the partition's failure.

The misses depend on the machine, not on the tool versions alone: a build on
another machine with the same versions gave release 1.3's sign-off figures
at both levels from the clock trees on. That build is not one of this
record's runs, and its logs are not here.

Loads up to 1 fF over their limit
---------------------------------

The partition's ECO had counted no pin over its load limit, and so sized
nothing for it. Its count read ``report_check_types -violators``, which takes
a slack within 1e-15 of zero for met. A load's slack is in farads there, so a
load up to 1 fF over its limit is neither listed nor counted. The flow's
count (``limit_misses`` in ``flow/common/routed.tcl``, which both levels'
ECOs and driver sizing use) now lists the 2,000 worst pins of each kind with
their slacks and takes every one marked VIOLATED. It fails on a line it can't
read, on an empty section and on a full list; none of those three cases was
exercised. Read on the partition's final
database of the ``1f2ba23`` build, it gives ``place3925/X`` where the old
count gave nothing. In release 1.4 the partition's first ECO pass counts that
pin (0 before, 1 after), and its second pass sizes ``place3925`` from
sg13g2_buf_1 to sg13g2_buf_2, leaving no pin over a limit
(``dst_engine/6_eco_1.txt``, ``dst_engine/6_eco.txt``).

Port paths in the shift pass
----------------------------

In shift the SCLK registers take REFCLK through the SPI target's test mux and
the shift balancing delays, up to 3.1 ns at the slow corner, while MOSI
reaches ``u_spi.shift_in[0]_reg/D`` 2.6 ns after REFCLK at the pins. The
chip's last ECO pass, which repairs hold in shift, reads the extracted wires
and started at -0.162 ns. Its ``repair_timing -hold`` reported all endpoints
met and added no cell on either MOSI path. Once it had run, the net ``mosi``
(2 mm from the pad) read 0.383 pF of wire against 0.204 pF extracted, and the
worst path +0.228 ns: the resizer had judged that net on its own estimate.
Rerouted and extracted again, the pass ended at -0.163 ns, and the flow went
on.

The hold pass now first puts a delay cell (``eco_port_hold_cell``,
sg13g2_dlygate4sd3_1) in front of every endpoint that a path from an input
port reaches under the hold margin, measured on the extracted wires before
any other change, where the endpoint has at least 1 ns of setup slack in the
pass's mode. Each chip ECO pass now also stops with an error if its
extracted wires still miss hold after it. Rerun on the ``1f2ba23`` build's
third functional pass, the shift pass delayed the two MOSI endpoints and
ended at +0.188 ns (slow) and +0.058 ns (fast). The same rerun with the delay
step disabled (its setup room set to 1e9 ns) stopped with::

    Error: eco.tcl, 221 eco: hold misses by 0.163 ns on the extracted wires after the pass, see runs/ludlow/6_eco_fault.txt

The first release build (commit ``cd25293``) ran the delay step in every
pass. Its first functional pass delayed CS_N's paths to two SPI reset pins
(-0.044 ns at the fast corner), which ``repair_timing`` had repaired itself in
the ``1f2ba23`` build, and its rerouting left one net (``_01645_``, into a
buffer of the same pass) over its antenna ratio after three rounds, so the
pass stopped. The step now runs in the hold pass only (commit ``27c1bb1``);
the functional passes are full repairs across the design, and their
extracted hold is checked by the new stop.

Release build
-------------

``make -j2 signoff`` ran in a fresh clone of commit ``27c1bb1`` with an empty
build folder, followed by ``make handoff``, the pictures, ``make pad-list``
and ``make pll-report`` in the same folder. The chip's ECO passes and final
DEF are the same as those of a trial from the ``cd25293`` build's routed chip
with ``27c1bb1``'s scripts.

::

    SIGNOFF PASS dst_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ludlow (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, record
    FLAT TIMING PASS
    UTILIZATION PASS: 51.9% over the L, the target is 52%
    POWER ESTIMATE PASS: 69.26 mW at typ_1p20V_25C, partition 44.81 mW, 99.98% of flop outputs annotated (estimate)

The routing item is the command's top-layer fault on the bond pads'
TopMetal2 ports (``signoff/pending``); on this database it fails the same
way. The shift pass delayed the same two MOSI endpoints, from -0.143 ns, and
ended at +0.060 ns (``ludlow/6_eco.txt``). The placed design reads 49.9% over
the L in the floorplan check.

================================  =====================  =====================
Figure                            Release 1.3            Release 1.4
================================  =====================  =====================
partition setup / hold            +0.225 / +0.077 ns     +0.337 / +0.053 ns
partition cell area               411,288 um2            409,283 um2
partition power (sign-off)        31.02 mW               30.83 mW
chip setup, func, slow            +0.589 ns              +0.265 ns
chip hold, func, fast             +0.072 ns              +0.059 ns
chip hold, shift, slow            not recorded           +0.187 ns
flat setup / hold, func           +0.589 / +0.035 ns     +0.265 / +0.055 ns
flat setup / hold, shift          +3.196 / +0.035 ns     +2.286 / +0.055 ns
DSD setup at slow, typ, fast      +2.767, +3.320,        +3.084, +3.492,
                                  +3.693 ns              +3.794 ns
DSD hold at slow, typ, fast       +2.948, +3.806,        +2.828, +3.730,
                                  +4.241 ns              +4.194 ns
port skew, core / shift           0.175 / 1.047 ns       0.179 / 0.996 ns
clock pin slew (typical)          96 ps                  100 ps
chip cell area                    266,229 um2            265,929 um2
utilization over the L            51.9%                  51.9%
chip scan chains (chip flops)     592, 591, 591, 591     592, 591, 591, 591
power (sign-off, workload)        84.91 mW               84.75 mW
IR drop VDD (sign-off)            0.678%                 0.676%
IR estimate VDD / AVDD            0.95% / 0.052%         0.94% / 0.052%
power estimate                    69.37 mW               69.26 mW
coverage, lines / branches        99.86% / 99.32%        99.86% / 99.32%
mutants, all / control            29 of 30, 19 of 20     29 of 30, 19 of 20
================================  =====================  =====================

The flat hold figure (+0.055 ns) is a path inside the partition
(``table_fifo.entries[273]_reg`` to ``coef_store.bank[6].staging[45]_reg``),
which the partition's own sign-off reads at +0.053 ns. The chip's worst
setup path is the coded fetch's word select, from the fetch reader's
position register to ``cs_data``, as in release 1.3. The own checks all
passed: four-state reset, scan shift through all four chains at both levels,
flat timing, gate simulation of the twelve runs, power and IR-drop
estimates, utilization, the floorplan check, routed layers with their fault
case, and the pad list.

Stricter antenna deck
---------------------

The stricter deck (``strict_antenna.txt``) marks other gates than in
releases 1.1 to 1.3, all inside the probability table's SRAM
(``prob_map.macro.macro``) near its address, clock and enable pins: one gate
at 266.3, one at 206.2 and one at 200.01. The 266.3 is over the 220 that the
tool notes let stand. The two gates of earlier releases (220.4 in
coefficient bank 6's SRAM, 202.2 on a partition input's hold cell) are not
marked. The kit's own deck, which sign-off runs, passes at both levels. The
gates' nets were not traced to a pin, and no repair was tried in this
release: a diode beside the SRAM's address and control pins, as the chip
already puts at the partition's edge, is the next step.

What was not run: a loss of lock with the core already on the PLL is still
not swept, as in release 1.3 (``tb/README.rst``, Limits).
