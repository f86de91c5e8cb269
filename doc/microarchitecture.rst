Microarchitecture
=================

This document fixes the modules of the RTL and the signals between them. The function that they implement is the
one in the interface document. ``LANES`` is 2 unless stated.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - function
   * - ``compounder``
     - top
     - instances and wiring only, plus the scan port stand-ins
   * - ``reset_sync``
     - 2
     - two-stage reset synchronizer with both edges synchronized and the ``test_mode`` bypass
   * - ``sync_bit``
     - as needed
     - two-stage synchronizer for one bit
   * - ``clock_gate``
     - as needed
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_1``, test enable from ``scan_en``
   * - ``sram_512x32``
     - 10
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``: port 0 writes, port 1 reads
   * - ``axi_slave``
     - 1
     - AXI domain: registers every ``s_axil_`` signal, four-phase handshake to the core
   * - ``reg_table``
     - 1
     - core domain: control, status, geometry and the angle table
   * - ``source_port``
     - 1
     - two-entry skid buffer at the west pins
   * - ``loader``
     - 1
     - steers beats into the source banks' write ports
   * - ``sequencer``
     - 1
     - frame, tile, angle and pair walk, footprint origins, half hand-over, issue and stalls
   * - ``coord_gen``
     - ``LANES``
     - source coordinate, corners, fractions, validity and bank word addresses of one voxel a cycle
   * - ``fetch_ctrl``
     - 1
     - held-word tags and the conflict stall for the eight banks
   * - ``bank_fetch``
     - 8
     - bank address register, bank read registers (two held words) and the bank-side select
   * - ``corner_select``
     - ``LANES``
     - the 8:1 select of each corner and the corner register at the lane
   * - ``interp_lane``
     - ``LANES``
     - seven interpolations and the weight multiply
   * - ``accumulator``
     - 1
     - read-modify-write of A0 and A1
   * - ``normalizer``
     - ``LANES``
     - the rounded division, one voxel a cycle
   * - ``output_packer``
     - 1
     - packs voxels into beats, output FIFO, ``vox_`` port

Resets
------

``reset_sync`` samples its port into two flip-flops without reset on its own clock, so both edges are
synchronized. Its output is the port itself when ``test_mode`` is 1. The core domain delays its synchronized reset
by four more ``clk`` cycles before it reaches the core's registers, and gives the AXI slave a register
``core_up`` that falls two cycles after the synchronizer's output falls and rises two cycles after the core's own
reset has ended. The slave samples ``core_up`` directly, since it is a register on the related core clock, and
drops its ready outputs and answers every open transaction with SLVERR while ``core_up`` is 0. So the slave stops
accepting before the core's registers are reset.

Data registers that need no reset (datapath, FIFO storage, AXI address and data) have none. Every valid bit, state
register, counter and handshake register has one.

Fetch pipeline
--------------

The sequencer issues one pair (two voxels, lane 0 the even i) a cycle. The cycle in which a pair is issued is
called cycle 0.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - module
   * - 0
     - bank address register: read enable, 9-bit address, and the slot that the read will fill
     - ``bank_fetch``
   * - 1
     - the macro captures the address. Data leave after the falling edge
     - ``sram_512x32``
   * - 2
     - the read word is written into the slot named at edge 0 (slots 0 and 1 are the two held words)
     - ``bank_fetch``
   * - 3
     - bank-side select: for each lane, its byte of slot 0 or 1, 8 bits
     - ``bank_fetch``
   * - 4
     - corner register: corner c of a lane takes bank c XOR the parity of the lane's base corner
     - ``corner_select``

The token that travels with a pair (valid, accumulator address, pass flags, fractions and effective weight of each
lane) is delayed alongside so that it reaches the lane in the same cycle as the corner registers.

Bank addressing
~~~~~~~~~~~~~~~

Bank k holds the samples whose global parity (x, y, z) is (k[0], k[1], k[2]). For a voxel with d = b - F, the
sample that bank k gives is at local index m = (d >> 1) + (d[0] AND NOT k) on each axis, and lies in word
half * 256 + (m_z * SY/2 + m_y) * SX/8 + m_x / 4 at byte m_x mod 4.

Held-word rule
~~~~~~~~~~~~~~

Each bank holds two words (slots 0 and 1) and the sequencer keeps a copy of their addresses (tags). A lane whose
voxel has weight 0 needs no word. For each bank, the words that the pair needs and that are not held are missing.

