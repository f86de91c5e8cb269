First synthesis
===============

The first synthesis of the full design (``LANES`` = 2) was run from the sources that ``design.json`` lists,
at the slow corner (ss, 1.60 V, 100 C) against the functional constraints, with registers kept as written, clock
gates kept, and the cells that the technology set-up bars left out. It counts the cells by unit against the
size estimate of the plan, and gave the constraints their first netlist to be checked on.

Margin for layout
-----------------

The first build met the core clock by its own estimate of the layout with only 0.03 ns to spare. Its latest
path is one whole z interpolation (a 10 x 9 product and its sum) in a single cycle, from a y interpolation
register of lane 0 to the z result. The log lines are kept with the tool scripts.

Such a netlist leaves nothing for what placement, the tree and routing add beyond the estimate, and the lane
paths would be the first to miss. Synthesis now aims at 90% of the period and searches harder. That gives every
path 1.2 ns at the slow corner, and the block comes out smaller, not larger:

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - cell area without macros (um2)
     - spare at 12.5 ns
     - latest path
     - time
   * - aim at the period, medium effort
     - 28,248
     - 319,630
     - 0.03 ns
     - z interpolation of lane 0
     - 8 s
   * - aim at 90%, medium effort
     - 28,731
     - 321,002
     - 1.21 ns
     - ``src_ready``
     - 8 s
   * - aim at 90%, high effort (kept)
     - 27,803
     - 318,891
     - 1.21 ns
     - ``src_ready``
     - 29 s

The latest path of the kept build is the source port's ready, from its register to the pin, which must leave
the block 4.0 ns after the clock. An x interpolation of lane 0 follows it within 0.01 ns.

Size by unit
------------

Cells are counted by the instance prefix of the top-level unit, and registers are the flip-flop cells among
them. The ten SRAM macros and their 20 chip-select gates are counted in the total only.

.. list-table::
   :header-rows: 1

   * - unit (instances)
     - planned cells
     - cells
     - planned registers
     - registers
   * - register table and AXI slave (``u_reg_table``, ``u_axi_slave``, reset synchronizers)
     - 6,500
     - 9,904
     - 2,900
     - 2,600
   * - coordinate generators, sequencer and fetch control (``g_coord``, ``u_sequencer``, ``u_fetch_ctrl``)
     - 6,500
     - 6,703
     - 1,000
     - 1,971
   * - loader and source port (``u_loader``, ``u_source_port``)
     - 1,200
     - 458
     - 250
     - 253
   * - bank-side registers and selects (``u_bank_fetch0`` to ``7``)
     - 3,500
     - 1,758
     - 900
     - 888
   * - lane-side crossbar and corner registers (``g_lane.u_corner_select``)
     - 1,800
     - 807
     - 130
     - 230
   * - interpolation lanes and weight multiply (``g_lane.u_interp_lane``)
     - 9,800
     - 4,335
     - 1,700
     - 294
   * - accumulator, normalizers, packer and voxel port (``u_accumulator``, ``g_normalizer``, ``u_output_packer``)
     - 4,700
     - 2,867
     - 900
     - 834
   * - logic moved between units by optimization
     -
     - 941
     -
     - 0
   * - SRAM macros and wrappers
     -
     - 30
     -
     - 0
   * - total
     - about 34,000
     - 27,803
     - about 7,800
     - 7,070

The block comes out 18% below the estimate, and far inside the specification's ceiling of 70,000 cells. The
register table is half again as large as planned: besides its 2,450 registers it needs their write enables and a
read select of all of them into 32 bits. The lanes hold 294 registers against 1,700 planned, so they are pipelined
far less deeply than the estimate assumed, and they take less than half its cells. The coordinate and sequencer
side holds twice the planned registers for about the planned cells. Cell area without the macros is 0.319 mm2
(the macros add 2.845 mm2), against the plan's 0.4 mm2. Synthesis adds no buffers on nets of high fan-out,
which the flow builds, so the placed count will be higher.

Checks on this netlist
----------------------

- The netlist was proved equal to the RTL by equivalence checking in about 10 s. The RTL has reads past the
  end of an array (``sequencer.sv`` lines 276 and 281, ``output_packer.sv`` line 98), whose x values the proof
  lets take any value.
- The early sign-off run passed lock, sdc, constrained and exceptions in both modes. Taps are not judged on a
  netlist.
- Size and crossings passed on an unplaced copy of this netlist. Scan was not yet inserted, so neither the
  chains nor the crossings of the shift mode after scan were judged.
- Slack under ideal clocks, before the flow buffers nets of high fan-out, reads -23.5 ns (the packer's FIFO
  write select from ``vox_ready`` to 64 enables) and means nothing until placement.
- Hold, slews and every layout check need a placed design and were not run.
