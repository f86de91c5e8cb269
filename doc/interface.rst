Interface
=========

The compounder resamples up to eight steered sub-volumes of 8-bit samples into one output voxel grid by trilinear
interpolation, and accumulates them with a weight per angle. Source samples arrive on the source port, finished
voxels leave on the voxel port, and software programs the block over AXI4-Lite. This document gives everything
that is seen at the ports and registers, in enough detail to verify the block from it.

Ports
-----

All ports are synchronous to the clock named in the table. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 80 MHz
   * - ``rst_n``
     - 1
     - in
     - any
     - core domain reset, active low
   * - ``axi_clk``
     - 1
     - in
     - 
     - AXI4-Lite clock, 40 MHz, divided from ``clk`` outside the block
   * - ``axi_rst_n``
     - 1
     - in
     - any
     - AXI domain reset, active low
   * - ``src_valid``
     - 1
     - in
     - ``clk``
     - source beat valid
   * - ``src_ready``
     - 1
     - out
     - ``clk``
     - source beat accepted when both are high on a rising edge
   * - ``src_data``
     - 64
     - in
     - ``clk``
     - eight source samples, sample n in bits [8n+7:8n]
   * - ``vox_valid``
     - 1
     - out
     - ``clk``
     - voxel beat valid
   * - ``vox_ready``
     - 1
     - in
     - ``clk``
     - voxel beat taken when both are high on a rising edge
   * - ``vox_data``
     - 64
     - out
     - ``clk``
     - eight voxels, voxel n in bits [8n+7:8n]
   * - ``s_axil_aw*``
     - 
     - 
     - ``axi_clk``
     - ``awvalid``, ``awready``, ``awaddr[11:0]``
   * - ``s_axil_w*``
     - 
     - 
     - ``axi_clk``
     - ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axil_b*``
     - 
     - 
     - ``axi_clk``
     - ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axil_ar*``
     - 
     - 
     - ``axi_clk``
     - ``arvalid``, ``arready``, ``araddr[11:0]``
   * - ``s_axil_r*``
     - 
     - 
     - ``axi_clk``
     - ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - 1
     - in
     - 
     - 1 during scan test, 0 in functional operation
   * - ``scan_in``
     - 9
     - in
     - 
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``axi_clk``
   * - ``scan_out``
     - 9
     - out
     - 
     - scan chain outputs, 0 until the chains are stitched in layout

Both valid/ready ports follow the usual rules: a valid beat is held with its data until it is taken, and ready may
depend on nothing that the other side drives in the same cycle. ``src_ready`` and ``vox_valid`` come straight from
registers. The block may take the first beats of the next frame before its START, so the frame-memory
controller offers a frame's beats only once the frame's table is written.

Clocks
------

``axi_clk`` is divided by two from the core clock outside the block. Its rising edges coincide with every other
rising edge of ``clk`` at the block's pins, and the two pins may differ by at most 100 ps in arrival
(integration must hold this at chip level). There are no synchronizers between the two domains, and every path
between them is a register-to-register path timed in one core period.

Resets
------

Each reset may be asserted and released at any time. Inside the block both edges of each reset are synchronized
to its own clock, so both clocks must run while either reset is low. In scan test (``test_mode`` = 1) each domain
takes its reset from its port directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the sequencer, loader, pipelines, output FIFO, control and status registers and the angle table.
       ``src_ready`` and ``vox_valid`` are low from no later than the eighth ``clk`` edge after ``rst_n`` falls
       until the block is ready again, at most 8 ``clk`` cycles after it rises. The SRAM contents are not cleared and
       are never read before they are written.
   * - ``axi_rst_n``
     - 16 ``axi_clk`` cycles
     - the AXI4-Lite slave's handshake state. A transaction in flight is lost without a response. The angle
       table and control registers keep their values. ``awready``, ``wready``, ``arready``, ``bvalid`` and
       ``rvalid`` are low from no later than the third ``axi_clk`` edge after ``axi_rst_n`` falls until at most
       4 ``axi_clk`` cycles after it rises.

