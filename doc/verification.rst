Verification plan
=================

The block is verified against the interface specification by a bit-exact reference model in Python, a cycle model
of the pair walk, and a self-checking SystemVerilog testbench written from the specification. The testbench carries
its own reference of the datapath and its own model of the frame-memory controller.

Test workload
-------------

The workload measures throughput and gives the activity for power.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - output grid
     - 2 x 2 x 2 tiles (32 x 16 x 16 voxels)
   * - source volume
     - 48 x 32 x 32 samples for every angle
   * - angles
     - 0: no steering. 1 and 2: azimuth +20 and -20 degrees. 3 and 4: elevation +20 and -20 degrees
   * - weights
     - 64 for angle 0, 48 for the others
   * - source port
     - a beat offered in every cycle that the controller has one
   * - voxel port
     - ``vox_ready`` always 1

Each angle maps the output voxel o = (i, j, k) to the source coordinate c_s + R (o - c_o), with c_o = (16, 8, 8)
and c_s = (24, 16, 16). For azimuth t, the columns of R, which are the step vectors, are STEP_I = (cos t, 0, sin t),
STEP_J = (0, 1, 0) and STEP_K = (-sin t, 0, cos t). For elevation t they are STEP_I = (1, 0, 0),
STEP_J = (0, cos t, sin t) and STEP_K = (0, -sin t, cos t). ORIGIN = c_s - R c_o. Each value is quantized as
floor(v * 16384 + 0.5).

The offset and footprint size of an angle are the smallest that hold every voxel of every tile: with
rel = floor(s) - floor(s(T)) over all voxels and tiles, OFFSET = min(rel) and the size is max(rel) - min(rel) + 3,
rounded up to an even number (y and z) or to a multiple of 8 (x).

The combined case steers 20 degrees in azimuth and in elevation at once (R = R_elevation R_azimuth), with two angles
at +20/+20 and -20/-20, on the same grid and source volume.

Source data
-----------

The source sample of angle a at (x, y, z) inside the source volume is
(3x + 5y + 7z + 61a + floor(x y z / 4)) mod 256, and 0 outside it.

Case files
----------

A case file in ``tests/cases`` holds register writes for ``$readmemh``: one 32-bit word per line in hexadecimal,
in pairs of address and data, in the order in which they are written, closed by the address ``FFFFFFFF``. A line
may be a ``//`` comment. The writes program the geometry, the table and the enable mask, but not CTRL.

Testbench runs
--------------

The top-level testbench (``compounder_tb``) runs once for each of these, selected by ``+test=NAME``. Every run
checks each voxel beat against the testbench's own reference and the port protocols by assertion.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - regs
     - reset values, byte strobes, SLVERR on unmapped addresses and oversized footprints, a read and a write on
       one edge, back-to-back writes whose second data is presented while the first is served
   * - workload
     - the test workload, printing ``FIGURE updates_per_cycle``, and the activity for power
   * - backpressure
     - random ``vox_ready`` and a bursty source
   * - steer2020
     - the combined 20/20 case
   * - frames
     - back-to-back frames with CONTINUOUS, beats counted per frame
   * - midframe
     - table and geometry writes while BUSY, START with no enabled angle, and one STATUS read in each ``clk``
       cycle of a frame's end, with the last beat held back and then taken
   * - misprogram
     - footprints too small, with MISS_COUNT
   * - heldword
     - the held-word case of ``tests/cases/heldword.hex``
   * - core_reset
     - ``rst_n`` alone in mid-frame and during a load at its minimum length, an access in the first cycle after
       it, the reset falling in every cycle of a write and of a read, and the reset path of scan test
   * - axi_reset
     - ``axi_rst_n`` alone in mid-frame and in every cycle of a write and of a read, and no write taking effect
       that the slave never accepted
   * - both_resets
     - both resets together at their minimum lengths, from random traffic
   * - random
     - seeded random geometries over the whole step range, on all eight angles, with zero weights and misses

A second top, ``compounder_lanes1_tb``, runs regs, workload, frames, heldword and random with ``LANES`` = 1.

Clock trees
-----------