- None missing: the bank does not read.
- One missing: the bank reads it into a slot whose word the pair does not need. If neither held word is needed,
  it replaces the older of the two.
- Two missing: the pair stalls for one cycle. The bank reads lane 0's word into the older slot, then lane 1's word
  into the other.

A pair is issued in the cycle of its last read, so it needs as many cycles as its worst bank. Tags are cleared at
reset and at the start of every pass.

Passes
------

The sequencer runs, for each tile, a pass for each enabled angle, then moves to the next tile. After the last
tile it runs a read-only pass that drains the last tile. Pass flags travel with the token:

.. list-table::
   :header-rows: 1

   * - flag
     - meaning
   * - ``first``
     - first pass of a tile: the accumulator writes (u, w) in place of adding
   * - ``drain``
     - the value read before the write is a finished voxel of the previous tile: normalize and send it
   * - ``write``
     - 0 in the read-only pass: nothing is written

The first pass of the first tile of a frame has ``drain`` = 0. The loader fills the source half that the next
pass will read while the current pass reads the other half. A pass starts only when its footprint has fully
loaded, and the loader starts the next footprint only when the pass that last read that half has issued its last
pair and that pair's reads have completed.

The sequencer issues a drain token only while ``out_space_ok`` from the packer is 1. The packer asserts it only
while its FIFO has room for every voxel that could be in flight, counting tokens issued up to the cycle in which
``out_space_ok`` falls.

With ``LANES`` = 1, the sequencer issues the two voxels of a pair on consecutive cycles, lane 0 carries both, and
its accumulator address selects A0 or A1 by the voxel's i parity.

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``reg_table``
     - ``sequencer``, ``coord_gen``
     - ``cfg_tiles_i_m1[3:0]``, ``cfg_tiles_j_m1[3:0]``, ``cfg_tiles_k_m1[4:0]``, ``cfg_angle_enable[7:0]``,
       ``cfg_origin[8][3][24]``, ``cfg_step[8][3][3][16]`` (angle, output axis i j k, source axis x y z),
       ``cfg_offset[8][3][8]``, ``cfg_size_x_m1[8][2]``, ``cfg_size_y_m1[8][4]``, ``cfg_size_z_m1[8][4]``,
       ``cfg_source_size[8][3][10]``, ``cfg_weight[8][8]``, ``frame_start`` (pulse), ``frame_continuous``
   * - ``sequencer``
     - ``reg_table``
     - ``frame_busy``, ``frame_done`` (pulse), ``miss_count_inc[LANES]``
   * - ``source_port``
     - ``loader``
     - ``beat_valid``, ``beat_ready``, ``beat_data[64]``
   * - ``sequencer``
     - ``loader``
     - ``load_start`` (pulse), ``load_half``, ``load_size_x_m1``, ``load_size_y_m1``, ``load_size_z_m1``; back:
       ``load_busy``
   * - ``loader``
     - source banks, port 0
     - ``bank_wr_en[8]``, ``bank_wr_addr[9]``, ``bank_wr_data_even[32]``, ``bank_wr_data_odd[32]``
   * - ``fetch_ctrl``
     - ``bank_fetch``
     - per bank: ``rd_en``, ``rd_addr[9]``, ``rd_slot``; per bank and lane: ``lane_slot``, ``lane_byte[2]``
   * - ``bank_fetch``
     - ``corner_select``
     - per bank and lane: ``bank_sample[8]``
   * - ``sequencer``
     - ``corner_select``, ``interp_lane``
     - token per lane: ``valid``, ``parity[3]`` of the base corner, ``frac[3][10]``, ``weight[8]``,
       ``acc_addr[9]``, ``acc_bank``, ``first``, ``drain``, ``write``
   * - ``interp_lane``
     - ``accumulator``
     - per lane: ``valid``, ``update[16]``, ``weight[8]``, ``acc_addr[9]``, ``acc_bank``, ``first``, ``drain``,
       ``write``
   * - ``accumulator``
     - ``normalizer``
     - per lane: ``valid``, ``sum[20]``, ``wsum[12]``
   * - ``normalizer``
     - ``output_packer``
     - per lane: ``valid``, ``voxel[8]``
   * - ``output_packer``
     - ``sequencer``
     - ``out_space_ok``, ``out_idle`` (FIFO empty and no voxel in flight)

The accumulator address of a voxel at tile-local (i, j, k) is k * 64 + j * 8 + i / 2.