A core reset alone, seen from the AXI side:

- The slave learns of it within two ``axi_clk`` cycles of the reset's start, and from then on it accepts no
  address until the core domain has come out of reset. The core domain's own reset starts only after that,
  so no transfer is accepted while the registers behind the slave are in reset.
- Each transaction that was accepted and not yet answered ends with SLVERR. A write so ended may or may
  not have taken effect, but the reset then clears the register that it wrote.
- Source stream: a core reset also restarts the frame-memory controller's source stream and cancels its
  pending beat. The block drops ``src_ready`` for the whole reset, and after it expects the first beat of the
  first footprint of the next frame that software starts. Integration must reset the controller's stream
  with ``rst_n`` or tell it of the reset, since the source port carries no start marker.
- Voxel stream: beats not yet taken are lost, and the render block must restart its frame.

An AXI reset alone never reaches the angle table, the control registers or a running frame.

After either reset, a request presented as it ends is accepted within 8 ``axi_clk`` cycles.

Operation
---------

A frame is a grid of output tiles, each 16 x 8 x 8 voxels along the output axes i, j and k. Software writes the
geometry, the angle table and the enable mask, then writes START. For every tile, in order of i fastest, then j,
then k, the block runs one pass for each enabled angle, in ascending angle order. A pass visits the tile's 1,024
voxels and adds each voxel's weighted sample to the voxel's running sums. The finished tile is normalized and
sent on the voxel port while the next tile's first pass runs, and the last tile of the frame is sent by a final
pass that only reads. A frame therefore gives exactly one voxel beat for every eight voxels of the grid.

Coordinates
~~~~~~~~~~~

All coordinates are two's-complement fixed point with 14 fractional bits. For an output voxel at global index
(i, j, k) and angle a, the source coordinate on each source axis x, y and z is computed exactly as

   s = ORIGIN + i * STEP_I + j * STEP_J + k * STEP_K

with no rounding, in at least 28 bits, so that it never wraps. ORIGIN is a 24-bit signed register and the steps
are 16-bit signed registers (range -2 to just under 2 samples). From s:

- the base corner is b = floor(s), that is, s arithmetically shifted right by 14;
- the fraction is f = bits [13:4] of s, 10 bits, so the four bits below it are dropped.

The eight corners of the voxel are the samples at b + e for e in {0, 1} on each axis.

The tile origin coordinate s(T) is s at the tile's first voxel, i = 16 * tile_i, j = 8 * tile_j,
k = 8 * tile_k.

Footprint
~~~~~~~~~

The footprint of the pass (tile T, angle a) is a box of source samples. Its origin on each axis is

   F = (floor(s(T)) + OFFSET) rounded down to an even number

where OFFSET is the angle's signed offset register on that axis, in whole samples. Its size on each axis
is SX, SY and SZ from the angle's FOOTPRINT_SIZE register: SX is 8, 16, 24 or 32, SY and SZ are even, 2 to 32,
and SX x SY x SZ is at most 8,192. The frame-memory controller computes the same F from the same registers.

The controller sends the footprints of the passes in the order in which the passes run. A footprint has
SX/8 x SY x SZ beats, x fastest, then y, then z. Sample n of the beat at position (b, y, z) within the footprint
is the source sample at x = F_x + 8b + n, y = F_y + y, z = F_z + z. Samples outside the source volume are sent as
0. The read-only last pass of a frame has no footprint.

Weights and validity
~~~~~~~~~~~~~~~~~~~~

With d = b - F on each axis, a voxel's pass is

- in the source volume when 0 <= b <= N - 2 on every axis, where N is the angle's source size on that axis;
- in the footprint when 0 <= d <= S - 2 on every axis, where S is the footprint size on that axis.

Its effective weight w is the angle's WEIGHT when it is both, and 0 otherwise. A pass that is in the source
volume but not in the footprint means that the table is programmed wrongly, and increments MISS_COUNT.

Interpolation
~~~~~~~~~~~~~