The clock report (``make check-clocks``) reads the latest layout with a clock tree and times it in functional
mode at ss, 1.60 V, 100 C with propagated clocks. A routed layout is timed on sign-off's slow-corner extraction,
and a layout with a tree but no routing on placement estimates. The offset at the crossing is also taken at
ff on sign-off's fast-corner extraction (``CLOCK_FAST_SPEF``), with the earliest arrivals because hold across the
crossing is at risk there. A layout without that extraction has its ff line marked as not measured. The report
fails with one ``clock_report: FAIL`` line for each bound that the layout misses.

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - bound
   * - mean clock arrival of the core flops
     - ss
     - at most 3.0 ns
   * - spread of the core flops' arrivals, latest less earliest
     - ss
     - at most 0.5 ns
   * - levels of the core tree at the flops (cells between the ``clk`` pin and a flop, clock gates included)
     - 
     - at most 10, mean at most 9
   * - mean arrival of the core crossing registers less that of the AXI crossing registers
     - ss
     - within 0.1 ns
   * - the same offset of the earliest arrivals
     - ff, 1.95 V, -40 C
     - within 0.1 ns
   * - slew at the SRAM clock pins
     - ss
     - at most 0.15 ns
   * - clock network power on the workload at 80 MHz
     - tt, 1.80 V, 25 C
     - at most 10.4 mW

