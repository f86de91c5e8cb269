Specification
=============

The compounder resamples up to eight steered sub-volumes of the scanner's 3-D acquisition into one output voxel
grid. Every output voxel takes a trilinear interpolation from each enabled angle, weighted per angle, and the
weighted sum is divided by the sum of the weights. The block is one flat sky130hd layout with about 35,000 standard
cells and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, clocked at 80 MHz. Its ports, registers and
arithmetic are specified in *Interface*, and its modules and the signals between them in *Microarchitecture*.

Data flow
---------

A frame is walked tile by tile. A tile is 16 x 8 x 8 output voxels along i, j and k. For each tile the block runs
one pass for each enabled angle, in ascending angle order, and each pass visits the tile's 1,024 voxels as 512
pairs. Lane 0 takes the even-i voxel of a pair and lane 1 the odd one.

Source samples arrive on the west port, eight to a beat, in the order of the passes. The loader writes the
footprint of the next pass into one half of the source banks while the current pass reads the other half, and a
pass starts only when its footprint has fully loaded. For every voxel a coordinate generator gives the base corner
and three 10-bit fractions. The fetch reads the eight corner samples from the eight source banks, the lane
interpolates and multiplies by the angle's weight, and the accumulator adds the update to the voxel's running sums
in A0 or A1. The first pass of a tile writes the update in place of adding it.

The sums that the first pass of a tile reads before overwriting them belong to the finished previous tile. They
go through the normalizer and the output packer to the voxel port on the east edge. The first tile of a frame has
no previous tile, so its first pass drains nothing and discards what it reads. After the last tile a read-only
pass drains it. A frame therefore gives exactly one voxel beat for every eight voxels, and back-to-back frames
never drain a tile twice.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - unit
     - function
     - placed
   * - ``source_port``
     - two-entry skid buffer, so ``src_ready`` comes straight from a register
     - at the west pins
   * - ``loader``
     - steers each beat's even-x samples to the x-even bank and its odd-x samples to the x-odd bank of the beat
       row's (y, z) parity, one word each
     - west end of the band
   * - ``sequencer``
     - frame, tile, angle and pair walk, footprint origins, hand-over of source halves, issue and stalls
     - band
   * - ``reg_table``
     - control and status registers, frame geometry and the eight-angle table, in the core domain
     - band, beside the coordinate generators
   * - ``coord_gen``
     - one per lane: source coordinate, base corner, fractions, validity and bank word addresses
     - band
   * - ``fetch_ctrl``
     - held-word tags and the conflict stall for all eight banks
     - band, beside the sequencer
   * - ``bank_fetch``
     - bank address and read registers, bank-side select
     - beside each source bank
   * - ``corner_select``, ``interp_lane``
     - corner registers, seven interpolations and the weight multiply, per lane
     - centroid of the banks' read pins
   * - ``accumulator``
     - read-modify-write of A0 (even i) and A1 (odd i)
     - east end of the band
   * - ``normalizer``, ``output_packer``
     - rounded division, packing into beats, output FIFO
     - at the east pins
   * - ``axi_slave``
     - AXI4-Lite slave in the AXI domain
     - pocket at the north pins

Coordinates
~~~~~~~~~~~

The coordinate generator computes the source coordinate of each tile's first voxel exactly, as ORIGIN + i STEP_I
+ j STEP_J + k STEP_K in 28 bits with 14 fractional bits, and steps only within the tile from there. The footprint
origin F therefore comes out bit for bit equal to the frame-memory controller's. A stepped tile origin with an
error below one LSB would still move F by two samples whenever the exact s(T) + OFFSET lies within that error of
an even integer, and the block's own footprint check could not see the shift.

Control
~~~~~~~

The access rules are those of *Interface*, section Access rules. Two of them keep the source stream in step. A
write to the angle table or geometry while a frame runs is refused, because the frame-memory controller derives
the footprint sequence from the same registers and a changed footprint size shifts every later beat. A START with
no enabled angle is refused, because such a frame has no pass to fill the tile that its read-only pass would
drain.

Throughput and size parameter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass issues at least 512 pairs, one a cycle, and a pair stalls when a bank needs two words that it does not
hold. The largest footprint of the test workload is 24 x 14 x 12 samples, that is 504 beats, so a full-rate source
loads the next footprint while the current pass runs. The required 1.3 updates per cycle give
1.3 x 80 MHz = 104 M updates per second. A 64 x 64 x 128 volume from five angles takes 5 x 524,288 = 2.62 M
updates, so the block compounds about 40 volumes a second. The pair-walk model gives about 1.76 updates per cycle
on the workload with two lanes.

``LANES`` is 2. One lane retires at most one update a cycle, which is below the requirement, so ``LANES`` = 1 is
kept as a function-only configuration. In it lane 0 takes both voxels of a pair on consecutive cycles and its
accumulator address selects A0 or A1 by the voxel's i parity. The normalizer and packer then take one voxel a
cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - use
     - word
     - organization
   * - S0 to S7
     - source bank k holds the samples of global parity (x, y, z) = (k[0], k[1], k[2])
     - four 8-bit samples
     - two halves of 256 words, 1,024 samples a half
   * - A0, A1
     - accumulation banks, A0 the even-i and A1 the odd-i voxels of a tile
     - {wsum[11:0], sum[19:0]}
     - 512 words, address k * 64 + j * 8 + i / 2

Every macro stands behind the ``sram_512x32`` wrapper, in which port 0 writes and port 1 reads. In ``test_mode``
the wrapper deselects both ports, so scan patterns never read or write the arrays. The macro has only a typical
Liberty view (tt, 1.8 V, 25 C). Sign-off derates it by 10%, and every figure below that rests on it is marked as
an estimate. Read data leave 0.38 to 0.53 ns after the falling clock edge.

