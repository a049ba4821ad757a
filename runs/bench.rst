Testbench on the RTL
====================

``signoff run signoff/ludlow.toml --only lock,design,bench`` at commit
``fd582ac`` passed lock, design and all 16 bench items. The twelve runs took
23.3 s of simulation together, inside the 40 s allowed for the bench:

==============================================  ==========
Run                                             Wall time
==============================================  ==========
``+test=workload +samples=1000``                13.8 s
``+test=lost_sframe +samples=1000``             2.1 s
``+test=ring_full +samples=4500``               1.5 s
``+test=reset_stream +samples=1000``            1.4 s
``+test=reset_chip +samples=1000``              1.0 s
``+test=spi +samples=1000``                     0.9 s
``+test=reset_output +samples=1000``            0.9 s
``+test=reset_decode +samples=1000``            0.7 s
``+test=before_run +samples=1000``              0.4 s
``+test=lock_loss +pll_unlock_ns=300000 ...``   0.3 s, 0.2 s
``+test=decode_error +samples=500``             0.2 s
==============================================  ==========

The workload run gives ``bench_decode_cycles`` 45,913 and
``bench_decoded_bits`` 15,305, which is 3.000 cycles a bit against the goal of
4.25, over a window of more than the 40,000 cycles required. The window lies
early in the first six-channel frame, while the bit buffer still has room.

The first bench build held RST_N low from time zero. Verilator starts every
flop at a value and sees no falling edge, so the asynchronous resets never
acted and every run failed at bring-up. The bench now holds RST_N high for
500 ns and then low for 500 ns, and the specification asks for that low time.

A played six-channel frame costs 7 to 10 s of simulation, so the runs compare
only what their check needs. Only the workload run plays whole frames. Where
a run compares a prefix of the output, the testbench's own table says so.

Mutation testing
----------------

The first mutant run stopped before any mutant. With every mutant off, the RTL
as the sign-off tool's Yosys writes it failed 11 of the 12 runs on DSD data,
although the same RTL passed under Verilator directly::

    with no mutant on, run test=workload,samples=1000 of ludlow_tb does not
    pass on the RTL as Yosys reads it: ERROR dsd: sample 0 (expected index 0)
    is 0x32, expected 0x08

The cause was two writes in the frame parser that placed a channel's value by
a variable part-select (``fp_coef_sum[16 * channel +: 16]``). Yosys writes
such a write as a shift, and its Verilog output reads a 96-bit slice of a
16-bit value from a negative start. The standard reads the in-range bits of
such a slice normally, and Icarus and Yosys's own synthesis do so, but
Verilator 5.046 returns the value unshifted, so every channel but channel 0
got a coefficient sum of 0 in the mutation bench. A one-line module shows the
difference between the two simulators. The synthesized netlist was never
affected, because it does not pass through that Verilog text. The parser now
writes each channel's slot with a constant index, and the rule is to avoid
variable part-select writes that can fall partly out of range.

The run after the fix (``signoff run signoff/ludlow.toml --only mutants``,
462 s) caught 28 of 30 mutants over all modules and 17 of 20 in control logic,
against bars of 85% and 70%. The survivors were a renormalization shift count
in the arithmetic decoder, the PLL-side test clock select, the start queue's
parse pointer past four frames, the parser reader's held word and the ring's
write address while nothing is written. The bench then gained the
extreme_table frame, sixteen frames through the start queue in one run and
headers at every word offset and across the ring's wrap. The next run
(``build/so_mutants3``, 441 s) caught 29 of 30 and 18 of 20. Three survive:
the PLL-side select, which only the scan chains can show; the parser
reader's held word; and the ring's write address while nothing is written,
which the new streams did not reach. The bench's twelve runs then took 36.1 s
of simulation, near the 40 s allowed.

The partition's own mutant run (``signoff run signoff/dst_engine.toml --only
mutants``, 570 s), which draws its mutants from the engine's RTL and tests them
with the chip's bench, caught 26 of 30 and 18 of 20. Its six survivors are
listed in the testbench's notes.