Both trees are traced from their pins. A load whose every output is in the clock network is a tree cell, so
clock gates count as tree cells and levels, and every other load is a sink. Beside the timing figures and the
branches of the latest and the earliest flop, stage by stage, the report prints the flops' earliest, mean and
latest arrival under each cell of the stage after the trunk, and, with ``LEAVES`` set to a file name, writes one
line for each leaf with its flops' arrivals and the cells above it. It also prints the core tree's cells and masters by level (level 1 is driven by the
``clk`` pin), the clock wire of each tree and of each core level, and the leaf fanout, which is the number of
core flops that each last cell before a flop drives, as a histogram with its minimum, mean and maximum. Clock
wire is the routed length in the DEF, or on an unrouted layout the length of the placement estimate's Steiner
trees (its wire capacitance over the clock layers' capacitance per micron).

Clock power is taken at tt on sign-off's typical-corner extraction and the workload's activity once a whole
sign-off run has written them for the routed layout. Otherwise it rests on placement estimates and on each
clock's own activity at every tree pin with every clock gate enabled, and the report labels it an upper bound.
It is split into the register pins (switching of the sinks' pin capacitance), the wire (switching of the clock
nets' wire capacitance) and the tree cells (internal and leakage power of the buffers, inverters and clock gates
and the switching of their inputs). The nets driven by the ``clk`` and ``axi_clk`` pins are left out, because
the timer counts no switching power for a net that a port drives. The split's total must lie within 0.1% of
the timer's own clock-network group, which sums the same figures, so a difference means that the traces miss a
cell that the timer counts, such as a tree on a clock of its own. On release 1.2's routed block, with
sign-off's extraction and activity, both give 11.606 mW, the figure that sign-off records as its clock power.

``make test-check-clocks`` runs the report on two test layouts and requires each listed failure.
``tests/cases/clock_offset.def`` holds trees that stand apart at the crossing, and fails at ss and at ff on a
placement estimate at ff that ``tests/cases/fast_spef.tcl`` writes in place of sign-off's extraction.
``tests/cases/clock_deep.def`` holds a chain of fourteen small buffers with one flop near the pin, an SRAM clock
pin driven over about a millimetre of wire and a third clock that the report does not trace. It fails the mean,
spread, level, level mean, SRAM clock slew and power agreement checks, and the power bound once
``CLOCK_POWER_LIMIT`` lowers it to 0.2 mW, because a layout that small draws well below 10.4 mW. Run without a
fast-corner extraction, it must also mark its ff line as not measured.

``make clock-tree-picture`` draws the core tree of the latest layout with a tree over its floorplan, each
cell and net coloured by level, with routed wires where the DEF has them and otherwise lines from each driver
to its loads. ``make final`` draws it from the ECO layout. The picture below was drawn by
``make signoff`` (``make eco-final``) from the routed block of release 1.4.

.. image:: ../runs/clock-tree.png
   :width: 600

Background value
----------------

Release 1.4 added BACKGROUND and REVISION as an engineering change on release 1.3, with the testbench's and the
model's changes as patches on a copy of the sources (*Specification*, section Engineering changes). Since
release 1.5 the RTL, the testbench, the model and the four-state bench hold the change themselves, and these are
cases of the block's own testbench. It keeps the twelve runs, so the new cases are in them.

.. list-table::
   :header-rows: 1

   * - run
     - new cases
   * - regs
     - BACKGROUND's reset value, its read-back under all 16 byte strobes, all-ones and random writes, ID with
       REVISION, and 0x01C off the unmapped list (0x024 in its place)
   * - frames
     - BACKGROUND at 0x3C, writes to it refused between three continuous frames (TABLE_REFUSED set, value kept,
       every voxel compared), then 0xC3 taken at the next start
   * - midframe
     - a write right after START refused with BUSY and TABLE_REFUSED, the frame's voxels at the old value
   * - misprogram
     - a frame at the source volume's edge with BACKGROUND at 0x00, then 0xA5, then 0x5A with an angle of WEIGHT 0
       enabled
   * - core_reset
     - a reset in mid-frame with BACKGROUND at 0x7E, a read of it in the first cycle after the reset (0), the next
       frame's voxels of weight sum 0 at 0x00, and a write in the first cycle after a second reset
   * - axi_reset
     - an AXI reset in mid-frame with BACKGROUND at 0xB4, a read in the first cycle after it (0xB4) and a write
       there refused because the frame still runs
   * - backpressure, both_resets, random
     - BACKGROUND at 0xE1 under long voxel-port stalls, a random value before each round of both resets, and
       random values and strobes in the random run

None of the workload's cases has a voxel of weight sum 0, so the frames that need them narrow every angle's source
volume in x, which leaves 416 to 832 such voxels in a tile. In release 1.4 the patched bench ran in 16 s in sign-off. It was also
run in the simulator with the kit's cell models, and a copy of the RTL in which BACKGROUND is not refused while
BUSY, one in which the normalizer gives 0, and one in which its reset is lost each failed it.

In release 1.4, the locked testbench of release 1.3, run on the patched RTL (``rtl.patch`` alone, through
sign-off's bench check), passed eight runs and failed only where the interface changed. The first failure of
each failing run, from the release-1.4 build:

.. list-table::
   :header-rows: 1

   * - run
     - first failure
   * - regs
     - 1,407.2 ns: ID read after reset returned ``0000125c``, expected ``0000025c``. In a development run, not
       kept, a read and a write of 0x01C further on ended with OKAY, expected SLVERR
   * - core_reset
     - 59,432.2 ns: ID read after a core reset returned ``0000125c``
   * - axi_reset
     - 133,357.2 ns: ID read after an AXI reset returned ``0000125c``
   * - both_resets
     - 16,957.2 ns: ID read in the first cycle after both resets returned ``0000125c``

The sign-off draw of mutants on the patched RTL put none on the new logic. Six more draws (seeds 1 to 6) put one
there, on the changed refusal decode, which ``+test=regs`` caught. Seventeen mutants of the new logic, each a
changed copy of the RTL (decode, reset value and reset, refusal while BUSY, strobes, write data, read mux,
REVISION, the voxel mux in each lane), were each caught by the patched testbench in the simulator in
development; they were not kept. Thirteen of the same kinds are kept as patches in
``tests/cases/background_mutants``. They stay a make target on the RTL that now holds the change: ``make
mutants-background`` applies each to a copy of the checkout's sources and puts it through sign-off's bench
check, and fails when one survives or a bench does not run. Whether sign-off's own draw falls on the new lines
depends on its seed and was not relied on. On the release-1.4 build all thirteen were caught through the
change's patched copy (record release-1.4), and on the merged RTL all thirteen were caught again (record
clock-tree-2). Not covered: a BACKGROUND write presented with START, the reset sweeps across a write or
read of BACKGROUND itself, and voxels of weight sum 0 in the frames of ``both_resets``.

The four-state run (``make check-xprop``) reads BACKGROUND after each reset, writes it before the frame and holds
the read data and the voxel data to known values at every handshake. It failed on a copy of the RTL without
BACKGROUND's reset (the first read's data unknown).
