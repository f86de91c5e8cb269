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
     - AXI domain: registers every ``s_axil_`` signal, takes a transfer only where the valid registered at
       the ready's edge is high, four-phase handshake to the core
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
``core_up`` that falls with the synchronizer's output (a register ANDed with it) and rises two cycles after the
core's own reset has ended. The slave samples ``core_up`` directly, since it is launched on the related core clock, and
drops its ready outputs and answers every open transaction with SLVERR while ``core_up`` is 0. So the slave stops
accepting before the core's registers are reset. In ``test_mode`` the core's registers take the port directly, past both the
synchronizer and the delay, so that shifting a pattern through the delay flip-flops never resets the chains.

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

Each bank holds two words (slots 0 and 1), and ``fetch_ctrl`` keeps a copy of their addresses (tags) and which of
the two was filled first (the older). A lane whose voxel has weight 0 needs no word, and a word that both lanes
need counts once. For each bank, the words that the pair needs and that no slot holds are missing. A read never
replaces a slot whose word the pair needs:

- None missing: the bank does not read.
- One missing: the bank reads it into the slot whose word the pair does not need. If the pair needs neither held
  word, the read replaces the older one.
- Two missing: the pair stalls for one cycle. In the stall cycle the bank reads lane 0's word into the older slot.
  In the next cycle only lane 1's word is missing, and the rule above puts it into the other slot.

A pair is issued in the cycle of its last read, so it needs as many cycles as its worst bank. A bank with one
missing word reads it in the stall cycle of another bank too, and then reads nothing in the issue cycle. Tags
are cleared at reset and at the start of every pass. The slot contents in cycle n + 3 are those that the tags
show at the end of cycle n, since every read lands two edges after its decision and every select comes three
edges after its issue.

Replacing the older slot alone is not enough. With unit steps, no steering, OFFSET_X = -6 and SX = 24, the bank
with even x and odd y ends a row holding words 1 and 2 of its row, with word 2 read last. The next row's first
pair needs word 0 (lane 0) and word 1 (lane 1) of the same row. The read of word 0 must replace word 2, since
replacing the older word 1 would leave lane 1 without its sample.

Walk and issue
~~~~~~~~~~~~~~

Each ``coord_gen`` holds the exact source coordinate of its lane's voxel in a 28-bit walk register per axis. At
the start of a pass it loads s(T) and, in the next cycle, adds STEP_I once for lane 1. From then on every step
adds an exact constant of the pass: ``LANES`` * STEP_I within a row, STEP_J - (16 - ``LANES``) * STEP_I at the
end of a row, and STEP_K - 7 * STEP_J - (16 - ``LANES``) * STEP_I at the end of a plane. The sequencer computes
s(T) and the two end-of-row and end-of-plane steps of the next pass with one serial shift-add unit (about 300
cycles) while the current pass runs, then F and F + S - 2 in two more cycles. Three stages follow the walk
register: the base corner, fractions and the tests of the source volume and footprint; the local indices and the
row and plane offsets; and the word address in each bank, which is the issue candidate.

The walk register and the three stages hold together, behind one clock gate per lane, while the issue stage
stalls. The issue stage stalls on a fetch conflict, and on a drain token while ``out_space_ok`` is 0. A pass
starts when its footprint has loaded, its origin has been computed, and the previous pass has issued its last
pair, which costs about nine cycles between passes.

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
pair and that pair's reads have completed. The sequencer pulses ``load_start`` with the half and sizes one cycle
after the previous pass has started, and takes the footprint as loaded once ``load_busy``, after rising, is 0
again. ``load_busy`` must therefore rise within a few cycles of ``load_start`` and fall only after the last word
has been presented to the bank's write port.

