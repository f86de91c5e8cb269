Integration
===========

The compounder is delivered as a hardened sky130hd block with one supply net and one ground net, two clocks, two
resets, three data ports and nine scan chains. Its function is specified in *Interface* and its floorplan in
*Specification*. This document gives what the chip must provide at the block's boundary and where each hand-off
item is. Figures of the routed block come from the block's LEF and the views in ``build/views``, built from the
layout of release 1.3 (commit ``1f8dfa8``), which a whole sign-off run judged.

Outline and pins
----------------

The block is 3,309.75 x 2,206.5 um, origin at its lower left corner. Every pin is a shape at the outline. The
exact position of each pin is in the LEF, ``build/views/compounder.lef``. The source, voxel and AXI4-Lite pins
are placed in the order below, northwards along the west and east edges and eastwards along the north edge. Each
of these groups is one unbroken run of pins at the pitch given in the next table, so the chip can route every bus
to its neighbour without crossing bits. The floorplan check (``make check-floorplan``) fails a layout whose pins
leave this order. The south pins are placed by the flow in no set order.

.. list-table::
   :header-rows: 1

   * - edge
     - pins from the first to the last
   * - west
     - ``src_ready``, ``src_valid``, ``src_data[0]`` to ``src_data[63]``
   * - east
     - ``vox_ready``, ``vox_valid``, ``vox_data[0]`` to ``vox_data[63]``
   * - north
     - ``axi_clk``, ``axi_rst_n``, then the channels in the order AW, W, B, AR, R:
       ``s_axil_awready``, ``s_axil_awvalid``, ``s_axil_awaddr[0]`` to ``[11]``,
       ``s_axil_wready``, ``s_axil_wvalid``, ``s_axil_wdata[0]`` to ``[31]``, ``s_axil_wstrb[0]`` to ``[3]``,
       ``s_axil_bready``, ``s_axil_bvalid``, ``s_axil_bresp[0]`` to ``[1]``,
       ``s_axil_arready``, ``s_axil_arvalid``, ``s_axil_araddr[0]`` to ``[11]``,
       ``s_axil_rready``, ``s_axil_rvalid``, ``s_axil_rdata[0]`` to ``[31]``, ``s_axil_rresp[0]`` to ``[1]``

The signal pin spans below are those of release 1.3's LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - span along the edge (um)
     - pitch (um)
   * - west
     - ``src_valid``, ``src_ready``, ``src_data[63:0]``
     - 66
     - met3
     - y 1,450.1 to 1,538.5
     - 1.36
   * - east
     - ``vox_valid``, ``vox_ready``, ``vox_data[63:0]``
     - 66
     - met3
     - y 1,072.0 to 1,160.4
     - 1.36
   * - north
     - ``axi_clk``, ``axi_rst_n`` and the AXI4-Lite channels ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``,
       ``s_axil_ar*``, ``s_axil_r*``
     - 108
     - met2
     - x 2,993.9 to 3,092.4
     - 0.92
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 22
     - met2
     - x 1,507.2 to 1,546.8
     - 0.92 at least
   * - west and east
     - ``VPWR``, ``VGND``: the met5 strap ends, 80 of each net on each edge
     - 320
     - met5
     - ``VPWR`` y 24.48 to 2,173.28, ``VGND`` y 38.08 to 2,186.88
     - 27.2 for each net

Ports
-----

The external delays are those that the block's constraints assume. The chip's paths to and from these pins must
fit in them. Every data port is timed with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load, and the clocks
with ``sky130_fd_sc_hd__clkbuf_8``.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - external delay in and out, ``func``
     - external delay in and out, ``shift``, of the clock's period
   * - source (``src_``)
     - ``clk``
     - 8.1 ns
     - 40%
   * - voxel (``vox_``)
     - ``clk``
     - 5.6 ns
     - 40%
   * - AXI4-Lite (``s_axil_``)
     - ``axi_clk``
     - 12.5 ns
     - 40%
   * - scan (``scan_in``, ``scan_out``)
     - ``clk`` for chains 0 to 7, ``axi_clk`` for chain 8
     - 40% of the clock's period
     - 40%
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held at 0
     - held at 1

