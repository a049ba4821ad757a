Code coverage
=============

Sign-off measures line and branch coverage of the RTL over the chip bench's
twelve runs, at the chip level and for the partition in place
(``dut.u_decode.u_engine``). The bar is 90% of lines and of branches at each
level. Both runs below are ``signoff run signoff/NAME.toml --only coverage``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines
     - Branches
   * - ``ludlow``, before
     - ``build/cov/ludlow``
     - 99.135% (1,376 of 1,388)
     - 96.859% (555 of 573)
   * - ``ludlow``, after
     - ``build/cov/ludlow_final``
     - 99.855% (1,382 of 1,384)
     - 99.295% (563 of 567)
   * - ``dst_engine``, before
     - ``build/cov/engine``
     - 100% (395 of 395)
     - 98.930% (185 of 187)
   * - ``dst_engine``, after
     - ``build/cov/engine_final``
     - 100% (393 of 393)
     - 100% (183 of 183)

Both levels were above the bar before any change, so the two pending rows
were removed and both runs joined CI. The bench itself was not: its twelve
runs took 41 s together in ``--only lock,design,bench``, against the 40 s
allowed. ``workload`` took 20.7 s and ``lost_sframe`` 13.5 s, and both are
bound by playing, at 354 ns a sample.

What was added
--------------

The points that the bench missed were the test-mode arms of the reset
synchronizers, the SPI target's resets and the DSD[3:0] scan mux, the
OUT_START clamp above 160, LENGTH above 28,224 in the parser and in the
ring's write side, a header that runs into LENGTH, a Rice code with u above
511, and the parser waiting for a byte inside a Rice code. Every one of them
can be reached from the pins, so each now has a check:

* ``reset_chip`` raises TEST_MODE with RST_N low, releases RST_N for 5 us and
  takes it low again before TEST_MODE falls. SREADY, IRQ, LOCK, DSDCLK and
  DSD[5:4] must stay low and MISO must float. The DSD checker leaves DSD[3:0]
  to the scan outputs meanwhile.
* ``spi`` writes OUT_START = 0xff and reads it back. The clamp cannot be seen
  at the pins, because a level above the buffer's capacity starts the output
  on the full buffer anyway.
* ``lost_sframe`` has three more skipped frames, each a one-channel frame
  broken by one header rule alone: LENGTH = 0xffff, LENGTH = 3, and a first
  coefficient of u = 512. A frame that the parser failed to skip would
  decode and play ahead of extreme_table's frame. The 28,224-byte skipped
  frame now has LENGTH = 0xffff and 3 more bytes, which are the prefix's only
  stray bytes, so STRAY_BYTES shows the ring ending that frame at 28,224.
* ``before_run`` plays odd_length's frame from a source that rests SVALID for
  0 to 5 REFCLK periods after each byte, so the header arrives slower than the
  parser reads it.

To bring the bench under 40 s, ``lost_sframe`` no longer plays extreme_table's
frame to its end, or odd_length's after it. It compares the first 5,000
samples of extreme_table's frame, which hold 126 of the frame's 344
renormalizations of 7 to 9 shifts, and the first comes at sample 1. The
stray frame and odd_length's frame follow at once, and the ring-full check
counts the bytes from extreme_table's frame on, less the stray ones, while
that frame still decodes. The frame that followed extreme_table with a header
error is gone from this run, because a skipped frame waiting behind a
decoding one while the ring fills is a case that the bench leaves out.
odd_length's frame is compared in ``before_run`` instead.

Bench time
----------

======================================  ===========  ==========
Run                                     Before       After
======================================  ===========  ==========
``+test=workload +samples=1000``        20.7 s       15.1 s
``+test=lost_sframe``                   13.5 s       3.4 s
the other ten                           6.8 s        6.4 s
all twelve                              41 s         24.9 s
======================================  ===========  ==========

The figures are Verilator's own for each run, from the sign-off logs of the
first bench run and of ``build/cov/bench_final``. They move with the load on
the machine, and an earlier run of the same bench under heavier load took
29.5 s. ``lost_sframe`` (``+samples=1000`` before, ``+samples=5000`` after)
now ends at 3.7 ms of simulated time instead of 15.3 ms.

Checks that fail
----------------

Each new check was run once against a copy of the RTL with one fault, built
under ``build/cov/faults``:

