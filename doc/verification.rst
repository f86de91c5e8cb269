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
     - table and geometry writes while BUSY, and START with no enabled angle
   * - misprogram
     - footprints too small, with MISS_COUNT
   * - heldword
     - the held-word case of ``tests/cases/heldword.hex``
   * - core_reset
     - ``rst_n`` alone in mid-frame and during a load at its minimum length, an access in the first cycle after
       it, the reset falling in every cycle of a write and of a read, and the reset path of scan test
   * - axi_reset
     - ``axi_rst_n`` alone in mid-frame and in every cycle of a write and of a read
   * - both_resets
     - both resets together at their minimum lengths, from random traffic
   * - random
     - seeded random geometries over the whole step range, on all eight angles, with zero weights and misses

A second top, ``compounder_lanes1_tb``, runs regs, workload, frames, heldword and random with ``LANES`` = 1.

One mutant of the sign-off draw survives: a reload of the AXI slave's held write data while a write is served.
The slave raises its ready outputs only when idle and hands each accepted write to the register table at the next
``axi_clk`` edge, so a reload can never reach an output under the valid/ready rules of the interface
specification.