The macro's view characterizes its input pins only up to a slew of 0.04 ns and limits its address and mask pins
to that figure, which no cell meets: a ``buf_16`` or ``buf_12`` next to a pin drives the pin's 6.9 fF over the
15 to 20 um of wire that pin access needs at 0.06 to 0.08 ns at ss, 1.60 V, 100 C, for any input slew up to the
design's 0.75 ns. This is a deviation from the requirement that the technology set-up only tightens the kit.
The set-up's run-time copy of the view, which the flow and sign-off read, holds every input of the macro to
0.15 ns instead, the clock pins included (these were held to the design's 0.75 ns). The figure is about twice
the ideal one, so that repair meets it with the buffer sizes and distances that placement leaves and on
estimates that read extraction up to 15% low. The constraints can't hold the pins, because
``set_max_transition`` takes no pins. At 0.15 ns the macro's setup, hold and clock-to-output figures are
extrapolated 3.75 times past the tables' last point (the tables are flat in slew, so the figures stay the same).
Like every other figure of the macro, they are estimates because the view is typical-only.

.. list-table::
   :header-rows: 1

   * - macro input pins
     - kit's view
     - set-up's copy
     - past the tables' last point (0.04 ns)
   * - ``addr0``, ``addr1``, ``wmask0``
     - 0.04 ns
     - 0.15 ns (deviation: relaxed)
     - 3.75 times
   * - ``din0``, ``csb0``, ``web0``, ``csb1``
     - none (design's 0.75 ns)
     - 0.15 ns (tightened)
     - 3.75 times
   * - ``clk0``, ``clk1``
     - none (design's 0.75 ns)
     - 0.15 ns (tightened)
     - 3.75 times

Each clock pin of a macro is driven by a ``clkbuf_8`` of its own, which the flow places beside the pin before
the clock tree is built and which the tree takes for a sink. The wire from the buffer to the pin is 15 to 40 um
long, and the pin's slew stays below 0.10 ns at ss for the 0.19 to 0.34 ns that the tree brings to the buffer.
The tree's own leaf buffers had stood up to 170 um from the pins and left them at up to 0.21 ns. Because the
macros' clock pins were already among the latest sinks of the core tree, the extra stage makes that tree about
0.2 ns later at ss.

Source bank layout
~~~~~~~~~~~~~~~~~~

Samples are stored relative to the footprint origin F, which is even on all three axes, so a sample's global parity
names its bank. On each axis the local index in a bank is m = floor((n - F) / 2). One word holds four consecutive
m_x at the same m_y and m_z, so a beat of eight x samples fills one word in each of two banks. Words are kept in
load order, with a row pitch of SX / 8 words and a plane pitch of SY / 2 rows::

   word = half * 256 + (m_z * SY/2 + m_y) * SX/8 + m_x / 4

A footprint takes SX SY SZ / 32 words of each bank. The limit of 256 words a half gives the footprint limit of
8,192 samples, and any shape within it fits. A tile steered 20 degrees in azimuth and in elevation at once needs
24 x 14 x 18 samples, which is 189 words a bank.

Fetch pipeline
--------------

A fetch takes four cycles from the bank address register (edge 0) to the corner samples registered at the lane
(edge 4). The macro captures the address at edge 1 and its read data are registered beside its read pins at
edge 2. At edge 3 each bank selects, for each lane, the one sample that the lane needs, and at edge 4 corner c of
a lane takes bank c XOR the parity of the lane's base corner. Because a cell's eight corners lie in eight
different banks, every bank gives each lane one sample, so 128 bits (eight banks, two lanes, eight bits) cross
the band instead of 256.

Each bank holds the two words that it read last. A word that the pair needs and that the bank does not hold is
read into the slot whose word the pair does not need, and into the older slot only when neither held word is
needed. The tags follow the same rule. When a bank misses both words of a pair, the pair stalls one cycle. Tags
are cleared at reset and at the start of every pass. The registers, slots and tags are given in
*Microarchitecture*, section Fetch pipeline.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - port
     - period in ``func``
     - period in ``shift``
     - uncertainty, hold and setup
   * - ``core_clk``
     - ``clk``
     - 12.5 ns
     - 40 ns
     - 0.05 ns, 0.375 ns
   * - ``axi_clk``
     - ``axi_clk``
     - 25 ns
     - 40 ns
     - 0.05 ns, 0.375 ns
   * - between the two
     -
     - 12.5 ns
     -
     - 0.15 ns, 0.475 ns

``axi_clk`` is divided from ``clk`` outside the block, and its rising edges coincide with every other rising edge
of ``clk``. The SDC creates both clocks at their ports with edges at 0, and the sign-off configuration declares
them related. There is no synchronizer between the domains. Every path between them is register to register and
timed in one core period. The two pins may differ by at most 100 ps in arrival, and the constraints add this to
the uncertainty between the clocks (0.05 + 0.1 and 0.375 + 0.1 ns).

Clock trees
~~~~~~~~~~~

The core tree is placed level by level by the clock stage's own script, from where the registers, clock gates and
macro clock pins stand. Each level groups the inputs of the level below by bisection across the longer side of
their bounding box, into groups of at most a set count within a set span (half perimeter), and places one driver
at the centre of each group's box. Then, from the root down, every driver moves to the point of its loads' box
nearest its own driver, so that no wire runs from a driver across its group and back. Legalization moves each
driver to the nearest free site.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - drives
   * - root
     - ``clkinv_16``
     - the two top inverters
   * - top
     - ``clkinv_16``, as many as the level's loads need (two)
     - up to 8 loads each, among the quad inverters and the 11 clock gates of 200 registers or more
   * - quad
     - ``clkinv_16``
     - up to 4 branch inverters
   * - branch
     - ``clkinv_8``
     - up to 4 mid buffers within 1,200 um, and the 16 bank clock gates
   * - mid
     - ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``, the smallest with a slew at ss within 0.30 ns
     - up to 6 leaves or SRAM clock buffers within 500 um
   * - leaf
     - ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``, the smallest with a slew at ss within 0.20 ns
     - up to 24 registers within 250 um and 0.12 pF

The ``clk`` pin stands in the 60 um channel between S1 and S2. The root inverter stands 15 um above the pin and
drives the wire up the channel to the two top inverters, one over the west half of the loads of the top level and
one over the east half. An even number of inverters stands above every buffer and every clock gate (four on the
ungated paths, two above the large gates), so each register and each gate sees the clock uninverted. Every core register is six cells from the pin.

A clock gate of 200 registers or more (the eight angle gates of the register table, the sequencer's and the two
coordinate generators' gates, 3,337 registers) drives one ``clkbuf_16`` beside it, which drives mid buffers of up
to six leaves, each of up to 24 registers within 300 um and 0.12 pF. These registers are spread over up to 470 by
1,000 um and mixed with each other's, so their leaves are wider than the others. The gate stands at the centre of
its buffer's loads and is driven by a top inverter, so that the gate and its buffer take the places of a quad
and a branch inverter. The branch
inverters are ``clkinv_8``, whose input is half that of ``clkinv_16``, so that a quad inverter's loads keep
its slew under the SDC's 0.75 ns. A branch over the latest registers may step up to ``clkinv_16`` (section
Balance of the core tree). A bank gate (32
registers along a bank's read edge) stands among the mid buffers and drives its two leaves. Every gate is swapped
from ``sdlclkp_1`` to ``sdlclkp_4``, which drives a buffer's input in about 0.5 ns at ss. Its clock arrives
about 1 ns before the registers that launch its enable, which leaves the enable logic over 8 ns at ss.

A leaf's 24 registers load it with about 0.045 pF of clock pins, and its wire on the estimates is bounded so
that the whole stays within 0.12 pF. The estimate reads a leaf's wire low, because leaf nets run partly on met1
and met2, and leaves of 24 registers within 400 to 600 um reached 271 ps at typical on extraction in the first
release run. The clock stage sets every leaf and mid buffer to ``clkbuf_4`` and steps each up to ``clkbuf_8`` and
``clkbuf_16`` while its slew at ss on the estimates passes its level's bound (0.20 ns for leaves, 0.30 ns for
mid buffers), so that no cell is larger than its load asks. The SRAM clock buffers stand among the leaves.

Clock nets have a non-default rule of the layers' own width (0.30 um) and one free track of spacing on each side
(met3 1.06 um, met4 1.54 um). The spacing takes about a third of the capacitance off a wire with two neighbours,
which is power that every cycle spends. The nets above the leaves are kept to met3 and met4, whose resistance
(0.23 ohm/um) is a fifth of met1's, so a 1 mm branch with 0.2 pF adds under 0.05 ns. Wider wires would add
capacitance for resistance that these layers do not need. The leaf nets keep the rule on every layer but are not
kept off met1 and met2, because detailed routing could not finish with them kept. The technology set-up takes
the capacitance of a wire with a neighbour at the rule's spacing on each side from the kit's max and min
extraction rules, averaged over the two layers (0.150 and 0.116 fF/um, against 0.209 fF/um for signal wires at the
pitch), and the clock stage's estimates use it for every clock net.

The AXI tree has seven ``clkbuf_8`` leaves of up to 24 registers under a ``clkbuf_16`` root at their centre. It is
small and early, so a chain of ``clkbuf_2`` delay buffers at its root brings the mean clock arrival of its crossing
registers to that of the core crossing registers. The tree step sets the chain's length on placement estimates.
The ECO stage measures the two means at ss on extracted wires in every round, removes or adds buffers while they
stand more than 0.05 ns apart, and then gives the first buffer the size that brings the trees closest at ss and ff
together, since the chain of small buffers and the core tree scale apart between the corners. The clock report holds them within 0.1 ns,
the pins' own limit. About 14 delay buffers balance the trees, which puts the AXI registers about 16 cells from
their pin and costs under 0.05 mW.

Each stage costs 0.3 to 0.7 ns at ss, of which 0.1 ns (inverters) or 0.26 ns (buffers) is the cell's own and the
rest follows its load, about 0.7 ns per pF for ``clkinv_16`` and 1.0 ns per pF for ``clkbuf_16``. Six stages and
the port's driver then give a mean insertion delay at ss of about 2.9 ns. The clock power on the workload follows
from the tree's switched capacitance at 1.8 V and 80 MHz: about 2 mW in register clock pins (6,968 x 1.7 fF, less
the gated share), under 4 mW in about 175 mm of wire at the rule's capacitance, and about 4 mW in the tree cells,
near 10 mW in all. Figures of the built tree are given in the release record and in record clock-tree-1.

Balance of the core tree
~~~~~~~~~~~~~~~~~~~~~~~~

The tree of releases 1.3 and 1.4 gives every core register six cells but not the same delay. On release 1.4's
ss extraction its registers' arrivals spread from 2.324 to 3.527 ns (1.203 ns, bound 0.5 ns), around a mean of
2.960 ns. The registers under one leaf stand within 0.039 ns of each other (0.008 ns on average), so the whole
spread lies between subtrees.

.. list-table::
   :header-rows: 1

   * - stage
     - latest register, ``u_accumulator.acc_wr_data[9]`` (3.527 ns)
     - earliest register, ``u_sequencer.token_parity[17]`` (2.324 ns)
   * - port driver and root
     - 0.564 ns: 510 um of wire from the pin up the channel, then the root inverter
     - the same
   * - top
     - 0.381 ns, 15 loads
     - the same
   * - quad or large gate
     - ``core_clock_quad_3`` 918 um east of the top: 0.870 ns with its wire
     - ``core_clock_quad_1`` beside the top: 0.502 ns
   * - branch
     - ``core_clock_branch_31`` in the channel between A0 and A1, 745 um on: 0.588 ns
     - ``core_clock_branch_19``, 499 um on, four near loads: 0.280 ns
   * - mid
     - ``core_clock_mid_113``, a ``clkbuf_4`` north of A0: 0.681 ns
     - ``core_clock_mid_75``, a ``clkbuf_4`` with one leaf: 0.289 ns
   * - leaf
     - ``clkbuf_8``, 12 registers: 0.443 ns
     - ``clkbuf_16``, 24 registers: 0.308 ns

The latest register is late for three causes. The grouping sees only its sinks: the branch stands in the channel
between the accumulation banks and drives a mid buffer north of A0, so that wire runs round the macro. That mid
buffer was sized on the estimates, which do not see the detour, and a ``clkbuf_4`` drives 68 fF of extracted
load in 0.68 ns. The quad stands 918 um from the top at the end of a long net with five far loads. The earliest
register is early because its quad, branch and mid drive short wires and light loads, and nothing in the tree
adds delay where the wire is short. By subtree, ``core_clock_quad_1`` (1,222 registers near the centre) has a
mean of 2.548 ns and ``core_clock_quad_3`` (969 registers east of the band's centre) 3.226 ns. The 52 leaves
later than 3.2 ns all hang from ``clkbuf_4`` or ``clkbuf_8`` mid buffers, and the 99 leaves earlier than 2.8
ns mostly from ``core_clock_quad_1``. The source port's capture register of the worst setup path
(``u_source_port.main_data[25]``) takes the clock at 2.779 ns, 0.18 ns before the mean at which its input
delay counts, which costs that path the same setup.

The tree of release 1.5 keeps the levels and cells above and changes five things.

- Groups of leaves and of mid buffers keep off the macros: a group whose box overlaps a macro with its 10 um
  halo is cut along that macro's edge before it is cut by count. The registers north of A0, between A0 and A1,
  south of A1 and east of them, and those in the channels between the source banks, so get leaves and mid
  buffers of their own beside them. Every driver whose place falls on a macro or its halo moves to the nearest
  point outside it, so that drivers stand in the channels. Branch and quad groups still span macros, and their
  wires run through the channels between them.
- The root inverter stands 15 um above the ``clk`` pin. The root then drives the 510 um up the channel, where
  the port's driver did. On the tree stage's estimates this took 0.17 ns off every register (the mean before
  balancing fell from 3.015 to 2.846 ns, record clock-tree-2), where the cells' tables alone give about
  0.05 ns, since the root's own edge slows.
- The top level has two inverters of up to 8 loads each instead of one of 15, and a quad drives up to 4
  branches instead of 6. The single top drove 1.9 mm of wire and its far loads saw a slow edge, and a quad of
  five or six far branches took 0.7 to 0.9 ns. The top level is grouped like the others, so it takes as many
  inverters as its loads need: with 20 branches there are five quads, and with the 11 large gates 16 loads on
  two tops. The extra top costs no level, since the root drove one load before.
- After the tree is built and sized, the cells over the latest registers (within 0.05 ns of the latest) step up
  their ladder (``clkbuf_4`` to ``clkbuf_8`` and ``clkbuf_16``, ``clkinv_8`` to ``clkinv_16``) while that
  brings their latest register earlier. The latest register then sets the top of a window of 0.40 ns.
- Every other tree cell, from the leaves up, then steps down its ladder while its latest register stays at or
  before the top and the slew at its loads stays within bounds at ss: 0.20 ns at register and clock gate pins
  and 0.30 ns at other tree inputs on the clock stage's estimates, and 0.22 ns and 0.30 ns on the ECO stage's
  extraction, which no leaf over 0.14 ns at typical met. A ``clkbuf_16`` takes about 2 uW more than a
  ``clkbuf_8`` at typical, and only the latest subtrees move the spread. In the second whole run of this tree,
  with step-ups within 0.25 ns of the latest and no step-down, 139 cells stepped up and the clock power was
  10.648 mW, over its bound.
- Early subtrees are brought into the window from the top down. At each level, from the quads and large gates
  to the leaves, a subtree whose earliest register stands before the window gets a ``clkbuf_2`` ahead of its
  cell, beside it, while its own latest register has room for the gain that its last buffer gave. The gains
  are measured after each round. A subtree pushed past the top takes a larger first buffer (``clkbuf_4`` or
  ``clkbuf_8``) or loses it. No register gets more than four such buffers, so none is more than ten cells
  from the pin. The delay goes in as high in the tree as the window allows, which takes few cells: a whole
  quad of early registers takes one or two buffers at its input.

The clock stage balances on its estimates, and the ECO stage balances again in the same way on the extracted
wires of the routed block (one or two rounds, each routed and extracted), since the estimates read the far
subtrees up to 0.47 ns early (release 1.4's ``core_clock_quad_3``: 2.759 ns on the estimates, 3.226 ns
extracted). In each of those rounds, a leaf whose register clock pins pass 0.23 ns at ss is first split in two:
a second buffer of its size, on the same input net, takes the registers beyond the median across the longer
side of their box. Sign-off holds register clock pins to 0.15 ns at typical, and in the first whole run of this
tree the leaves behind the angle gates reached 0.164 ns there (0.263 ns at ss), with their drivers already at
``clkbuf_16``. Every leaf over 0.15 ns at typical was over 0.24 ns at ss. The ECO stage's first repair round
then repairs setup to a margin of 1.2 ns, since the balance moves clock arrivals after the route stage's
repair. The route stage repairs to the same margin, because ``repair_design``'s buffers on the reset nets left
the recovery paths at +0.715 ns there (record clock-tree-3). Only buffers and inverters of the clock list are
used (requirement 3). A ``clkbuf_2`` that drives one cell beside it switches about 10 fF, about 3 uW at 80 MHz
and 1.8 V with its own internal power, so 60 buffers add about 0.2 mW. A cell stepped from ``clkbuf_8`` to
``clkbuf_16`` adds about 1.7 uW of internal power, and one stepped down saves it. The root's 510 um of wire,
which the port's driver charged before, adds about 0.02 mW inside the block.

The derived figures, at ss on sign-off's extraction, are these. The spread is the window, 0.40 ns, within the
bound of 0.5 ns. The latest register, after the late cells step up and with the root at the pin, stands about
0.45 ns earlier than release 1.4's 3.527 ns, near 3.1 ns, and the balanced registers stand between it and 0.40
ns before it, most of them in the lower half, so the mean comes near 2.95 ns against the bound of 3.0 ns. The
levels are six cells and up to four buffers, at most ten, with a mean near 6.3. Clock power stays near release
1.4's 10.15 mW plus about 0.25 mW for the delay buffers, less what the step-down saves. The source port's capture registers stand at the west edge,
far from the root, among the later registers of the window, so the worst input path gains the 0.18 ns that its
capture register stood before the mean, and setup is expected at about +1.2 ns, against release 1.4's +1.010 ns.
The crossing registers are balanced by the AXI root's delay buffers as before, after the core tree's balance.
Run signoff-3 measured a spread of 0.407 ns (2.661 to 3.068 ns), a mean of 2.860 ns, six to eight levels (mean
6.68), 9.514 mW of clock power and setup at +1.752 ns, where the route stage's repair also lifted the recovery
paths. Release 1.5, with placement's setup repair and the mended RTL, measured a spread of 0.389 ns (2.768 to
3.157 ns), a mean of 2.979 ns, seven to ten levels (mean 7.65), 9.549 mW and setup at +1.787 ns.

Every ``s_axil_`` input and output is registered on ``axi_clk`` at the north pins, so the AXI port budget holds
and only register-to-register paths cross between the clocks.

Resets
~~~~~~

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each passes through ``reset_sync``, whose two
flip-flops have no reset, so both the assertion and the release are synchronized into the domain. The core
domain delays its synchronized reset by four more ``clk`` cycles before it reaches the core's registers. A
signal ``core_up`` falls with the synchronized core reset and rises two cycles after the
core's own reset has ended. The AXI slave samples ``core_up`` directly, because it is launched on the related
core clock. While ``core_up`` is 0 the slave holds its ready outputs low and ends every open transaction with
SLVERR. The slave has therefore stopped accepting before the registers behind it are reset.

A core reset also restarts the frame-memory controller's source stream and cancels its pending beat. The block
holds ``src_ready`` low for the whole reset and then expects the first beat of the next frame's first footprint.
The minimum reset lengths and what each reset clears are given in *Interface*, section Resets.

Registers that hold only data (datapath, FIFO storage, AXI address and data) have no reset. Every valid bit,
state register, counter and handshake register has one.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - port delays
   * - ``func``
     - 0
     - 0
     - 80 MHz and 40 MHz
     - as in Port budgets
   * - ``shift``
     - 1
     - 1
     - both 25 MHz
     - 40% of the period in and out on every data and scan port

The block is full scan. Every flip-flop except the first stage of each synchronizer is a scan flop. Chains 0 to 7
run on ``clk`` and chain 8 on ``axi_clk`` (``scan_in[8:0]``, ``scan_out[8:0]``). With the size estimate's 7,800
registers, of which about 150 are in the AXI domain, each core chain holds about 950 flops. The scan ports stand in
the RTL with ``scan_out`` tied low. The flops are swapped after the floorplan and stitched by location after the
first global placement.

In ``test_mode`` each domain takes its reset from its port, bypassing the synchronizer and the core's reset delay.
A pattern shifted through those flops then never resets a chain.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_1`` cells behind the ``clock_gate`` wrapper, with the test enable
taken from ``scan_en``. They gate the register table and the pipeline stages while they stall. The clock trees use
clock buffers and inverters only.

Port budgets
------------

The budgets hold at the slow corner (ss, 1.60 V, 100 C) with 5% OCV. Inside the block a port path has the period
less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - budget
     - consequence
   * - ``src_`` in and out
     - 12.5 - 8.1 - 0.375
     - 4.0 ns
     - the input register and the ``src_ready`` register stand at the west pins. Steering the beat into the bank
       write ports takes the next cycle.
   * - ``vox_`` in and out
     - 12.5 - 5.6 - 0.375
     - 6.5 ns
     - output FIFO and ``vox_valid`` register near the east pins
   * - ``s_axil_`` in and out
     - 25 - 12.5 - 0.375
     - 12.1 ns
     - registered on ``axi_clk`` at the north pins
   * - ``clk`` to ``axi_clk`` and back
     - 12.5 - 0.375 - 0.1
     - 12.0 ns
     - one core period, register to register
   * - SRAM read to bank read register (estimate)
     - 12.5 - 6.25 - 0.53 x 1.1 - 0.375
     - 5.3 ns
     - bank read register beside the read pins

Port drivers are ``sky130_fd_sc_hd__buf_4`` (``clkbuf_8`` on the clocks) and output loads are 20 fF.

Floorplan
---------

The ten macros cover 10 x 683.1 x 416.54 um = 2.85 mm2. The standard cells are estimated at 0.40 mm2 (7,800 scan
flops at about 28 um2 and 26,000 other cells at about 7 um2). At 44% utilization the core needs
(2.85 + 0.40) / 0.44 = 7.38 mm2, which at 3:2 is 3,326 x 2,217 um. On the site grid this is 7,230 sites of
0.46 um by 815 rows of 2.72 um, 3,325.8 x 2,216.8 um. The outline joins the specification's limits at RTL
freeze, from the measured cell area.

The source banks form two rows of four, 60 um in from the north and south core edges and from the west edge,
with 60 um channels between them. A row is 4 x 683.1 + 3 x 60 = 2,912.4 um long. The logic band between the rows
is 2,216.8 - 2 x (60 + 416.54) = 1,264 um tall. East of the top row a pocket of 3,325.8 - 60 - 2,912.4 = 353 um by
476.5 um remains, about 343 um wide inside the macro halo. A0 and A1 stand one above the other at the east end of
the band and take 2 x 416.54 + 60 = 893 um of its height.

::

                      north edge                         AXI4-Lite pins
     +------------------------------------------------------------------+
     | S4 (MX)       S5 (MX)       S6 (MX)       S7 (MX)    | axi_slave |
     | address and read registers along the read edges      +-----------+
     |                                                                  |
     | loader  sequencer  reg_table  coord_gen     A0 (MX)   normalizer |
 src |                 lanes at the centroid                  output     | vox
     |                 of the read pins            A1 (R0)   packer     |
     |                                                                  |
     | address and read registers along the read edges                  |
     | S0 (R0)       S1 (R0)       S2 (R0)       S3 (R0)                |
     +------------------------------------------------------------------+
                south edge, centre: clk, rst_n, scan

The bottom row is R0 and the top row MX, so every macro's read data (``dout1``) and read clock face the band and
its write data face the die edge. The write buses run from the loader in the outer channels. On the macro,
``addr1[2:6]`` and ``csb1`` sit on the east side, ``addr1[7:8]`` on the write edge and port 0's control on the west
side. Each channel between banks therefore carries one bank's read address and the next bank's write control, about
16 nets against about 87 met2 and 43 met4 tracks in the 40 um left inside the halos. The bank address register
stands at the band end of that channel. The lanes sit at the centroid of the read pins, about (1,512, 1,108) um.
The read pins of S0 are centred about 1,115 um west of it and 632 um below it, so the longest crossbar net is about
1.75 mm long and has one cycle. The register table sits in the band beside the coordinate generators, and only the
AXI slave and its port registers use the pocket.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``src_valid``, ``src_ready``, ``src_data[63:0]``
     - 66
   * - east
     - ``vox_valid``, ``vox_ready``, ``vox_data[63:0]``
     - 66
   * - north, over the pocket
     - ``axi_clk``, ``axi_rst_n`` and the AXI4-Lite channels
     - 108
   * - south, centre channel
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 22

The 108 north pins take 3.2 um each over the 343 um pocket, and the 22 south pins 2.7 um each in the 60 um
channel between S1 and S2. Macros keep a 10 um halo and sit on the manufacturing grid, each with its top edge
placed just above a multiple of 6.9 um, which routes cleanly with these macros. Channels carry soft placement
blockages, and bank-side registers are held beside their bank's read pins by regions.

Power grid
----------

Standard-cell rails run on met1. Met4 straps 1.6 um wide at a 27.14 um pitch stand upright over the logic, and met5
straps 1.6 um wide at a 27.2 um pitch per net run east to west across the whole die, macros included, joined to
each macro's met4 ``vccd1`` and ``vssd1`` stripes. Signals route on met1 to met4, and nets whose pins span 100 um
or more on met2 to met4 only, so that their horizontal runs lie on met3 in both the global and the detailed route
(record correlation-4). The block's supply pins are the
met5 strap ends on the west and east edges, and sign-off feeds the grid there only.

The static drop must stay within 3% of 1.8 V, 54 mV on each rail. The current is estimated as follows.

.. list-table::
   :header-rows: 1

   * - load
     - derivation
     - power
   * - one SRAM (estimate)
     - 13.8 pJ per clock edge x 2 edges x 2 ports x 80 MHz = 4.4 mW, plus the 4 mW that the limits add
     - 8.4 mW
   * - ten SRAMs (estimate)
     -
     - 84 mW
   * - cells
     - (7,800 x 12 fF + 34,000 x 10 fF x 0.1) x (1.8 V)^2 x 80 MHz
     - 33 mW
   * - block
     - 117 mW / 1.8 V
     - 65 mA

The cell figure counts 12 fF of flop and tree capacitance switched every cycle for each register, and 10 fF for
each other cell at an activity of 0.1. The sign-off power run, with the workload's activity, replaces it.

Each net has 2,216.8 / 27.2 = 81 met5 straps of 3,325.8 / 1.6 = 2,079 squares at 0.0285 ohm/sq, 59 ohm each. A
strap fed at both ends with a uniform load drops I R / 8 at its middle. With the current spread evenly, 65 mA / 81
= 0.80 mA a strap drops 6.0 mV (0.33%). A strap over a bank row carries the current of four macros, shared by the
15 straps that cross a macro, plus its share of the cells: 4 x 4.7 mA / 15 + 0.23 mA = 1.45 mA, which drops 10.7 mV
(0.6%, estimate). The met4 straps and met1 rails between met5 straps are short enough to add little, so the kit's
grid pitches keep the drop well inside 3%, and no denser grid is planned.

Layer RC
--------

Estimates before routing foretell extraction from the kit's max extraction rules
(``rules.openrcx.sky130A.max.calibre``), which the layout steps read where the router can take them. The
technology set-up derives per-layer values from the same rules at build time for the other steps, each for a
minimum-width wire between two neighbours at the routing pitch. A wire's
capacitance then depends mostly on whether detailed routing puts a neighbour beside it, which the estimate cannot
know. A spacing rule on long nets would bound that term. The set-up tabulates the kit's capacitance per um of a
minimum-width wire with no neighbour, one neighbour and two neighbours at each spacing of the rules
(``long_net_rule.txt``), and takes for each layer the narrowest spacing at which the three cases lie within about
10% (12.5% at most) of each other.

.. list-table::
   :header-rows: 1

   * - layer
     - spacing (um)
     - none (aF/um)
     - one (aF/um)
     - both (aF/um)
     - both over none
   * - met2
     - 0.35
     - 90.2
     - 134.3
     - 178.5
     - +97.9%
   * - met2
     - 0.84
     - 90.2
     - 103.4
     - 116.6
     - +29.3%
   * - met2
     - 1.12
     - 90.2
     - 97.9
     - 105.6
     - +17.1%
   * - met2, rule
     - 1.40
     - 90.2
     - 95.6
     - 101.0
     - +12.0%
   * - met3
     - 0.30
     - 117.0
     - 184.7
     - 252.4
     - +115.9%
   * - met3
     - 1.05
     - 117.0
     - 140.5
     - 164.0
     - +40.2%
   * - met3
     - 1.80
     - 117.0
     - 127.5
     - 138.0
     - +18.0%
   * - met3, rule
     - 2.40
     - 117.0
     - 123.8
     - 130.7
     - +11.8%
   * - met4
     - 0.30
     - 105.2
     - 172.8
     - 240.4
     - +128.5%
   * - met4
     - 1.50
     - 105.2
     - 121.2
     - 137.3
     - +30.5%
   * - met4
     - 2.40
     - 105.2
     - 113.2
     - 121.1
     - +15.1%
   * - met4, rule
     - 3.00
     - 105.2
     - 110.6
     - 116.1
     - +10.3%

The rule's spacings block three tracks on each side of a wire on every layer. The flow holds no net to the rule,
because detailed routing could not keep it on met2 and met3 in the logic band and moved the long vertical runs
from met4 to met2 where it held on met4 alone (record correlation-5). The setting ``rule_net_layers`` in the
route stage's settings names the layers on which nets of ``rule_net_length`` or more take the rule, and is empty.

Size estimate
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - cells
   * - register table and AXI slave
     - 2,900
     - 6,500
   * - coordinate generators, sequencer and footprint origins
     - 1,000
     - 6,500
   * - loader and source port
     - 250
     - 1,200
   * - bank-side registers and selects
     - 900
     - 3,500
   * - lane-side crossbar and corner registers
     - 130
     - 1,800
   * - interpolation lanes and weight multiply, two lanes
     - 1,700
     - 9,800
   * - accumulator, normalizers, packer and voxel port
     - 900
     - 4,700
   * - total
     - 7,780
     - 34,000

The specification's cell limit of 70,000 is a ceiling on the synthesized netlist, set at twice this estimate
because synthesis settings alone move the count by half. The first synthesis reports its cells by unit against
this table.

Engineering changes
-------------------

A change after release leaves the released design's RTL, scripts and settings exactly as they are, so that
``make`` still rebuilds the released database bit for bit. The change is made of patches in ``eco/NAME/``, which
``make`` applies to a copy of the sources in ``build/NAME/src``, and of a script on the released routed database.
The method below serves every block of the scanner that follows this flow. Release 1.4 was made so on release
1.3. The next base release takes the change into its RTL: release 1.5 holds the background value in ``rtl/``,
``tb/``, ``model/`` and ``checks/``, and release 1.4 is built from its own commit.

A change on release 1.5 is started so:

- ``eco/NAME/`` holds the change's patches on the checkout (``rtl.patch``, ``tb.patch``, ``model.patch`` and
  ``checks.patch`` as needed), the changed registers in ``registers.txt`` and the digest of release 1.5's final
  DEF in ``start.sha256`` (``sha256sum build/eco/compounder.def`` on the release build).
- ``signoff/compounder_NAME.toml`` is the block's configuration with the change's design, netlist, DEF, GDS and
  memory model under ``build/NAME/``, a ``[frozen]`` table against ``build/eco/compounder.def`` and the
  change's bounds as goals (cells moved, cells added, nets rerouted), derived in this section before the first
  trial.
- ``make ECO_NAME=NAME signoff`` rebuilds release 1.5's routed block, checks its DEF against the digest, makes
  the change, its GDS, picture and views in ``build/NAME/``, runs sign-off on that configuration and the
  project's own checks on the changed layout. ``make ECO_NAME=NAME functional-eco`` stops after the change,
  and ``eco-mutants``, ``eco-new-paths`` and ``eco-locked-bench`` serve as in release 1.4. Without
  ``ECO_NAME``, ``make`` builds and signs off the block itself.

The next change is routed by the free router, the default (``ECO_ROUTE`` unset). In release 1.4 free routing
moved the wires of 2,421 neighbouring nets, 79 of the core tree among them, and the spread of the tree rose from
1.152 to 1.203 ns, but sign-off passed with setup at +1.010 ns. Held routing keeps every other net's wire, but
its new wires then run beside and under held trunks: in record held-wires-1 the core clock's port skew rose to
0.57 ns with the trunks held at their drawn width, and in record held-wires-2, with the trunks widened and one
repair round, its only whole sign-off run failed the record check with setup at +0.708 ns and the spread at
1.260 ns. Held routing becomes the next change's mode only once new wires are kept from running under the held
trunks, which was not tried, and once a whole sign-off run of it meets the release's recorded figures.

#. The patched copy is synthesized by the unchanged synthesis script. Register names match between the two
   netlists, gate and net names do not.
#. The changed registers are listed by name in ``eco/NAME/registers.txt``. Registers of the new netlist that the
   start netlist lacks are the new registers, and each of them must be listed. The cone of a register runs back
   from its data pins (D, DE) through combinational cells to registers, ports, macros and the wrapped cells that
   keep their names (``*u_cell``). The script stops if a new register drives a cell outside the cones, because a
   changed register is then missing from the list, and if a changed register is a different kind of flop in the
   two netlists, because its start cell is kept. A missing register whose cone holds no new register is not
   found here, and sign-off's equivalence of the final netlist with the patched netlist finds it.
#. The ECO stage opens the released database, checks its DEF against the release's digest, and copies the cones
   in with names of their own (``eco_`` and the synthesis name). A cone input is joined to the net at the same
   pin of the start database. The old data nets of the changed registers are cut, and every gate that is left
   without a load is swept, back to registers, macros and wrapped cells, which are never swept. An antenna diode
   counts as no load and is swept with its net.
#. The fill cells are removed. Each new cell is placed at the mean of the cells that it connects to, six passes
   over the cones so that a cone settles between its inputs and its register, and is then legalized with every
   start cell locked.
#. A new flop is the scan twin of its synthesized cell. Its clock and reset come from the nearest start register
   whose pin the same root net drives (through buffers), that is from the leaf of the tree beside it. The new
   flops are stitched, in name order, into the chain of the nearest scan flop on their clock, ahead of it, and
   take its scan enable.
#. Design-rule, setup and hold repair run with every start cell and every net outside the change held
   (dont_touch), clock nets included, once on placement estimates and once on global routes with the routing
   stage's report margin (``route_setup_margin``).
#. Only the new nets and the nets whose pins changed lose their wires and are routed again, with antenna
   repair on the new wires. The detailed router also moves wires of neighbouring nets to make way, clock nets
   among them, and holding them under dont_touch does not keep them in place, so those nets count as rerouted
   too. Fill is placed again, and the GDS, picture and hand-off views are written from the changed database.
   Release 1.4 was routed so.

Held routing (``make ECO_ROUTE=held``) keeps the wiring of every other net instead. The change is routed in a
session of its own on a DEF in which every other net is special wiring of the same shapes, which the router
takes as fixed (``flow/lib/held_wires.py``, ``flow/lib/eco_route.tcl``). Three measures make that routable
without moving the tree:

- During legalization the new cells keep off the clock tree's wiring on li1 and met1, where their pins lie, by
  a placement blockage over each of its wires and vias there, taken from the start DEF.
- The signal nets whose li1 or met1 wiring crosses a new cell are routed again with the change, since the
  router could not reach the pins below them.
- A wire of the tree above the leaves is held wider by the spacing of its non-default rule over the layer's own
  (0.76 um on met3, 1.24 um on met4), in pieces of 5 um, each as far as other nets' wiring, the supplies and
  the macros leave room beside it, because the router keeps only the layer's spacing from fixed wiring. Held
  at their real width, the trunks gained up to 35% of capacitance from new neighbours, and the core clock's
  port skew rose to 0.57 ns (run held-wires-1).

The global router's layer adjustments are 0 in that session, since the held wiring already takes its tracks.
The routed nets are spliced back among the start wiring, fill is placed in a third session, and the stage
compares every other net with the start DEF and stops if one differs. The change routed round the held wiring
can come out longer than the global routes that its repair used, so a fourth session extracts the routed
layout, and where a slew, capacitance or fanout limit or a path is missed it repairs the change's own cells
alone, legalises them off the clock wiring and has their nets routed, spliced, filled and compared once more
(``flow/lib/eco_repair.tcl``, one round).

In its development run (record held-wires-2) the stage took 500 s, routed 1,373 nets and then 4 more after
one resize, and kept all 43,992 other nets, the clock tree's but for the three leaves that take the new flops.
A whole sign-off run of that layout passed every check of design, function, layout and timing, DRC and LVS
included, and failed only sign-off's record check, since setup (+0.708 ns, on lane 1's copied divider stage)
lies 0.30 ns below release 1.4's recorded +1.010 ns. The clock report read the core tree's spread at 1.260 ns
and the crossing offset at ff at 0.097 ns, against 1.203 ns and 0.089 ns with the free router: new wires run
beside and under held trunks where the free router moved them, ``core_clock_branch_31`` most. Held routing
is therefore not the default, and would need a release run of its own.

