Layout faults of the first sign-off, fixed
==========================================

The faults that the first sign-off of a routed layout found (record route-1) were fixed in the flow at commit
``c108edd`` and judged again by sign-off with ``--only``, one group at a time. A second round at ``311942f``
fixed the reset crossing and the DRC markers that remained.

Causes and fixes
----------------

- Names. The tree balancing and the scan-enable tree gave each buffer the name of its output net. The buffers
  now carry a ``_buffer`` suffix, and the placed checks and the ECO stage fail if any cell shares a net's name.
  The netlist then read whole, and the bench run on it showed that the stitched chains drove ``scan_out`` in
  functional operation, where the RTL ties it to 0. Each scan output now leaves through an AND gate with
  ``test_mode``.
- Antenna. The kit's cell LEF gives the diode a gate area, which the platform's view that sign-off reads does
  not, so the flow counted every repair diode as a gate and read ratios several times too low. The flow now reads
  a run-time copy of the cell LEF without that line, and loops repair and detailed route until its check reads
  zero. It reported exactly sign-off's twelve nets on the old layout.
- Slew. With antennas right, three pins on the long ``test_mode`` net were over 0.75 ns. The flow holds
  ``test_mode`` at 0, so its timer never saw them. The ECO stage now repairs slew with the test pins free.
- Reset crossing. Sign-off's crossings check found ``rst_n`` reaching AXI-domain registers in functional
  operation. Synthesis had merged the test-mode reset bypass into a complex gate with a consensus term in which
  ``test_mode`` does not appear, so case analysis could not cut it. Each bypass is now one kit mux that
  synthesis keeps.
- DRC. Both npc.2 markers stood between ``sky130_fd_sc_hd__and2_0`` and a cell of the next row, so the
  technology set-up bars that cell.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - route-1
     - after the fixes
   * - antenna
     - 12 nets
     - pass
   * - electrical (slew at ss)
     - 17 pins over, worst 1.394 ns
     - pass
   * - parasitics
     - 259 nets without parasitics
     - pass
   * - equiv, rtl, structure, power, ir
     - could not read the netlist
     - pass
   * - crossings
     - could not read the netlist, then 3 items
     - pass
   * - setup at ss / hold at ff
     - +0.717 / +0.090 ns
     - +1.129 / +0.068 ns (at ``c108edd``)

DRC after barring ``and2_0`` was not judged in this round; it is judged in the next whole run.
