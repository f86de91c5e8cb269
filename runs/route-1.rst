First routed block and sign-off of its layout
=============================================

The first netlist of the full RTL was taken through the tree, routing, the ECO stage and the GDS merge at commit
``c384930``, and the sign-off command was run on it with the function group left out
(``--only logic,timing,layout,decks``, 24 minutes on 8 cores). Timing, placement, routing, macros, grid, clocks
and LVS passed. The run is the first measure of the block against the specification's targets.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.717 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.090 ns
   * - setup slack, shift, ss_100C_1v60
     - +17.08 ns
   * - placed cells (no fill, tap or decap)
     - 46,841
   * - cell area, utilization
     - 0.520 mm2, 47.8%
   * - wire length
     - 3.48 m, met1 1.12, met2 1.06, met3 0.80, met4 0.51
   * - router violations, DRC markers
     - 0, 2

Faults
------

Four faults came from the flow and one from the layout:

- Buffers that the tree balancing and the scan-enable tree inserted took their nets' names
  (``axi_clk_delay_0`` is both). The netlist reader of the sign-off command refuses such a netlist, so
  equivalence, structure, crossings, power and IR drop could not run, and the parasitics reader dropped
  259 nets of those names.
- Twelve nets broke an antenna rule on met4, the worst at an SRAM read-address pin
  (``u_src_bank1.u_macro/addr1[3]``, ratio 8,850 against at most 3,487). The router's own check found none,
  so its antenna model and the sign-off one disagree.
- The loads that antenna repair added reached 1.39 ns of slew at the slow corner, over the SDC's 0.75 ns.
- DRC found two npc.2 markers, next to tie cells, which the flow must pad before legalisation.

Fixes are in the next layout run: distinct names for inserted cells, an antenna check in the flow that reads
as sign-off's does with repair until it is clean, slew repair after antenna repair, and tie-cell padding.