Untouched are the place and size of every start cell, the clock tree's cells and places (and with held routing
its wires), the power grid, the pins and the outline. The leaves that take the new flops gain sinks and are routed again, so their other
sinks' clock arrivals move a little. Sign-off times them with the rest, and the clock report gives the tree's
figures after the change. Fill cells are placed anew, and the ``[frozen]`` comparison leaves them out.

Background value, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This and the next two sections give the change as release 1.4 made it. Release 1.5 has the same function in its
RTL.

Release 1.4 adds BACKGROUND (0x01C) and ID[15:12] REVISION (*Interface*, section Registers). BACKGROUND is an
8-bit control register of the register table on the ungated core clock, written through its enable like
GEOMETRY. It feeds the output register of both normalizers, where it takes the place of the constant 0 for a
voxel of weight sum 0, and the read mux of the register table.

.. list-table::
   :header-rows: 1

   * - registers
     - unit
     - change
   * - ``background[7:0]``
     - ``u_reg_table``
     - new, 8 flops with the core reset
   * - ``read_data_q[7:0]``, ``read_data_q[12]``
     - ``u_reg_table``
     - read mux: BACKGROUND at 0x01C, REVISION (1) in ID. Bits 13 to 15 read 0 in both releases
   * - ``error_q``, ``table_refused_flag``
     - ``u_reg_table``
     - 0x01C is mapped and of class T
   * - ``voxel[7:0]``
     - both ``u_normalizer`` lanes
     - BACKGROUND in place of 0 at weight sum 0

