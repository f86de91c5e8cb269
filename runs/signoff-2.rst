Clock trees balanced on the routed block, and the last whole runs
=================================================================

After the first whole run (record signoff-1) the ECO stage gained a step that takes delay buffers off the
axi_clk root until the two trees' mean arrivals meet on the extracted block. Run signoff-2 at commit
``3f44f5b`` judged that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - mean clock arrival at ss, core_clk
     - 4.767 ns
     - 4.768 ns
   * - mean clock arrival at ss, axi_clk
     - 5.204 ns
     - 4.517 ns
   * - offset at the crossing registers (own clock report on sign-off's extraction)
     - 0.47 ns, AXI later
     - 0.25 ns, AXI earlier
   * - setup slack, func, ss_100C_1v60
     - +1.032 ns
     - +1.031 ns
   * - hold slack, ff_n40C_1v95
     - +0.078 ns
     - +0.078 ns

Four buffers came off, about 0.17 ns each by sign-off's timing. The ECO stage's own timing read the result as
balanced (0.04 to 0.06 ns), while sign-off's extraction, and the project's clock report on it, read the AXI tree
0.25 ns early. The flow's extraction lacked the kit's cut resistances, which sign-off sets, so they were added
(commit ``e53e4fd``), but the difference stayed at about 0.19 ns. Its cause is not found yet, and the offset
stands as an open item. Every path between the clocks meets setup and hold.

Run signoff-2 failed gate-level simulation in one test: the core reset run now drives ``test_mode`` to check the
scan-test reset path, and on the netlist the stitched chains then reach ``scan_out``, which the testbench's
monitor held to 0 in every mode. The monitor now holds it to 0 only outside test mode, as the interface
specification states. Run signoff-3 at commit ``7edb5cd`` judged the layout rebuilt with these changes.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 180 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run signoff-3 read setup +1.032 ns at ss, hold +0.078 ns at ff, 127.7 mW on the workload and 0.36% of static IR
drop, and wrote its figures to ``runs/signoff.csv``. On its extraction the project's own checks read the layer
capacitance at 72.8% of long nets within 15% (open), the stage margins within 0.25 to 0.29 ns below the final
slack (pass), and the trees 0.25 ns apart at the crossing (open).
