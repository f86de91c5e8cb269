SRAM clock pins, run sram-clock
===============================

The SRAM view characterizes its inputs up to 0.04 ns of slew. The technology set-up's copy held the data,
address, mask and select pins to 0.15 ns, and left the clock pins to the clock tree, which brought them to
0.210 ns at ss on release 1.0. This run holds the clock pins to the same 0.15 ns and has the flow meet it. The
layout was built by ``make eco final views`` from release 1.0's flow with the changes of commits ``87f0354``,
``5ebbbe3`` and ``4717007`` alone (before the pin order and the long-net layers joined them), and sign-off ran its slack, electrical and
clocks checks on it (``--only slack,electrical,clocks --out build/signoff/sramclk``).

Cause
-----

On release 1.0 the tree builder gave each of the 20 SRAM clock pins a ``clkbuf_4`` or ``clkbuf_2`` of its own, a
leaf with one load, placed 27 to 166 um from the pin. The worst pin on sign-off's slow-corner extraction::

  u_src_bank5.u_macro/clk1  slew 0.210  driver clkbuf_leaf_72_clk (clkbuf_4) at (1510, 1835), input slew 0.265
  Net clknet_leaf_72_clk  Pin capacitance: 0.0069  Wire capacitance: 0.0220  Total capacitance: 0.0289
  load u_src_bank5.u_macro/clk1 at (1468, 1717)

The leaf drove 22 fF of wire besides the pin's 6.9 fF. The pins had no limit of their own in the view, so
neither the builder nor repair was asked for less.

In a trial with the 0.15 ns limit in the set-up's copy and no other change, the builder sized those leaves up to ``clkbuf_8`` and
``clkbuf_16`` but still placed them 26 to 199 um from the pins, and it rebuilt the whole core tree later::

  release 1.0   CTS-0901  Latency 3397.5 - 3675.4 ps, skew 277.9 ps, largest slew at a register 190.7 ps
  limit only    CTS-0901  Latency 4126.2 - 4423.5 ps, skew 297.3 ps, largest slew at a register 186.8 ps
                CTS-0917  1 clock net(s) may pass the limit on slew: see report_check_types -max_slew.

On the flow's own estimates 12 clock pins then stayed over the limit, at up to 0.19 ns. The builder did not bring
a leaf beside a macro pin.

Fix
---

The tree stage now places a ``clkbuf_8`` onto each SRAM clock pin before the tree is built, and legalization
moves it to the nearest free site, 13 to 41 um from the pin. The buffers are kept with ``set_dont_touch`` and
the tree takes their inputs for sinks. Without ``set_dont_touch`` the builder took them into its own tree, whose
latency rose to 3.87 to 4.18 ns. The tree built with the buffers is the same with and without the clock pins'
limit in the view, so the limit now only lets sign-off judge the pins. The worst pin after the change, on
sign-off's extraction::

  u_src_bank3.u_macro/clk1  slew 0.098  driver sram_clock_buffer_11 (clkbuf_8) at (2997, 494), input slew 0.336
  Net sram_clock_11  Pin capacitance: 0.0069  Wire capacitance: 0.0075  Total capacitance: 0.0143

The tree stage and the ECO stage::

  CTS-0901  Latency 3671.2 - 3947.4 ps, skew 276.2 ps, largest slew at a register 194.8 ps, wire 188078 um
  cts: 18 buffers at the axi_clk root, mean arrivals core_clk 3.990 and axi_clk 3.964 ns at slow
  eco: trees 0.090 ns apart at slow, 1 buffers of 0.171 ns off the axi_clk root
  eco: trees -0.089 ns apart at slow, first axi_clk root buffer now sky130_fd_sc_hd__clkbuf_4, -0.050 ns apart
  eco: setup wns 1.426 tns 0.000 at slow
  eco: hold wns 0.116 tns 0.000 at fast
  eco: 0 slew, capacitance or fanout violations

Sign-off::

  PASS  electrical   19 of 19 items passed, 205 s
  PASS  slack        45 of 45 items passed, 206 s
  PASS  clocks       16 of 16 items passed, 331 s
  figures: period_ns=12.5 setup_slack_ns=1.4267 hold_slack_ns=0.11637

The clock report on sign-off's slow-corner extraction (``make check-clocks``) passes::

  both ways                   82     4.087        89     4.038     0.049
  sram inputs   count     slew  pin
  clock            20    0.098  u_src_bank3.u_macro/clk1
  other           570    0.121  u_src_bank1.u_macro/addr1[7]
  clock_report: 1196 clock buffers and inverters, slow corner, parasitics extracted

The extra stage costs insertion delay. On release 1.0 the SRAM clock pins were already among the latest sinks
of the core tree (up to 4.047 ns against 3.993 ns for the flops in the clock report), and the buffer adds about 0.3 ns
to their branches. The new tree reaches its registers 0.22 ns later on sign-off's figures, with fewer clock cells.
Setup slack rose by 0.011 ns. Hold slack fell by 0.011 ns on an AXI input path, as on release 1.0, and stays
above the 0.1 ns margin that hold repair aims at.

Results
-------

Figures at ss_100C_1v60 on sign-off's extraction, except hold, which is worst at ff_n40C_1v95. Release 1.0's come
from its own sign-off run and, for the clock report's lines, from the clock report of commit ``4717007`` run on
release 1.0's layout and sign-off's extraction of it.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - sram-clock
     - from
   * - worst SRAM clock pin slew (limit 0.15 ns)
     - 0.210 ns, ``u_src_bank5.u_macro/clk1``
     - 0.098 ns, ``u_src_bank3.u_macro/clk1``
     - clock report
   * - worst SRAM data, address, mask or select pin slew (limit 0.15 ns)
     - 0.130 ns, ``u_acc_bank1.u_macro/addr0[8]``
     - 0.121 ns, ``u_src_bank1.u_macro/addr1[7]``
     - sign-off, electrical
   * - setup slack
     - +1.416 ns
     - +1.427 ns
     - sign-off, slack
   * - hold slack
     - +0.127 ns
     - +0.116 ns
     - sign-off, slack
   * - trees apart at the crossing registers (bound 0.1 ns)
     - 0.021 ns
     - 0.049 ns
     - clock report
   * - clock buffers and inverters
     - 1,315
     - 1,196, of which 20 beside the SRAM clock pins
     - clock report
   * - ``core_clk`` insertion delay, mean register arrival
     - 3.665 ns
     - 3.883 ns
     - sign-off, clocks
   * - ``core_clk`` flops, mean arrival with derates
     - 3.848 ns
     - 4.077 ns
     - clock report
   * - clock slew at the registers, tt_025C_1v80 (limit 150 ps)
     - 114.0 ps
     - 114.1 ps
     - sign-off, clocks

The stage margins hold against this run's final slack (placement 0.238, clock tree 0.211 and global route
0.192 ns below it).

Not checked
-----------

Only sign-off's slack, electrical and clocks checks ran. Routing, antenna, DRC, LVS, equivalence, gate-level
simulation, power and IR drop were not run on this layout, nor the scan shift, four-state and layer capacitance
checks, and the hand-off views were built but not loaded. ``runs/signoff.csv`` was not renewed. The insertion
delays in the integration notes are closure-2's and were not brought up to date. The macro's figures at these
slews remain estimates read past its tables (0.098 ns is 2.4 times the last point), because the view is
typical-only. The README's open item still says that the clock pins are left to the tree.