The synthesized cones of these 27 changed and 8 new registers hold 579 cells: 202 in the register table, 180
and 189 in the two normalizers and 8 between units. They have 599 inner nets and 162 inputs from the start
database. A normalizer's cone holds the whole last stage of its divider, since the register's D pin sits behind
it, so the divider's last stage in the start database is swept and replaced. The patch therefore adds 587 cells
before repair.

The normalizer cones are placed in the normalizers' own area at the east edge, where the swept stage stood, and
the read and decode cones beside ``read_data_q`` in the register table (x of 2,200 to 2,800 um, y of 1,400 to
1,650 um). The BACKGROUND flops take the mean of their loads, east of the accumulation banks and west of the
normalizers (about x = 2,700 to 2,900 um, y = 1,120 um). They take the leaves of the core tree that clock
the accumulator's read registers beside them, behind no clock gate, and join scan chain 5 ahead of
``u_accumulator.read_word[18]``, which grows from 871 to 879 flops. The DEF holds no scan chain section, and the
scan shift check traces the chains from the netlist, so it takes the new length from the layout.

New paths, release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The new paths are short against the 12.5 ns period. BACKGROUND reaches each normalizer's output register through
one mux, over at most 0.5 mm of wire, and the read mux over about 0.6 mm. At ss with OCV a flop's clock to
output (0.6 ns), buffered wire (0.3 ns per mm), the mux (0.4 ns) and setup (0.3 ns) take about 1.5 ns of the
12.1 ns left after uncertainty, and 2.6 ns with the 1.15 ns spread of the core tree against them. The copied divider
stage keeps the release's paths from the normalizer's own registers, which the release met with about 1 ns to
spare. Hold at ff is the risk: BACKGROUND and the read mux run between different leaves, whose arrivals at ff stand
up to about 0.5 ns apart, against about 0.3 ns of clock to output and mux. With 5% OCV on the latency that the
leaves do not share and the flow's 0.1 ns margin, a path may need about 0.35 ns of delay at ff, about 0.8 ns at
ss. Hold repair runs at both corners on the new cells alone. A delay placed behind the mux would also sit on the
copied divider path, so that path's setup slack after repair is in the run record. The new flops' scan path
into ``read_word[18]`` is short and gets the same repair.