With c(ex, ey, ez) the sample at corner b + (ex, ey, ez), and

   lerp(p, q, f) = (p * 1024 + (q - p) * f + 512) >> 10

in exact integer arithmetic (always 0 to 255):

- four x interpolations: X(ey, ez) = lerp(c(0, ey, ez), c(1, ey, ez), f_x)
- two y interpolations: Y(ez) = lerp(X(0, ez), X(1, ez), f_y)
- one z interpolation: v = lerp(Y(0), Y(1), f_z)
- the update is u = v * w, 16 bits.

Accumulation and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each voxel holds a 20-bit sum and a 12-bit weight sum. The first pass of a tile sets them to (u, w). Each later
pass of the tile adds (u, w). Neither can overflow, since eight angles give at most 8 x 255 x 255 and
8 x 255.

The output voxel is

   q = (2 * sum + wsum) / (2 * wsum), rounded down, when wsum > 0, and q = BACKGROUND when wsum = 0

which is sum / wsum rounded to nearest, halves up. It is never above 255. A voxel has wsum = 0 when no enabled
angle covers it, or when every angle that covers it has WEIGHT 0. Release 1.3 and earlier give q = 0 for such a
voxel, which a BACKGROUND of 0 reproduces exactly.

Output order
~~~~~~~~~~~~

Voxel beats leave tile by tile, in tile order. Within a tile, beat m holds the eight voxels i = 8 * (m mod 2)
to 8 * (m mod 2) + 7 of row j = (m / 2) mod 8 in plane k = m / 16, voxel i = 8 * (m mod 2) + n in bits
[8n+7:8n]. A tile has 128 beats, and a frame 128 per tile.

Throughput
~~~~~~~~~~

With two lanes the block retires one voxel update per lane per cycle when the source banks hold every corner that
a pair of voxels needs. Bank conflicts, footprint loads and back-pressure on the voxel port add cycles. The test
workload (2 x 2 x 2 tiles, five angles: none, 20 degrees of azimuth either way and 20 degrees of elevation either
way, full-rate source) must sustain at least 1.3 updates per cycle from START to the frame's last beat.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and ignore writes. Byte strobes are honoured
on every writable register. An access to an address that is not in the map ends with SLVERR, and a read of it
returns 0. Address bits [1:0] are ignored. A write to FRAME_COUNT, MISS_COUNT or ID ends with OKAY and changes
nothing. The slave serves one write and one read at a time. It accepts a presented request within 4 ``axi_clk``
cycles of its presentation or of the taking of the previous response, whichever is later, and answers it within
12 ``axi_clk`` cycles of its handshake.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - RW
     - [0] START, reads 0: writing 1 starts a frame. [1] CONTINUOUS: while 1, a new frame starts as each frame ends.
   * - 0x004
     - STATUS
     - RO, W1C
     - [0] BUSY, a frame is running. [1] TABLE_REFUSED, a table or geometry write was refused. [2] START_REFUSED, a
       start was refused. [3] FRAME_DONE, a frame has ended. Bits 1 to 3 are cleared by writing 1.
   * - 0x008
     - GEOMETRY
     - RW, T
     - [3:0] TILES_I - 1, [11:8] TILES_J - 1, [20:16] TILES_K - 1. Up to 16 x 16 x 32 tiles.
   * - 0x00C
     - ANGLE_ENABLE
     - RW, T
     - [7:0] one bit per angle
   * - 0x010
     - FRAME_COUNT
     - RO
     - [15:0] frames ended since reset, wrapping
   * - 0x014
     - MISS_COUNT
     - RO
     - [19:0] passes of voxels that were in the source volume but not in the footprint, since the last START
       and over every frame that CONTINUOUS starts after it, holding at the maximum
   * - 0x018
     - ID
     - RO
     - [7:0] 0x5C, [11:8] LANES, [15:12] REVISION
   * - 0x01C
     - BACKGROUND
     - RW, T
     - [7:0] VALUE, the output voxel of every voxel whose weight sum is 0
   * - 0x100 + 0x40 a + 0x00, 0x04, 0x08
     - ORIGIN_X, _Y, _Z
     - RW, T
     - [23:0] signed source coordinate of voxel (0, 0, 0). Reads return the value sign-extended to 32 bits.
   * - 0x100 + 0x40 a + 0x0C, 0x10, 0x14
     - STEP_I_X, _Y, _Z
     - RW, T
     - [15:0] signed change of source x, y, z per step of output i, sign-extended on read
   * - 0x100 + 0x40 a + 0x18, 0x1C, 0x20
     - STEP_J_X, _Y, _Z
     - RW, T
     - as STEP_I, per step of j
   * - 0x100 + 0x40 a + 0x24, 0x28, 0x2C
     - STEP_K_X, _Y, _Z
     - RW, T
     - as STEP_I, per step of k
   * - 0x100 + 0x40 a + 0x30
     - OFFSET
     - RW, T
     - [7:0] OFFSET_X, [15:8] OFFSET_Y, [23:16] OFFSET_Z, each signed whole samples
   * - 0x100 + 0x40 a + 0x34
     - FOOTPRINT_SIZE
     - RW, T
     - [1:0] SX / 8 - 1, [11:8] SY / 2 - 1, [19:16] SZ / 2 - 1
   * - 0x100 + 0x40 a + 0x38
     - SOURCE_SIZE
     - RW, T
     - [9:0] N_X, [19:10] N_Y, [29:20] N_Z, samples on each source axis
   * - 0x100 + 0x40 a + 0x3C
     - WEIGHT
     - RW, T
     - [7:0] the angle's weight