The frame ends when the read-only pass has issued its last pair, the token has left the fetch pipeline, eight
further cycles have passed and ``out_idle`` is 1. Then ``frame_done`` pulses, and ``frame_busy`` falls unless
``frame_continuous`` is 1, in which case the next frame starts in the same cycle. The register table sets
FRAME_DONE and counts FRAME_COUNT on the edge after the pulse, and STATUS's BUSY holds through the pulse, so it
falls in the same cycle.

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
     - ``sequencer``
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
   * - ``sequencer``
     - ``coord_gen``
     - ``pipe_enable`` (the clock gate's enable), ``walk_load``, ``walk_offset``, ``walk_row_end``,
       ``walk_plane_end``; pass parameters ``pass_origin[3][28]`` (s(T)), ``pass_step_i[3][16]``,
       ``pass_step_row[3][21]``, ``pass_step_plane[3][21]``, ``pass_fp_low[3][15]`` (F),
       ``pass_fp_high[3][16]`` (F + S - 2), ``pass_src_high[3][11]`` (N - 2), ``pass_weight[8]``,
       ``pass_read_only``, ``pass_row_words[3]`` (SX/8), ``pass_plane_words[7]`` (SX/8 * SY/2)
   * - ``coord_gen``
     - ``fetch_ctrl``
     - per lane: ``cand_need``, ``cand_word[8][8]`` (word within the half, per bank), ``cand_byte[8][2]``
   * - ``coord_gen``
     - ``sequencer``
     - per lane: ``cand_miss``, ``cand_parity[3]``, ``cand_frac[3][10]``, ``cand_weight[8]``
   * - ``sequencer``
     - ``fetch_ctrl``
     - ``pass_start`` (clears the tags), ``pass_half``, ``cand_valid``; back: ``fetch_conflict``
   * - ``fetch_ctrl``
     - ``bank_fetch``
     - per bank: ``rd_en``, ``rd_addr[9]``, ``rd_slot``; per bank and lane: ``lane_slot``, ``lane_byte[2]``,
       decided in the issue cycle and registered by ``bank_fetch`` at edge 0
   * - ``bank_fetch``
     - source banks, port 1
     - per bank: ``mem_rd_en``, ``mem_rd_addr[9]`` from the bank address register; back: ``mem_rd_data[32]``
   * - ``bank_fetch``
     - ``corner_select``
     - per bank and lane: ``bank_sample[8]``
   * - ``sequencer``
     - ``corner_select``
     - token per lane, registered at edge 3: ``tok_valid``, ``tok_parity[3]`` of the base corner,
       ``tok_frac[3][10]``, ``tok_weight[8]``, ``tok_acc_addr[9]``, ``tok_acc_bank``, ``tok_first``,
       ``tok_drain``, ``tok_write``
   * - ``corner_select``
     - ``interp_lane``
     - per lane: ``corner[8][8]`` from the corner register, and the token without ``parity``
   * - ``interp_lane``
     - ``accumulator``
     - per lane: ``valid``, ``acc_addr[9]``, ``acc_bank``, ``first``, ``drain``, ``write``, and three cycles
       later ``update[16]``, ``weight[8]``
   * - ``accumulator``
     - A0 and A1 (``sram_512x32``)
     - per bank: ``acc_wr_en``, ``acc_wr_addr[9]``, ``acc_wr_data[32]``, ``acc_wr_mask[4]``, ``acc_rd_en``,
       ``acc_rd_addr[9]``; back: ``acc_rd_data[32]``
   * - ``accumulator``
     - ``normalizer``
     - per lane: ``valid``, ``sum[20]``, ``wsum[12]``
   * - ``normalizer``
     - ``output_packer``
     - per lane: ``valid``, ``voxel[8]``
   * - ``interp_lane``, ``accumulator``, ``normalizer``
     - ``output_packer``
     - ``lane_busy[LANES]``, ``accumulator_busy``, ``normalizer_busy[LANES]``: the OR of the instance's valid
       bits, for ``interp_lane`` its input token's valid included
   * - ``output_packer``
     - ``sequencer``
     - ``out_space_ok``, ``out_idle`` (FIFO empty and no voxel in flight)

Arrays are packed, with the first index listed outermost (``cfg_step[angle][output axis][source axis]``,
``rd_addr[bank]``, ``lane_slot[bank][lane]``). ``corner_select`` drives the lane as ``lane_valid``,
``lane_corner[8][8]``, ``lane_frac``, ``lane_weight``, ``lane_acc_addr``, ``lane_acc_bank``, ``lane_first``,
``lane_drain`` and ``lane_write``. ``sequencer``, ``coord_gen`` and ``bank_fetch`` also take ``scan_en`` as
the test enable of their clock gates.

The accumulator address of a voxel at tile-local (i, j, k) is k * 64 + j * 8 + i / 2. Corner c of a lane is the
sample at offset (c[0], c[1], c[2]) from the base corner, and ``frac`` is indexed x, y, z. With two lanes, lane
0 uses A0 and lane 1 uses A1, and ``acc_bank`` is not read.

Back end
--------

Edges count from the issue edge, as in the fetch pipeline. Every stage advances in every cycle. The lane passes
the token on after one stage, three cycles ahead of its update, so that the accumulator reads the voxel while the
lane interpolates and the read word meets the update.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - module
   * - 5
     - four x interpolations, and the token to the accumulator
     - ``interp_lane``
   * - 6
     - two y interpolations; read enable and address of the voxel's bank (no read when ``first`` = 1 and
       ``drain`` = 0)
     - ``interp_lane``, ``accumulator``
   * - 7
     - z interpolation; the macro captures the read address
     - ``interp_lane``, ``sram_512x32``
   * - 8
     - update u = v * w and its weight; read word, which is also the drained word to the normalizer
     - ``interp_lane``, ``accumulator``
   * - 9
     - write enable, address and word (sums added, or set when ``first`` = 1); numerator and quotient bits 7
       and 6
     - ``accumulator``, ``normalizer``
   * - 10
     - the macro writes; quotient bits 5 to 3
     - ``sram_512x32``, ``normalizer``
   * - 11
     - voxel
     - ``normalizer``
   * - 12
     - beat assembly, or the full beat into the FIFO
     - ``output_packer``