Targets of the change, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change had its own sign-off configuration, ``signoff/compounder_background.toml`` (in release 1.4's
commit), which included the specification's limits and added a ``[frozen]`` table against release 1.3's final
DEF. Its bounds were derived
from the cone figures above.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_moved``
     - 0
     - every start cell stays where it is
   * - ``cells_added``
     - 950
     - 587 cells of the patch, grown by 53% for repair (release 1.3 went from 27,967 synthesized cells to 43,489
       placed, 716 of them the clock tree), and a margin for antenna diodes
   * - ``nets_rerouted``
     - 4,000
     - about 950 new nets, 162 cone inputs, 27 cut data nets, the inputs of the swept cells, 3 nets for each new
       flop and 2 scan nets, about 1,200 in all, and the neighbouring nets that the router moves. Development
       trials of the script moved 1,600 to 2,900 of those, so the bound allows 2,800 beside the change's own.
       With held routing, only the signal nets over new cells are routed beside them

Status
------

RTL freeze is declared at commit ``819256a``, after the first routed block and its sign-off runs had called for
their last RTL change (the reset bypass as a single kit mux). A later RTL change needs a reason from a report, a
review or a failing test. Release 1.5 changes the RTL twice. The merge of the background value (section Engineering
changes) has as its reason the engineering change that rows E1 to E9 of the design review cover. The AXI
slave's transfers, which now need their valid at the ready's edge, and STATUS's BUSY, which now falls with
FRAME_DONE, have as their reason two failing testbench runs (``axi_reset`` and ``midframe``). The outline follows the synthesized cell area at 44.0% utilization before placement:
in release 1.5 a die of 3,309.75 x 2,206.5 um (3:2) and a core of 3,289.46 x 2,184.16 um. Figures in this
document that rest on the SRAM's typical-only Liberty are estimates.
