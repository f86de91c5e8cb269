Bus pins in a stated order
==========================

Until release 1.0 each pin group had an edge region and the pin placer ordered the pins inside it, so the bits
of a bus lay in no index order. Chip integration routes the source, voxel and AXI4-Lite buses straight to the
neighbouring blocks and needs each bus in a known order. From commit ``079cb1a`` the floorplan keeps each of
these three groups together in its present region and lays it in order, northwards on the west and east edges
and eastwards on the north edge. The order follows the group's patterns in ``flow/settings/floorplan.tcl``,
with the single-bit ports of a pattern first and each bus from bit 0. The integration notes list it pin by pin.
The south control group is placed as before.

Run pins-1 is the flow from the floorplan through the ECO stage, the GDS and the views of release 1.0's flow with the change of commit ``079cb1a`` alone, and
sign-off's slack, electrical and clock checks on that layout (``--only slack,electrical,clocks``). All three
passed::

  PASS  electrical   19 of 19 items passed, 254 s
  PASS  slack        45 of 45 items passed, 254 s
  PASS  clocks       16 of 16 items passed, 373 s
  figures: period_ns=12.5 setup_slack_ns=1.4106 hold_slack_ns=0.13041

The source group kept its span (y 1,450.1 to 1,538.5 um). The voxel group, which had spread over 378 um of the
east edge, is now one run of 88 um at y 1,072.0 to 1,160.4 um. The six AXI inputs that no logic reads, which had
been placed at the east end of the north edge, now stand in the AXI run at x 2,993.9 to 3,092.4 um. The release-1.0
placement fails the extended floorplan check with 104 pins out of order, and the pins-1 placement passes it.

Cost
----

The release-1.0 figures are those of its build and of sign-off's whole run on it. Port nets are the nets at the
group's pins. The second port-net figure also counts the nets through the buffers behind each pin, as far as
the first cell that is not a buffer. Both are summed from the routed DEF. ``axi_clk`` belongs to the clock
tree and is left out of the AXI figures. The port-path slacks were taken on sign-off's layout and extraction
of each run, in ``func``, from the group's inputs and to its outputs.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - pins-1
   * - I/O net HPWL at the pin placer (trial placement)
     - 38,783 um
     - 49,742 um
   * - global route wire length
     - 4,415,826 um
     - 4,342,876 um
   * - routed wire length after the ECO stage
     - 3,458,129 um
     - 3,422,004 um
   * - port nets, source / voxel / AXI
     - 3,006 / 701 / 1,790 um
     - 2,957 / 764 / 1,899 um
   * - port nets with their buffers, source / voxel / AXI
     - 26,665 / 4,151 / 14,151 um
     - 25,508 / 8,031 / 15,264 um
   * - sign-off setup, ss, ``func``
     - +1.416 ns (``src_valid``)
     - +1.411 ns (``src_data[4]``)
   * - sign-off hold, ff, ``func``
     - +0.127 ns (``s_axil_bready``)
     - +0.130 ns (register to register)
   * - port-path setup at ss, source in / out
     - +1.416 / +2.164 ns
     - +1.411 / +2.355 ns
   * - port-path setup at ss, voxel in / out
     - +1.574 / +4.586 ns
     - +1.568 / +4.257 ns
   * - port-path setup at ss, AXI in / out
     - +9.491 / +10.307 ns
     - +9.387 / +10.622 ns
   * - port-path hold at ff, source in / out
     - +0.197 / +0.522 ns
     - +0.212 / +0.411 ns
   * - port-path hold at ff, voxel in / out
     - +0.282 / +0.322 ns
     - +0.256 / +0.324 ns
   * - port-path hold at ff, AXI in / out
     - +0.127 / +0.283 ns
     - +0.132 / +0.262 ns
   * - mean register arrival at ss, ``clk`` / ``axi_clk`` (sign-off)
     - 3.665 / 3.706 ns
     - 3.981 / 4.077 ns

The order costs the voxel group most. Its pins had spread over 378 um, and the wires from its registers to one
short run of pins are 3,880 um longer with the buffers. The block's total wire length fell by 36,000 um (1.0%).
The worst port-path setup slack of any group moved by at most 0.33 ns and the worst hold by at most 0.11 ns. The
source inputs still hold the block's worst setup path, 5 ps worse than before.

Open points
-----------

The core tree now has 897 leaf buffers and a depth of 11 to 13 (closure-1 had 862 and at most 12), and the
mean register arrival at ss rose by 0.32 ns for ``clk`` and 0.37 ns for ``axi_clk``, although the ``clk`` pin
did not move. The cause was not traced. The clock report (``make check-clocks`` on pins-1's extraction) puts the
trees 0.021 ns apart at the crossing registers and passes. The insertion delays, IR drop and power in the
integration notes are still those of closure-2 and were not measured again on this layout. The rest of sign-off
(DRC, LVS, antenna, IR drop, power and the function groups) was not run on pins-1.
