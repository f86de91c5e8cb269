Clock tree, run clock-tree-1
============================

The clock stage now places both trees level by level from their sinks (*Specification*, Clock trees). This
record gives the designs that were tried on the way, each from the same placement, the one that ``make place``
builds at commit ``cc2ba17`` and that equals release 1.2's placement. Each trial ran the clock tree, route and ECO
stages as the flow runs them, with the clock settings that the list below names, in a folder of its own. The
clock report then read the routed layout on its own extraction with the max rules, which are the rules of
sign-off's ss extraction. The power figures are the report's split at tt on the layout's extraction with the
nominal rules, with release 1.2's workload activity from sign-off applied by name. The tree's buffers have new
names, so their activity follows from the clock and the gates. These power figures are estimates for choosing
between designs, and the bound is judged on the release run.

Designs
-------

1. Levels grouped by count, inverters at the root, top, quad and branch levels, the large clock gates driven by
   the top inverter, leaves by slew, and the spacing rule on every clock net. With the nets free to take any
   layer, a third of the upper nets' wire ran on met1, whose resistance is five times that of met3.
2. As 1, with the nets above the leaves kept to met3 and met4. With the leaves kept too, detailed routing ended
   with 2,140 violations, so they stay free.
3. As 2, with every driver moved from the centre of its loads to the point of their box nearest its own driver.
   The bottom-up grouping had sent wires from a driver across its group and back (a quad inverter at x = 2,472
   um driving a branch at 2,997 um whose mid buffer stood at 2,844 um).
4. As 3, with mid groups bounded to 500 um and branch groups to 1,200 um.
5. As 4, with leaves and mid buffers sized up a ladder from ``clkbuf_4`` by their slew.
6. As 5, with ``clkinv_8`` at the branch level, whose smaller input unloads the quad inverters. The first
   release run was made with this design.
7. As 6, with leaves bounded to 250 um (300 um behind the large gates) and 0.12 pF on the estimates, a leaf slew
   bound of 0.20 ns, each large gate driving one buffer over mid buffers of up to six leaves, quad inverters of
   up to six branches and a top of up to 24 loads. This is the design of the flow.

.. list-table::
   :header-rows: 1

   * - design
     - mean arrival (ns)
     - earliest to latest (ns)
     - spread (ns)
     - clock cells
     - clock wire (mm)
     - clock power (mW, estimate)
     - slew violations after ECO
     - setup, hold at ff (ns)
   * - release 1.2 (sign-off's extraction)
     - 4.531
     - 4.233 to 4.731
     - 0.498
     - 1,228
     - 196.4
     - 11.606 (sign-off)
     - 0
     - +1.359, +0.115
   * - 1
     - 3.355
     - 2.841 to 4.096
     - 1.255
     - 448
     - 190.7
     - 9.81
     - 75
     - +1.040, +0.107
   * - 2
     - 3.340
     - 2.897 to 3.970
     - 1.073
     - 447
     - 190.6
     - 10.19
     - 65
     - +1.134, +0.118
   * - 3
     - 2.802
     - 2.513 to 3.579
     - 1.066
     - 444
     - 176.1
     - 9.83
     - 0
     - +1.174, +0.102
   * - 4
     - 2.932
     - 2.637 to 3.436
     - 0.799
     - 490
     - 173.3
     - 10.43
     - 0
     - +1.163, +0.119
   * - 5
     - 2.966
     - 2.626 to 3.552
     - 0.926
     - 490
     - 173.6
     - 9.64
     - 1
     - +1.438, +0.103
   * - 6
     - 2.934
     - 2.562 to 3.549
     - 0.988
     - 490
     - 172.9
     - 9.45
     - 0
     - +1.119, +0.103
   * - 7
     - 2.956
     - 2.325 to 3.477
     - 1.152
     - see release-1.3
     - see release-1.3
     - see release-1.3
     - 0
     - +1.010, +0.116

Designs 1 to 6 give each core register five cells from the pin (3,337 registers behind the large gates) or six
(3,631), design 7 six for every register, and every design the crossing registers within 0.1 ns. Clock wire counts both trees. Design 4 with its large gates'
leaves on ``clkbuf_8`` before the slew step gave the same arrivals within 0.02 ns and 10.48 mW.

Two further trials bounded the quad and branch groups by estimated load (0.35 and 0.30 pF) or the leaves by
0.10 pF. They split the top into two or three drivers and left 6 to 11 clock pins past the SDC's 0.75 ns after
the ECO stage, so they were not taken further. A trial with buffers at every level below the top inverter read
3.4 to 4.35 ns across the band on the same report and was dropped.

After the first release run
---------------------------

The first release run (design 6, commit ``b70b3c9``) failed sign-off's clocks check. Leaves of 24 registers
within 400 um, and within 600 um behind the large gates, loaded even ``clkbuf_16`` with up to 0.17 pF on
extraction, so 1,876 register clock pins passed 150 ps at typical (worst 271 ps, in the register table). The
output packer's registers stood 0.586 ns from the core clock's mean arrival at ss, over the 0.5 ns that sign-off
allows port registers. The estimate had read the leaves' wire low, because leaf nets run partly on met1 and met2.

Trials from the same placement then read, besides the clock report, every register clock pin's slew at typical on
the layout's extraction with the nominal rules, and the port registers' distance from the mean at ss, both in a
scratch session. Bounding the leaves to 250 and 300 um left the large gates' single buffer driving up to 24 leaves
(0.91 ns of slew at ss, 152 pins over the SDC's 0.75 ns) and 561 register pins over 150 ps. Mid buffers of six
leaves under each gate moved the excess to the gate's own output (1.24 ns). A buffer beside each gate cured
that, and left one to four branch inputs at 0.76 to 0.79 ns and 506 register pins over 150 ps. Quad inverters of
six branches and leaves bounded to 0.10 pF left five pins over 0.75 ns. Design 7, with leaves bounded to
0.12 pF, left no pin over either limit: the slowest register clock pin read 0.143 ns at typical, and the
source port's registers stood within 0.386 ns of the mean.

Estimates and extraction
------------------------

On the tree stage's estimates (the clock report on the stage's DEF, with the clock rule's capacitance) design 3
read a mean of 2.576 ns and a spread of 0.600 ns, and design 6 2.714 and 0.657 ns. Extraction read them 0.22 to
0.23 ns later and the spread 0.33 to 0.47 ns wider. The trials were routed although the spread bound was missed
on the estimates, since only extraction could tell how far the estimate's spread held.

Spread
------

Design 6's registers arrive at 2.7 to 2.9 ns in the middle of the band and at 3.2 to 3.45 ns east of the
accumulation banks and on the band's west end. Design 7's smaller leaves spread them further (1.152 ns), and
the release record gives its figures. The eastern registers hang off quad and branch inverters whose
loads lie on both sides of A0 and A1, so their wire runs around the macros, and the grouping, which sees only the
sinks, puts no driver on the far side. The large gates' registers, in the middle, are the earliest. Slowing the
early registers to close the spread would take the mean over 3.0 ns, so the spread bound stays missed.

Not tried: grouping that keeps a group on one side of a macro, a tree per side of the accumulation banks, and
balancing by wire or sizing after the tree.