Two runs were then extended for the partition's survivors. In
``reset_output`` frame 2 is held back until the OUTPUT reset is held, and its
first 86 bytes then arrive, so that one bank row is written while the engine
waits with a bank read outstanding. With a bank's read enable held high, the
write replaces the read data. In ``lost_sframe`` the stream stops at the end
of extreme_table's coded word 12, where the frame's only 9-shift bit that
starts at a word's bit 55 makes the decoder turn to a word that has not
arrived. Both mutants failed the runs that were built for them on the mutated
netlist::

    reset_output, bank 1 or 3 read enable stuck high:
    ERROR dsd: the first 64 samples after the restart match no expected index in 1898..18282
    lost_sframe, window valid select stuck high:
    ERROR dsd: sample 51 (expected index 51) is 0x2b, expected 0x27

The partition's mutant run (``signoff run signoff/dst_engine.toml --only
mutants --out build/mutant_tests/engine``, 239 s) then caught 27 of 30 and 20
of 20:

=================================  ===========  ==========
Item                               Before       After
=================================  ===========  ==========
all modules                        26 of 30     27 of 30
control logic                      18 of 20     20 of 20
=================================  ===========  ==========

The three survivors, two lost resets and an inverted staging flag, change no
output that the pins can show, and the testbench's notes give the reason for
each. The bench check on the RTL (``--out build/mutant_tests/bench``) passed
all 16 items, with 18.3 s of simulation for the twelve runs, and every run
also passed from two random starts. The two new holds depend on the header
layouts of workload's frame 2 and extreme_table's frame, so the byte counts
must be found again if those cases are rebuilt.

Timing-exception assertions
---------------------------

The chip's constraints relax paths inside one clock where the pins are used in
a known way: CS_N to MISO in both modes, the DSD lines against the DSDCLK
fall, and LOCK in the shift mode. The bench now asserts each of these uses,
and the testbench's notes list them (Chip testbench, Timing exceptions and
their assertions). The host sends every command byte without reading MISO.

The bench was built with the command of the testbench's notes on the RTL of
commit ``0b33576``, under ``/var/cache/bench_h/base``. Verilator 5.046 first
stopped on 17 errors, one for each input pad::

    %Error-ASSIGNIN: rtl/ludlow.sv:95:17: Assigning to input/const variable: 'SDATA'

The kit's pad models declare their pad pins inout. The sign-off tool builds
its pad models from the Liberty and never met this, so only the documented
command changed. It now waives ASSIGNIN.

All twelve runs ended ``BENCH PASS``, and none of the new assertions fired.
The times are Verilator's own CPU figures, from the twelve runs one after the
other in ``/var/cache/bench_h/base/serial`` while a chip build loaded the
machine:

==============================================  ==========
Run                                             CPU time
==============================================  ==========
``+test=workload +samples=1000``                18.2 s
``+test=lost_sframe +samples=5000``             2.8 s
``+test=ring_full +samples=4500``               1.3 s
``+test=reset_stream +samples=1000``            1.2 s
``+test=reset_output +samples=1000``            0.9 s
``+test=reset_chip +samples=1000``              0.8 s
``+test=spi +samples=1000``                     0.8 s
``+test=reset_decode +samples=1000``            0.5 s
``+test=before_run +samples=1000``              0.4 s
``+test=lock_loss +pll_unlock_ns=300000 ...``   0.2 s, 0.2 s
``+test=decode_error +samples=500``             0.2 s
all twelve                                      27.6 s
==============================================  ==========

The same build, four runs at a time, took 31.8 s in all, with ``workload``
at 20.5 s. Both totals are under the 40 s allowed. They are above the 24.9 s
of ``build/cov/bench_final``, which the sign-off tool built, and the share of
the assertions in that difference was not measured. The sign-off bench check
and the mutant runs were not repeated with the assertions.

Each assertion was then seen to fail once on a copy with one fault, as the
record of code coverage shows (Code coverage, Checks that fail).
