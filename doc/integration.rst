Integration
===========

The compounder is delivered as a hardened sky130hd block with one supply net and one ground net, two clocks, two
resets, three data ports and nine scan chains. Its function is specified in *Interface* and its floorplan in
*Specification*. This document gives what the chip must provide at the block's boundary.

Ports
-----

The external delays are those that the block's constraints assume in ``func`` at the slow corner. The chip's
paths to and from these pins must fit in them. Every data port is timed with a ``sky130_fd_sc_hd__buf_4``
driver and a 20 fF load, and the clocks with ``sky130_fd_sc_hd__clkbuf_8``.

.. list-table::
   :header-rows: 1

   * - group
     - signals
     - edge
     - clock
     - external delay, in and out
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south, centre
     -
     -
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south, centre
     - ``clk`` (chains 0 to 7), ``axi_clk`` (chain 8)
     - 40% of the period
   * - source
     - ``src_valid``, ``src_ready``, ``src_data[63:0]``
     - west
     - ``clk``
     - 8.1 ns
   * - voxel
     - ``vox_valid``, ``vox_ready``, ``vox_data[63:0]``
     - east
     - ``clk``
     - 5.6 ns
   * - AXI4-Lite
     - ``axi_clk``, ``axi_rst_n``, ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - north, east end
     - ``axi_clk``
     - 12.5 ns
   * - supply
     - met5 strap ends
     - west and east
     -
     -

In ``shift`` every data and scan port has 40% of the 40 ns period in and out. ``src_ready``, ``vox_valid`` and
every ``s_axil_`` output come straight from registers at the pins. The source
port carries no start marker, so the frame-memory controller and the block stay in step only through the order
of the footprints.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source and phase
   * - ``clk``
     - 80 MHz
     - 25 MHz
     - chip clock
   * - ``axi_clk``
     - 40 MHz
     - 25 MHz
     - ``clk`` divided by two outside the block. Its rising edges coincide with every other rising edge of ``clk``
       at the block's pins.

The block has no synchronizer between the two clocks and times every path between them in one core period. It
allows the ``clk`` and ``axi_clk`` pins to differ by at most 100 ps in arrival. Integration must hold this at chip
level, from the divider to both pins, at every corner. Both clocks must run while either reset is low.

Resets
------

Both resets are active low and may be asserted and released at any time. Inside the block both edges of each
reset are synchronized to its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears the sequencer, loader, pipelines, output FIFO, control and status registers and the angle table.
       ``src_ready`` and ``vox_valid`` are low from the eighth ``clk`` edge after ``rst_n`` falls at the latest,
       until at most 8 ``clk`` cycles after it rises. Open AXI transactions end with SLVERR, and the slave accepts
       no address until the core is out of reset. Voxel beats not yet taken are lost.
   * - ``axi_rst_n``
     - 16 ``axi_clk`` cycles
     - clears the AXI4-Lite slave's handshake state. A transaction in flight is lost without a response. The
       angle table, the control registers and a running frame are not affected.

A core reset restarts the source stream. The block drops ``src_ready`` for the whole reset, cancels the beat that
was pending and afterwards expects the first beat of the first footprint of the next frame that software starts.
The chip must therefore reset the frame-memory controller's stream with ``rst_n``, or tell the controller of the
reset. The render block must restart its frame after a core reset.

Scan
----

The block is full scan with nine chains. Chains 0 to 7 shift on ``clk`` and chain 8 on ``axi_clk``. The chain
lengths are set when the chains are stitched and are listed with the hand-off netlist.

.. list-table::
   :header-rows: 1

   * - signal
     - functional operation
     - scan shift
   * - ``test_mode``
     - 0
     - 1, for the whole scan test
   * - ``scan_en``
     - 0
     - 1 while shifting, 0 for capture
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ignored
     - 25 MHz, 40% of the period in and out

With ``test_mode`` at 1 each domain takes its reset straight from its port, so the chip must hold ``rst_n`` and
``axi_rst_n`` high while shifting. The SRAMs are deselected in ``test_mode`` and are not tested by the chains.
``scan_en`` fans out to every scan flop and is buffered inside the block.

Power
-----

The block's supply and ground pins are the ends of its met5 straps on the west and east edges, one strap of each
net every 27.2 um along each edge. The chip must feed the grid there, on both edges, because the block's static
drop is checked with the grid fed at those ends only. The block draws about 117 mW at 80 MHz from 1.8 V, about
65 mA. This figure is an estimate, since the SRAM's share rests on its typical-only Liberty.

The block's static IR-drop limit of 3% per rail is its own share. Drops add across the levels of a hierarchy, so the
chip's grid from its pads to these strap ends must keep the sum of its own drop and the block's within the chip's
budget.

Hand-off views
--------------

Every view is built by make from a clean checkout of the block's repository. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with the macros merged and pin shapes on the pin datatype
   * - LEF
     - the abstract: size, pins with their layers and edges, met5 supply strap ends, obstructions
   * - Liberty
     - timing views of the block in ``func`` at the slow and fast corners
   * - netlist
     - the routed gate-level Verilog with stitched scan chains
   * - SPEF
     - parasitics extracted from the routed block, one for each corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``