``src_ready``, ``vox_valid`` and every ``s_axil_`` output come straight from registers at the pins. The source
port carries no start marker, so the frame-memory controller and the block stay in step only through the order of
the footprints.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - pin
     - ``func``
     - ``shift``
     - source
   * - ``core_clk``
     - ``clk``
     - 80 MHz
     - 25 MHz
     - chip clock
   * - ``axi_clk``
     - ``axi_clk``
     - 40 MHz
     - 25 MHz
     - ``clk`` divided by two outside the block, rising edges aligned with every other rising edge of ``clk``

The block has no synchronizer between the two clocks and times every path between them in one core period. The
``clk`` and ``axi_clk`` pins may differ by at most 100 ps in arrival. Integration must hold this at chip level,
from the divider to both pins, at every corner. Both clocks must run while either reset is low.

The Liberty views carry the block's insertion delay from each clock pin to its registers as minimum and maximum
clock-tree paths. The table gives them at a 0.1 ns input slew. The spread of ``clk`` is the skew of the core tree
across the block. The two trees' crossing registers stand 0.078 ns apart at ss
and 0.050 ns apart at ff, and the core registers' mean arrival is 2.979 ns at ss, within 0.389 ns of each other
(clock report, release 1.5 at commit ``6019351``, from which the table is read).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, min to max (ns)
     - ``axi_clk``, min to max (ns)
   * - ss_100C_1v60
     - 2.450 to 2.892
     - 2.793 to 2.841
   * - tt_025C_1v80
     - 1.367 to 1.629
     - 1.535 to 1.562
   * - ff_n40C_1v95
     - 0.923 to 1.111
     - 1.021 to 1.040

Resets
------

Both resets are active low and may be asserted and released at any time. Their behaviour is specified in
*Interface*, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - core, ``clk``
     - 16 ``clk`` cycles
   * - ``axi_rst_n``
     - AXI4-Lite slave, ``axi_clk``
     - 16 ``axi_clk`` cycles

A core reset restarts the source stream: the block cancels the pending beat and afterwards expects the first beat
of the first footprint of the next frame that software starts. The chip must therefore reset the frame-memory
controller's stream with ``rst_n``, or tell the controller of the reset. The render block must restart its frame
after a core reset, since voxel beats not yet taken are lost.

Scan
----

The block is full scan. Every flip-flop is on a chain except the first stage of the two reset synchronizers.
The chains are stitched in the routed netlist. Their lengths, as the scan shift check (``make check-scan-shift``)
counts them on the routed netlist:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0
     - ``clk``
     - 870
   * - 1 to 7
     - ``clk``
     - 871
   * - 8
     - ``axi_clk``
     - 147

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - SDC
   * - functional operation
     - 0
     - 0
     - ``func``
   * - scan shift
     - 1
     - 1
     - ``shift``
   * - scan capture
     - 1
     - 0
     - none

With ``test_mode`` at 1 each domain takes its reset straight from its pin, so the chip must hold ``rst_n`` and
``axi_rst_n`` high while shifting. The SRAMs are deselected in ``test_mode`` and are not tested by the chains.
``scan_en`` fans out to every scan flop and is buffered inside the block.

Power
-----

The block's supply and ground pins are the west and east ends of its met5 straps (table Outline and pins). The
straps run east to west across the whole block, 1.6 um wide. The chip grid must meet every strap end on both
edges with met5 at the same height and width, because the block's static drop was analysed with the supply ideal
at all 160 strap ends of each net. The block draws 126.3 mW on the test workload at 80 MHz (typical corner), about
70 mA from 1.8 V.

The specification allows a static drop of 3% of 1.8 V, 54 mV, on each rail. Drops add from the pads through the
chip grid and the block's grid to the cells, so the chip grid from its pads to the strap ends may use only what
the block leaves. The block's drop and power are from sign-off's whole run on the layout of release 1.5.

.. list-table::
   :header-rows: 1

   * - rail
     - budget
     - the block's worst drop
     - left for the chip grid
   * - ``VPWR``
     - 54 mV (3%)
     - 6.48 mV (0.36%)
     - 47.5 mV (2.64%)
   * - ``VGND``
     - 54 mV (3%)
     - 6.40 mV (0.36%)
     - 47.6 mV (2.64%)

The power and the drop are estimates: the SRAMs' share rests on their typical-only Liberty, with 4 mW added for
each SRAM.

Routing and keep-outs
---------------------

The block routes its signals on met1 to met4, its clock trees mostly on met3 and met4, and uses met5 for the
power straps only. The LEF obstructs the whole outline on li1, met1 to met5, nwell and pwell, so the chip routes
nothing over the block, on any layer, and its own met4 and met5 straps stop at the outline. The chip reaches each
signal pin from outside the outline on the pin's layer, met3 on the west and east edges and met2 on the north and
south edges, and its met5 meets the strap ends as above.

