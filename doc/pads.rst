Pads and bonding
================

Ludlow-DST has 56 pads of the kit's sg13g2_io library in a ring around the
core, placed by the floorplan from the chip configuration's side lists. A
70 x 70 um bond pad (bondpad_70x70) sits outside each pad cell, and the chip's
ports are pins on the bond pads' TopMetal2. The die goes into a 64-lead QFN
with 16 leads a side. The specification's Pads section fixes how many pads of
each kind every side carries, their order and their cells. This document gives
the bonding and how you regenerate and check the pad list.

Lead assignment
---------------

Leads are numbered counter-clockwise seen from the top, as is usual for a QFN.
Lead 1 is at the top of the west side.

=====  ========  ===================
Side   Leads     Direction
=====  ========  ===================
west   1 to 16   north to south
south  17 to 32  west to east
east   33 to 48  south to north
north  49 to 64  east to west
=====  ========  ===================

The order of the pads along a side is counted in the same direction, from 1.
Each pad is bonded to the nearest lead in order along its side, so that no two
bond wires cross. For this the leads of a side are taken at an even pitch over
the length of the die edge (187.125 um on the north and south edges,
180.750 um on the west and east edges of the 2,994 x 2,892 um die), and the
pads are matched to them in order at the least total distance between pad and
lead. The leads that are left over are not connected (NC). The west side has
16 pads and uses every lead, and the other sides leave two or three NC leads.

Note that the lead positions are a model of the lead frame, not its drawing.
You must check the wire lengths and angles against the package's bonding rules
before the list goes to assembly.

Regenerating and checking the list
----------------------------------

The pad list below is generated from the chip's final database. Its first line
names the database and the commit of the build that made it. You regenerate it
after a new build with::

    make pad-list BUILD_COMMIT=<commit that built the database>

The target stops if you leave out BUILD_COMMIT, because the list must not
name the wrong build.

``make pad-list-check`` compares the final database with the committed list
and with the Pads section of the specification. It fails with a line for each
pad whose cell, side, order, lead, net or centres differ, with 0.01 um
allowed on the centres. It also fails when a side's leads, pad count or pad
order in the specification, or a cell's pads and count, differ from the
database. A table that cannot be parsed, a missing section or a missing file is
a failure too.

``make pad-list-fault`` shows the check failing. It moves pad_SCLK and its bond
pad 10 um east in a copy of the database and expects the check to report that
pad_SCLK moved.

Layers above Metal5
-------------------

Signal and clock nets are routed on Metal1 to Metal5 at both levels.
``make routed-layers`` reads both levels' final databases and reports, for
each level, how many signal and clock nets reach each layer. It fails on any
signal or clock wire or via above Metal5. It also lists the shapes above
Metal5 that are not signal wires, which you can expect in every build:

================================  ==================================================
Shape                             Layer
================================  ==================================================
Chip ports' pins on bond pads     TopMetal2 (28 signal, 14 power, 14 ground)
Chip power grid                   TopMetal1 and TopMetal2 (VDD, VSS)
Analog supply stacks              TopMetal1 and TopMetal2 (avdd, avss)
Pad cells' and bond pads' pins    TopMetal1 and TopMetal2
Partition power pins and straps   TopMetal1
================================  ==================================================

``make routed-layers-fault`` adds a signal net with one wire on TopMetal1 to a
copy of the partition's final database and expects the check to name it.

The two fault targets write their copies and logs to CHECK_DIR, by default the
``checks`` folder in the chip's build folder. None of these targets starts a
flow stage. They read whatever databases the build folders hold.

Pad list
--------

.. include:: pad_list.inc