All registers reset to 0, so an angle must be programmed before it is enabled.

BACKGROUND and the REVISION field stand from release 1.4. REVISION reads 1 there, and 0 in release 1.3 and
earlier, where 0x01C is not in the map and an access to it ends with SLVERR. Software that finds REVISION at 0
must not write BACKGROUND.

Access rules
~~~~~~~~~~~~

- T marks the angle table, the frame geometry and BACKGROUND. A write to a T register while BUSY is 1 is refused:
  it ends with SLVERR, changes nothing and sets TABLE_REFUSED. A frame therefore never mixes two background
  values.
- A write to FOOTPRINT_SIZE whose size, with its strobed bytes merged into the register, exceeds 8,192 samples
  is refused with SLVERR and sets TABLE_REFUSED.
- Writing START while BUSY is 1 changes nothing and ends with OKAY. Writing START while ANGLE_ENABLE is 0 is
  refused with SLVERR and sets START_REFUSED, since such a frame would send no voxels. A write to CTRL that
  is refused changes neither bit nor MISS_COUNT.
- START clears MISS_COUNT. BUSY rises with START and falls after the frame's last beat has been taken.
  BUSY falls, FRAME_DONE is set and FRAME_COUNT counts in one ``clk`` cycle, at most 4 ``clk`` cycles after
  that beat is taken. With CONTINUOUS at 1, BUSY stays high between frames. Clearing CONTINUOUS lets the
  running frame finish. Beats of the next frame that the frame-memory controller has already offered stay
  with the block, so the next START must use the same table unless a core reset restarts the stream first.

Requests on one address or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a read and a write of one register presented together
     - the write is carried out first when both are presented on the same ``axi_clk`` edge, so the read returns
       the new value. Otherwise they are served in the order in which they were accepted. The slave takes a
       write's address and data on one edge, at which the write is accepted.
   * - a table write and a frame start
     - served in the order accepted. The start that is accepted first makes the later write SLVERR.
   * - the loader and a pass on one source bank
     - never on one half. The loader writes the half that no running pass reads, and a pass starts only when its
       footprint has fully loaded. The order between the two halves is free.
   * - the accumulator's read and write of one voxel
     - never in one cycle. The write of a voxel trails its read by a fixed few cycles, and the next read of the
       same voxel comes at least 512 cycles after its read.
   * - a voxel beat not taken and new beats
     - the block holds new voxels in its output FIFO and stops issuing passes that would overflow it.