=====================================================  ==============  =============================================
Fault                                                  Run             Result
=====================================================  ==============  =============================================
parser ignores LENGTH above 28,224                     lost_sframe     the 0xffff frame plays ahead of extreme_table
parser ignores the header limit                        lost_sframe     the parser stops, BUSY never rises
parser ignores u above 511                             lost_sframe     the frame plays ahead of extreme_table
ring write keeps LENGTH above 28,224                   lost_sframe     STRAY_BYTES missing from the first group
stray bytes stored                                     lost_sframe     ring full after 17,004 counted bytes
MISO enabled in test mode                              reset_chip      MISO driven while CS_N is high
parser takes a missing bit as 0 in a unary run         before_run      fails (watchdog), ``reset_output`` passes
OUT_START stored clamped to 160                        spi             OUT_START above 160 reads 0xa0
=====================================================  ==============  =============================================

The four assertions that tie the in-clock timing exceptions to the bench
(Chip testbench, Timing exceptions and their assertions) were each run once
against a copy with one fault, on the RTL of commit ``0b33576``. The copy is
built under ``/var/cache/bench_h/faults``, and each fault is switched on by a
plusarg of its own, so the same build without one is the control:

=====================================================  ==============  =============================================
Fault                                                  Run             Result
=====================================================  ==============  =============================================
host reads MISO in the command byte (bench)            spi             ``miso_read_after_command``, first at 50.0 ns
DSD[0] registered one core cycle late (RTL)            before_run      ``dsd_changes_with_dsdclk_fall``, 166.1 ns lead
LOCK forced high in test mode (RTL)                    reset_chip      ``lock_static_in_test_mode``, at 540.5 us
CS_N pulsed 10 ns before the test-mode strobe (bench)  reset_chip      ``miso_strobe_after_cs_n_in_shift``, 10.0 ns
=====================================================  ==============  =============================================

Each faulty run ended ``BENCH FAIL``, and the same build passed ``spi``,
``before_run`` and ``reset_chip`` without a fault. The first lines of two of
them show the assertions' messages::

    [3.799 us] ERROR SPI: miso_read_after_command, MISO read at the SCLK edge 50.0 ns after CS_N fell
    [385.638 us] ERROR dsd: dsd_changes_with_dsdclk_fall, sample 0 led the first DSDCLK rise by other than half a period (166.1 ns)

The late line failed every DSDCLK period after its first edge, in
``before_run`` and in ``workload`` alike. The same fault passed
``decode_error``, which was not examined further. With LOCK forced, the
assertion fired at 540.5 us, as soon as RST_N rose in test mode, and the
older pin check only at its strobe 5 us later. The CS_N pulse was caught by
the new assertion alone, because MISO floats again within the 10 ns.

What stays uncovered
--------------------

Three branch points are excluded in the sign-off configurations, because no
input reaches them. ``engine_adder_tree``'s ``tap_of`` is a constant
function, and at TAPS = 49 no bank group has fewer than 7 taps. The parser compares a
coefficient's position with ``taps``, which ``decode_path`` ties to 49, and
the position never passes 48.

Four branches stay uncovered at the chip level. The first two need an input
outside the interface's timing, and the parser's two cannot be reached with
the engine as it is:

* ``clock_reset``, a soft reset written again while its release steps run.
  The release takes a few REFCLK periods, and two SPI writes at 10 MHz are at
  least 1.8 us apart.
* ``spi_target``, a read whose answer has not arrived by the end of the
  turnaround byte. The core answers within a few REFCLK periods and two SCLK
  periods, and the turnaround gives it 800 ns.
* ``frame_parser``, a coefficient word and a table word held back because
  ``tw_ready`` is low. The engine drops ``tw_ready`` with two words waiting,
  but it takes a coefficient word in the cycle after it arrives and a table
  word within a cycle, and the parser sends a word at most every four cycles.

Mutants
-------

The mutant runs after these changes catch what they caught before. The
chip's run (``build/cov/mut_chip``, 361 s) caught 29 of 30 and 18 of 20, with
the three survivors that the testbench's notes explain. The partition's run
(``build/cov/mut_engine``, 359 s) caught 26 of 30 and 18 of 20, with the same
six survivors as before.

The mutant of the clock select's PLL-side clock in test mode stays a
survivor. The copy in ``/var/cache/bench_h/faults`` with that test clock mux
left on the PLL output (``+mutant_pll_side``) passed ``reset_chip``, the only
run that raises TEST_MODE. No pin shows that clock in the RTL, as the
testbench's notes explain, and no scan pattern has been simulated on the
stitched netlist.
