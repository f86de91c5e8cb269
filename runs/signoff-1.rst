First whole sign-off run
========================

The block at commit ``044b97b``, with the reset bypass as a kit mux, ``and2_0`` barred, the calibrated layer
capacitance and the stage margins, was taken through the whole sign-off run (``signoff run
signoff/compounder.toml``, 24 minutes on 12 cores). Every check that judges the design passed, 29 in all,
DRC and LVS among them. The only error was the record check, because ``runs/signoff.csv`` did not exist yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for compounder: run once with --record, and commit it
   SIGNOFF FAIL compounder (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +1.032 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.078 ns
   * - setup slack, shift, ss_100C_1v60
     - +17.68 ns
   * - power, workload at 80 MHz
     - 127.6 mW (84.4 mW of it in the SRAMs)
   * - static IR drop
     - 0.36% (6.5 mV)
   * - DRC markers, router violations
     - 0, 0
   * - mean clock arrival at ss, core_clk and axi_clk
     - 4.767 ns and 5.204 ns

The project's own clock report read the two trees 0.47 ns apart at the crossing registers, and sign-off's mean
arrivals agree (0.44 ns): the tree step had balanced them on placement estimates, and the extracted AXI tree
stood later. Every path between the clocks still met timing, but the trees were not balanced as the plan asks.
The ECO stage now takes delay buffers off the AXI root on the extracted block until the means meet (record
signoff-2). The run also showed one more surviving mutant, an inverted test-mode reset input, which a new check
in the core reset run now catches.