Metal fill and density
----------------------

The block carries no metal fill. Its GDS holds the cells' own fill cells in the rows but no fill shapes on li1 or
met1 to met5, and the block's own DRC run does not check density (sign-off reports "density was not checked").
Fill and the density rules are left to the chip, which must fill the block's area together with its own and run
the density checks on the merged layout. A fill of the block's area lies under its met5 straps and beside its
routing, so it will add some capacitance to the block's nets that this block's extraction does not contain.

Hand-off views
--------------

Every view is built by ``make final views`` from a clean checkout of the block's repository. None is committed.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - contents
     - read by
   * - GDS
     - ``build/final/compounder.gds``
     - the routed block with the macros merged and pin shapes on the pin datatype
     - the chip's stream merge
   * - LEF
     - ``build/views/compounder.lef``
     - the abstract: size, pins with their layers, met5 strap ends, obstructions
     - ``read_lef``, after the technology LEF
   * - Liberty, one for each corner
     - ``build/views/compounder_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing model of the block in ``func``
     - ``read_liberty``
   * - netlist
     - ``build/views/compounder.v``
     - the routed gate-level Verilog with stitched scan chains, without fill cells
     - ``read_verilog``, ``link_design compounder``
   * - SPEF, one for each corner
     - ``build/views/compounder_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - parasitics of the routed block, with the kit's max, nom and min rules and cut resistances
     - ``read_spef``, with ``-path`` and the block's instance at chip level
   * - SDC, one for each mode
     - ``build/views/compounder_func.sdc``, ``compounder_shift.sdc``
     - the block's constraints as ``flow/compounder.sdc`` selects them by ``SIGNOFF_MODE``, written out on the
       slow corner's extraction. Port delays refer to a register clock pin inside the block.
     - ``read_sdc``, on the block's netlist
   * - cell lists
     - ``build/views/dont_use.txt``, ``clock_cells.txt``, ``hold_cells.txt``, ``antenna_cells.txt``
     - one cell a line: the cells barred from signal logic, and the clock, hold and antenna cells that only their
       own step uses
     - ``set_dont_use``, ``unset_dont_use``
   * - layer RC
     - ``build/views/layer_rc.tcl``, ``layer_rc_corners.tcl``, ``cut_resistance.tcl``
     - the wire RC per layer and via at the slow corner alone and at the slow and fast corners, and the kit's cut
       resistances that extraction takes. The flow's estimates before routing foretell extraction from the kit's
       max rules (``rules.openrcx.sky130A.max.calibre``) where the router can, and use these tables otherwise.
     - ``source`` in an OpenROAD session, ``cut_resistance.tcl`` after the technology is read
   * - stage margins
     - ``flow/settings/place.tcl``, ``clock.tcl``, ``route.tcl``, ``repair.tcl``
     - the setup margin of each stage's repair and report, and the repair's hold margin
     - the flow's stage scripts

The cell lists and layer RC are copies of what ``flow/tech/setup.py`` wrote to ``build/tech`` for the flow, as
are the run-time copies of the cell LEF (no gate area on the diode) and of the SRAM's LEF and Liberty (input
slew limit of 0.15 ns, see *Specification*, Memories), which the netlist needs for timing. The
correlation of the estimates before routing and of the stage margins with sign-off's extraction, which the
project's own checks ``check-layer-rc`` and ``check-stage-margins`` hold, is recorded in the run records
correlation-2 and correlation-3, and their figures on the released layout in release-1.0.

Each Liberty view was written in one session of its corner from the routed block, with the constraints of
``func`` less their ``set_driving_cell`` lines (``build/views/compounder_views.sdc``), because a timing view counts
the driving cell of each port into its arcs. Its parasitics are the SPEF of that corner, extracted by sign-off's
extractor from the routed DEF with that corner's rules, ss_100C_1v60 with max, tt_025C_1v80 with nom and
ff_n40C_1v95 with min.
The SRAM has only a typical view (tt, 1.8 V, 25 C), which every corner's session reads. Every path through an SRAM
therefore rests on that view, and those arcs are estimates at every corner.

Loading the views
-----------------