The macro captures a voxel's write three cycles after its read, and the next read of the voxel comes at least 512
cycles later, so the accumulator needs no bypass.

.. list-table::
   :header-rows: 1

   * - module
     - cycles from input to output
   * - ``interp_lane``
     - 4 to ``update`` and ``weight``, 1 to the token
   * - ``accumulator``
     - 3 from the token to the normalizer, 4 to the write port
   * - ``normalizer``
     - 3
   * - ``output_packer``
     - 1 to the FIFO, and 1 more to ``vox_valid`` when the FIFO is empty

Output FIFO
~~~~~~~~~~~

The FIFO's last entry is the ``vox_data`` register. The packer counts the beats that the FIFO holds and loads
``out_space_ok`` at every edge with (held beats <= 2). A drain token issued in cycle s reaches the FIFO at edge
s + 12 and counts from cycle s + 13, while ``out_space_ok`` in cycle s rests on the count of cycle s - 1. The
count therefore misses the tokens of at most 14 cycles (s - 13 to s), which with ``LANES`` voxels a cycle and up
to 8 - ``LANES`` voxels waiting in the assembly register make at most floor((8 - LANES + 14 LANES) / 8) beats:
4 with two lanes and 2 with one. The FIFO holds these and the two beats of the threshold, 6 beats with two lanes
and 4 with one. While ``vox_ready`` is 1 the FIFO never holds more than one beat, so ``out_space_ok`` stays 1.

The sequencer must use ``out_space_ok`` in the issue decision of the cycle itself. A further register on the way
lengthens the window by a cycle and needs the packer's ``LATENCY`` parameter raised by one.

``out_idle`` is a register too. It is 1 when in the cycle before the FIFO and the assembly register were empty and
no stage from the lane input on held a valid token. It does not see the fetch pipeline: after its last issue in
cycle s, the sequencer can take ``out_idle`` = 1 as the end of the output from cycle s + 6 on.
