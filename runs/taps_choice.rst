Tap count at the first synthesis
================================

Written at commit 7a14553 from the build of that time. Later builds differ in
detail.

The specification lets TAPS be 35 or 49 and takes whichever lands nearer the
planned 30,000 cells for both levels. Both counts come from the flow's own
synthesis (``make engine-synth-taps35``, ``make engine-synth-taps49`` and
``make chip-synth``): Yosys with read_slang, flattened within each level, and
ABC mapping for delay at 11.072 ns against the slow-corner Liberty.

==========================  ===========  ===========
Cells after synthesis       TAPS 35      TAPS 49
==========================  ===========  ===========
``dst_engine``              14,827       16,071
``ludlow`` without engine   10,062       10,062
both levels                 24,889       26,133
flip-flops in the engine    2,957        3,225
SRAM macros in the engine   6            8
==========================  ===========  ===========

Both counts are under 30,000, and 49 is the nearer, so TAPS is 49 in
``rtl/dst_pkg.sv``. The partition gains two 64x64 banks (thirteen macros in
all) and grows to 1,000 x 1,060 um, and a six-channel frame decodes in 3 cycles
a bit, 56% of its period. The engine's unit bench still runs at 35 as well as
49, so the RTL keeps both sizes.

The chip's count does not depend on TAPS except for constant inputs of the
parser, so the same chip figure stands in both columns. The bank-group tree
of the routability fix later took the engine to 16,163 cells at TAPS 49.