``make check-views`` loads the hand-off views as the chip will, in fresh OpenROAD sessions that read only
``build/views``, the GDS and the kit's own sky130_fd_sc_hd and SRAM views in ``$PDK_ROOT/sky130A``, and then
compares the figures with sign-off's results. ``make signoff`` runs it after sign-off's whole run, and
``VIEWS_SIGNOFF_DIR`` points it at the results of another sign-off run. It fails on every difference in the table, and also on a missing file, a report line it
cannot read or a session that stops early.

.. list-table::
   :header-rows: 1

   * - step
     - read
     - passes when
   * - block as a macro
     - the kit's technology and cell LEF, the SRAM LEF copy, ``compounder.lef``,
       ``compounder_ss_100C_1v60.lib`` and the clocks of ``compounder_func.sdc``
     - a top with the block as its only instance links, every signal pin of the LEF has a Liberty pin of the
       same name and direction and the reverse, and the source, voxel and AXI groups each have timed inputs
       and outputs
   * - final netlist
     - ``compounder.v``, the kit's ss Liberty, the SRAM LEF and Liberty copies, ``compounder_ss_100C_1v60.spef``
       and ``compounder_func.sdc``
     - every net with a load carries parasitics, and the worst setup and hold slack at ss and the worst setup
       path of each port group agree with sign-off's within 2 ps
   * - both
     - 
     - the timing view and the netlist time the same ports
   * - GDS
     - ``build/final/compounder.gds``, ``compounder.lef`` and the kit's KLayout layer properties
     - every text on a metal's pin or label datatype (69/16 and 69/5 on met2, for example) lies inside a
       LEF shape of its own pin on the same metal, and every LEF pin has such a label

The netlist is timed on the same layout, extractor, rules and Liberty as sign-off's timing. Only the written SDC
differs from the committed one that sign-off reads, by rounding every value to 0.1 ps, so 2 ps is ample. Sign-off
gives the worst setup and hold slack of each mode and corner, and its timing session lists the worst path to
every endpoint. A port group's worst path is compared where sign-off's worst path to the same endpoint starts at
the same port. Otherwise sign-off's path to that endpoint only bounds the group's, which is then printed.

The timing view gives the figures below at ss for each port group, counted from the clock edge at the block's
clock pin, with no driver, load, derate or uncertainty. The view counts the block's clock insertion (about 3 ns)
into its arcs, so a negative setup means that the data may arrive after the clock edge at the pin. The scan
outputs are constant in ``func``, because ``test_mode`` is held at 0, and neither the view nor the netlist times
them. The six AXI inputs that no register reads, ``scan_en`` and ``test_mode`` have no arc either. The figures are
from release 1.3's run of the check.

.. list-table::
   :header-rows: 1

   * - group
     - inputs with an arc
     - worst setup at the pin (ns)
     - outputs with an arc
     - worst clock to output (ns)
   * - source
     - 65 of 65
     - 0.435 (``src_data[25]``)
     - 1 of 1
     - 3.945 (``src_ready``)
   * - voxel
     - 1 of 1
     - 2.319 (``vox_ready``)
     - 65 of 65
     - 4.381 (``vox_data[25]``)
   * - AXI4-Lite
     - 59 of 65
     - -0.732 (``s_axil_awaddr[7]``)
     - 41 of 41
     - 4.376 (``s_axil_rdata[14]``)
   * - control
     - 11 of 13
     - 3.503 (``rst_n``)
     - 0 of 9
     - none

Engineering changes
-------------------

Release 1.4 is release 1.3 with one engineering change, BACKGROUND at 0x01C and REVISION in ID[15:12]
(*Interface*, section Registers). Software reads REVISION to tell the two apart: 1 from release 1.4, 0 before,
where 0x01C ends with SLVERR. A block that never writes BACKGROUND gives release 1.3's voxels exactly. The pins,
outline, power grid and every start cell's place are those of release 1.3, so its outline, pin and power notes
above hold unchanged. The hand-off views of release 1.4 are built from the changed database into
``build/background/views`` and its GDS into ``build/background/final``. Its timing figures and the views' insertion
delays are in the record release-1.4. The latest ``clk`` insertion grew by up to 0.047 ns (2.959 ns at ss against
2.912), because the router moved the wire of a branch of the core tree while it routed the change; the earliest
and ``axi_clk``'s stand as in release 1.3.

Release 1.5 takes the change into its RTL and is laid out again with a balanced core tree, so its views in
``build/views`` have the insertion delays of the table above, and pins, outline and power grid as release 1.3.
